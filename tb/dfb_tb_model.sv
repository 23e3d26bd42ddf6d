// ============================================================================
// dfb_tb_model.sv : bit-exact reference arithmetic for the testbench
// ============================================================================
package dfb_tb_model;

  localparam int     BEAMS   = 6;
  localparam longint SUM_MAX = 64'h7FFF_FFFF;

  localparam int CLAMP_DETECTOR = 0;
  localparam int CLAMP_SUM      = 1;
  localparam int CLAMP_CELL     = 2;

  // A clamp and the core cycles within which the block can make it
  typedef struct {
    int earliest;
    int latest;
    bit certain;
  } clamp_t;

  // A STATUS write between its setup phase and its completion
  typedef struct {
    int issue;
    int done;
  } window_t;

  // ==========================================================================
  // Quarter-wave sine table
  // ==========================================================================
  function automatic int round_half_up(real value);
    return int'($floor(value + 0.5));
  endfunction

  int quarter_table [65];
  bit quarter_ready;

  function automatic int quarter_sine(int index);
    if (!quarter_ready) begin
      for (int i = 0; i <= 64; i++) begin
        quarter_table[i] = round_half_up(32767.0 * $sin(2.0 * 3.141592653589793 * i / 256.0));
      end
      quarter_ready = 1;
    end
    return quarter_table[index];
  endfunction

  // ==========================================================================
  // Word helpers
  // ==========================================================================
  function automatic longint wrap(longint value, int bits);
    longint span = longint'(1) << bits;
    longint result = value & (span - 1);
    if (result >= (span >> 1)) begin
      result -= span;
    end
    return result;
  endfunction

  function automatic longint saturate(longint value, longint low, longint high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic longint half(logic [31:0] word, int upper);
    return upper ? wrap(longint'(word[31:16]), 16) : wrap(longint'(word[15:0]), 16);
  endfunction

  // ==========================================================================
  // Tracking mixer
  // ==========================================================================
  function automatic void mix(input int xi, input int xq, input int sample, input logic [31:0] table_word,
                              output longint yi, output longint yq);
    longint phase;
    int     angle;
    int     quadrant;
    int     index;
    longint c;
    longint s;

    phase    = (longint'(sample) * longint'(table_word[23:0])) & 64'hFF_FFFF;
    angle    = int'(phase >> 16);
    quadrant = angle >> 6;
    index    = angle & 63;
    case (quadrant)
      0: begin c =  quarter_sine(64 - index); s =  quarter_sine(index);      end
      1: begin c = -quarter_sine(index);      s =  quarter_sine(64 - index); end
      2: begin c = -quarter_sine(64 - index); s = -quarter_sine(index);      end
      default: begin c = quarter_sine(index); s = -quarter_sine(64 - index); end
    endcase
    yi = wrap((longint'(xi) * c + longint'(xq) * s + 2048) >>> 12, 16);
    yq = wrap((longint'(xq) * c - longint'(xi) * s + 2048) >>> 12, 16);
  endfunction

  // ==========================================================================
  // Arithmetic that depends on the channel count
  // ==========================================================================
  virtual class dfb_tb_transform #(int N);

    localparam int LOG2N = $clog2(N);

    typedef longint power_t [N];

    static int cos_table [N];
    static int sin_table [N];
    static bit tables_ready;

    static function void build_tables();
      real pi = 3.141592653589793;
      for (int e = 0; e < N; e++) begin
        cos_table[e] = round_half_up(32767.0 * $cos(2.0 * pi * e / N));
        sin_table[e] = round_half_up(32767.0 * $sin(2.0 * pi * e / N));
      end
      tables_ready = 1;
    endfunction

    static function int twiddle_cos(int exponent);
      return cos_table[exponent];
    endfunction

    static function int twiddle_sin(int exponent);
      return sin_table[exponent];
    endfunction

    static function int bit_reverse(int index);
      int result = 0;
      for (int b = 0; b < LOG2N; b++) begin
        result = (result << 1) | ((index >> b) & 1);
      end
      return result;
    endfunction

    // ------------------------------------------------------------------------
    // Pulse to detected spectra
    // ------------------------------------------------------------------------
    // Every complete frame of the pulse gives one power spectrum, indexed by
    // channel. The coefficient memory is the one in use for the whole pulse.
    static function void pulse_spectra(input int sample_i[$], input int sample_q[$],
                                       input logic [31:0] table_word, input logic [31:0] coef[256],
                                       input int coef_set, input int det_shift,
                                       ref power_t spectra[$], ref bit clamped[$]);
      int     frames = sample_i.size() / N;
      longint mixed_i [$];
      longint mixed_q [$];

      if (!tables_ready) begin
        build_tables();
      end
      spectra.delete();
      clamped.delete();
      for (int n = 0; n < frames * N; n++) begin
        longint yi;
        longint yq;
        mix(sample_i[n], sample_q[n], n, table_word, yi, yq);
        mixed_i.push_back(yi);
        mixed_q.push_back(yq);
      end

      for (int f = 0; f < frames; f++) begin
        longint re [N];
        longint im [N];
        power_t power;
        bit     clip;

        // polyphase filter
        for (int p = 0; p < N; p++) begin
          longint sum_i = 0;
          longint sum_q = 0;
          for (int k = 0; k <= 3 && k <= f; k++) begin
            logic [31:0] word = coef[coef_set * 2 * N + (k >> 1) * N + p];
            longint      tap  = half(word, k & 1);
            sum_i += tap * mixed_i[(f - k) * N + p];
            sum_q += tap * mixed_q[(f - k) * N + p];
          end
          re[p] = saturate((sum_i + 16384) >>> 15, -32768, 32767);
          im[p] = saturate((sum_q + 16384) >>> 15, -32768, 32767);
        end

        // FFT, decimation in frequency
        for (int stage = 0; stage < LOG2N; stage++) begin
          int span   = N >> stage;
          int middle = span / 2;
          for (int base = 0; base < N; base += span) begin
            for (int n = 0; n < middle; n++) begin
              longint top_re  = (re[base + n] + re[base + n + middle]) >>> 1;
              longint top_im  = (im[base + n] + im[base + n + middle]) >>> 1;
              longint diff_re = (re[base + n] - re[base + n + middle]) >>> 1;
              longint diff_im = (im[base + n] - im[base + n + middle]) >>> 1;
              re[base + n] = top_re;
              im[base + n] = top_im;
              if (n == 0) begin
                re[base + n + middle] = diff_re;
                im[base + n + middle] = diff_im;
              end else begin
                longint c = twiddle_cos(n << stage);
                longint s = twiddle_sin(n << stage);
                re[base + n + middle] = wrap((diff_re * c + diff_im * s + 16384) >>> 15, 18);
                im[base + n + middle] = wrap((diff_im * c - diff_re * s + 16384) >>> 15, 18);
              end
            end
          end
        end

        // detector
        clip = 0;
        for (int j = 0; j < N; j++) begin
          longint square = (re[j] * re[j] + im[j] * im[j]) >> det_shift;
          power[bit_reverse(j)] = square > SUM_MAX ? SUM_MAX : square;
          clip |= square > SUM_MAX;
        end
        spectra.push_back(power);
        clamped.push_back(clip);
      end
    endfunction

  endclass

  // ==========================================================================
  // Readout word
  // ==========================================================================
  function automatic logic [31:0] cell_word(longint echo, longint noise, int scale);
    longint value = echo - ((longint'(scale) * noise) >>> 8);
    return 32'(saturate(value, -64'sh8000_0000, 64'sh7FFF_FFFF));
  endfunction

  function automatic bit cell_clamped(longint echo, longint noise, int scale);
    longint value = echo - ((longint'(scale) * noise) >>> 8);
    return value < -64'sh8000_0000 || value > 64'sh7FFF_FFFF;
  endfunction

  // ==========================================================================
  // Accumulator banks of one possible history
  // ==========================================================================
  // A world is one consistent history of the block. The testbench keeps
  // more than one only while a register write may or may not have reached a
  // pulse, and drops those that the next readout contradicts.
  class dfb_tb_world #(int N);
    longint sum     [2][2][8][N];
    bit     touched [2][2][8];
    bit     pair;
    int     status;
    int     lineage [$];
    bit     has_spectrum [2];
    int     newest_cycle [2];
    int     newest_beam  [2];
    clamp_t  clamps [$];
    window_t clears [$];
    int      clamp_count [3];

    function new();
      pair   = 0;
      status = 0;
      foreach (clamp_count[k]) begin
        clamp_count[k] = 0;
      end
      foreach (touched[p, k, b]) begin
        touched[p][k][b] = 0;
      end
      foreach (has_spectrum[p]) begin
        has_spectrum[p] = 0;
        newest_cycle[p] = 0;
        newest_beam[p]  = 0;
      end
    endfunction

    function dfb_tb_world #(N) copy(int identity);
      dfb_tb_world #(N) twin = new this;
      twin.lineage.push_back(identity);
      return twin;
    endfunction

    function bit accumulate(int kind, int beam, dfb_tb_transform #(N)::power_t power);
      bit clip = 0;
      for (int k = 0; k < N; k++) begin
        if (!touched[pair][kind][beam]) begin
          sum[pair][kind][beam][k] = power[k];
        end else begin
          longint total = sum[pair][kind][beam][k] + power[k];
          sum[pair][kind][beam][k] = total > SUM_MAX ? SUM_MAX : total;
          clip |= total > SUM_MAX;
        end
      end
      touched[pair][kind][beam] = 1;
      return clip;
    endfunction

    // ------------------------------------------------------------------------
    // STATUS.saturated
    // ------------------------------------------------------------------------
    function void note_clamp(int kind, int earliest, int latest, bit certain = 1);
      clamp_t entry;
      entry.earliest = earliest;
      entry.latest   = latest;
      entry.certain  = certain;
      clamps.push_back(entry);
      if (certain) begin
        clamp_count[kind]++;
      end
    endfunction

    function void note_clear(int issue, int done);
      window_t entry;
      clamp_t  kept [$];
      entry.issue = issue;
      entry.done  = done;
      clears.push_back(entry);
      foreach (clamps[e]) begin
        if (clamps[e].latest >= issue) begin
          kept.push_back(clamps[e]);
        end
      end
      clamps = kept;
    endfunction

    // A clamp in the cycle of a clear leaves the bit set, so a clear undoes
    // a clamp only from the next cycle on. The read is taken in one cycle
    // between issue and done, and every clear has completed before it.
    function void saturated_read(int issue, int done, output bit value, output bit known);
      bit surely = 0;
      bit maybe  = 0;
      foreach (clamps[e]) begin
        bit cleared_surely = 0;
        bit cleared_maybe  = 0;
        foreach (clears[c]) begin
          cleared_surely |= clears[c].issue > clamps[e].latest;
          cleared_maybe  |= clears[c].done > clamps[e].earliest;
        end
        surely |= clamps[e].certain && clamps[e].latest < issue && !cleared_maybe;
        maybe  |= clamps[e].earliest <= done && !cleared_surely;
      end
      value = maybe;
      known = surely == maybe;
    endfunction

    function longint cell_sum(bit from_pair, int kind, int beam, int channel);
      return touched[from_pair][kind][beam] ? sum[from_pair][kind][beam][channel] : 0;
    endfunction

    function void swap_pair();
      pair = !pair;
      for (int kind = 0; kind < 2; kind++) begin
        for (int beam = 0; beam < 8; beam++) begin
          touched[pair][kind][beam] = 0;
        end
      end
      has_spectrum[pair] = 0;
    endfunction

    function bit in_lineage(int identity);
      foreach (lineage[i]) begin
        if (lineage[i] == identity) begin
          return 1;
        end
      end
      return 0;
    endfunction
  endclass

  // ==========================================================================
  // Expected readout
  // ==========================================================================
  // One candidate per world alive at the flag. Beam order is cut-through
  // (the newest spectrum's beam first) or ascending, as the flag allows.
  class dfb_tb_candidate #(int N);
    int     world;
    longint echo  [BEAMS][N];
    longint noise [BEAMS][N];
    bit     ascending;
    bit     cut;
    int     cut_beam;

    function new();
      ascending = 1;
      cut       = 0;
      cut_beam  = 0;
    endfunction
  endclass

  class dfb_tb_readout #(int N);
    int                    flag_cycle;
    bit                    legal;
    string                 label;
    dfb_tb_candidate #(N)  candidates [$];
  endclass

  // ==========================================================================
  // Requests to the port drivers
  // ==========================================================================
  class dfb_tb_transfer;
    bit          write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          slverr;
    bit          disturbed;
    bit          done;
    bit          during_reset;
    bit          abandon;
    bit          back_to_back;
    real         setup_time;
    real         done_time;
    int          setup_edge;
    int          cycles;
    string       label;

    function new();
      rdata        = 0;
      slverr       = 0;
      disturbed    = 0;
      done         = 0;
      during_reset = 0;
      abandon      = 0;
      back_to_back = 0;
      cycles       = 0;
      label        = "";
    endfunction
  endclass

  // A pulse, or with words filled in, a run of raw west-port cycles
  class dfb_tb_pulse;
    int          gap;
    int          beam;
    int          orbit;
    bit          rxonly;
    bit          flag;
    int          flag_at;
    int          sample_i [$];
    int          sample_q [$];
    logic [39:0] words [$];
    bit          done;

    function new();
      done = 0;
    endfunction
  endclass

  // ==========================================================================
  // Register and memory contents seen over APB
  // ==========================================================================
  class dfb_tb_config;
    logic [31:0] ctrl;
    logic [15:0] scale [BEAMS];
    logic [31:0] table_word [256];
    logic [31:0] coef [256];

    function dfb_tb_config copy();
      dfb_tb_config twin = new this;
      return twin;
    endfunction

    function void reset_registers();
      ctrl = 0;
      foreach (scale[b]) begin
        scale[b] = 16'h0100;
      end
    endfunction

    function void write(logic [11:0] address, logic [31:0] data);
      if (address == 12'h000) begin
        ctrl = data & 32'h0000_00F3;
      end else if (address >= 12'h010 && address <= 12'h024) begin
        scale[(address - 12'h010) >> 2] = data[15:0];
      end else if (address >= 12'h400 && address <= 12'h7FC) begin
        table_word[(address - 12'h400) >> 2] = data;
      end else if (address >= 12'h800) begin
        coef[(address - 12'h800) >> 2] = data;
      end
    endfunction
  endclass

  function automatic void readout_order(bit cut, int cut_beam, ref int beams[$]);
    beams.delete();
    if (cut) begin
      beams.push_back(cut_beam);
    end
    for (int b = 0; b < BEAMS; b++) begin
      if (!(cut && b == cut_beam)) begin
        beams.push_back(b);
      end
    end
  endfunction

endpackage
