// ============================================================================
// dfb_tb.sv : self-checking top-level testbench of the DFB block
// ============================================================================
`timescale 1ns / 1ps

module dfb_tb_bench #(
  parameter int N
) (
  output logic               core_clk    = 0,
  output logic               core_rst_n  = 1,
  output logic               smp_valid   = 0,
  output logic signed [11:0] smp_i       = 0,
  output logic signed [11:0] smp_q       = 0,
  output logic [2:0]         smp_beam    = 0,
  output logic [4:0]         smp_orbit   = 0,
  output logic               smp_rxonly  = 0,
  output logic               smp_intend  = 0,
  input  logic               cel_valid,
  input  logic signed [31:0] cel_data,
  input  logic [2:0]         cel_beam,
  input  logic [5:0]         cel_bin,
  output logic               apb_pclk    = 0,
  output logic               apb_presetn = 1,
  output logic               apb_psel    = 0,
  output logic               apb_penable = 0,
  output logic               apb_pwrite  = 0,
  output logic [11:0]        apb_paddr   = 0,
  output logic [31:0]        apb_pwdata  = 0,
  input  logic [31:0]        apb_prdata,
  input  logic               apb_pready,
  input  logic               apb_pslverr,
  output logic               scan_en     = 0,
  output logic               test_mode   = 0,
  output logic [7:0]         scan_in     = 0,
  input  logic [7:0]         scan_out
);

  import dfb_tb_model::*;

  typedef dfb_tb_transform #(N)          transform;
  typedef dfb_tb_transform #(N)::power_t power_t;
  typedef dfb_tb_world #(N)              world_t;
  typedef dfb_tb_candidate #(N)          candidate_t;
  typedef dfb_tb_readout #(N)            readout_t;

  localparam int WORDS         = BEAMS * N;
  localparam int LATENCY_LIMIT = 96;
  localparam int APB_TIMEOUT   = 1500;
  localparam int RESET_CYCLES  = 6;

  localparam logic [11:0] CTRL         = 12'h000;
  localparam logic [11:0] STATUS       = 12'h004;
  localparam logic [11:0] INTEGRATIONS = 12'h008;
  localparam logic [11:0] NOISE_SCALE  = 12'h010;
  localparam logic [11:0] PARAMS       = 12'h030;
  localparam logic [11:0] TABLE        = 12'h400;
  localparam logic [11:0] COEF         = 12'h800;

  localparam int STATUS_GAP       = 1;
  localparam int STATUS_BEAM      = 2;
  localparam int STATUS_DISABLED  = 4;
  localparam int STATUS_PARTIAL   = 8;
  localparam int STATUS_OVERRUN   = 16;
  localparam int STATUS_SATURATED = 32;
  localparam int STATUS_STICKY    = 32'h3F;
  localparam int STATUS_BUSY      = 256;

  // Clamp timing: bin j of a frame whose last sample is at the west pins at
  // edge L is summed by L + 43 + j, and the readout takes 6 clocks to the
  // east pins. The status register may take 2 more edges to show a clamp.
  localparam int SUM_REACH    = 43;
  localparam int CELL_STAGES  = 6;
  localparam int STATUS_DELAY = 2;

  // Saturation test: a tap of 0.75 and an orbit bin whose tracking
  // frequency is 0
  localparam int CLAMP_TAP   = 24576;
  localparam int CLAMP_ORBIT = 7;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  string test_name   = "workload";
  int    seed        = 1;
  real   core_period = 13.333;
  real   apb_period  = 40.0;
  real   apb_phase   = 7.3137;
  real   apb_drift   = 0.0;
  real   watchdog_us = 2000.0;
  bit    verbose     = 0;

  // ==========================================================================
  // Failures and watchdog
  // ==========================================================================
  int errors = 0;

  // ==========================================================================
  // Register contents over APB
  // ==========================================================================
  // Every completed write is logged with the core cycles of its start and
  // its completion. A pulse or readout that starts between the two may see
  // either value, so the model takes both as candidates.
  typedef struct {
    bit          reset;
    logic [11:0] address;
    logic [31:0] data;
    int          issue;
    int          done;
  } log_entry_t;

  log_entry_t   write_log [$];
  bit           unsettled [logic [11:0]];
  dfb_tb_config base_config;
  dfb_tb_config current_config;
  int           core_resets          = 0;
  int           apb_resets           = 0;
  int           last_transfer_cycles = 0;

  // ==========================================================================
  // APB master
  // ==========================================================================
  dfb_tb_transfer apb_queue [$];
  event           apb_done;

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  real pi = 3.141592653589793;

  int planned_start     = 0;
  int last_sample_cycle = -1000000;
  int pulse_start_log [$];
  int pulse_end_log   [$];
  event pulse_planned;

  typedef enum int {ECHO, NOISE, TONE, FULL, CANCEL, LEVEL, IMPULSE, QUIET} style_t;

  dfb_tb_pulse pulse_queue [$];
  event        pulse_done;

  // ==========================================================================
  // Model of the block
  // ==========================================================================
  int            core_cycle = 0;
  world_t        worlds [$];
  int            next_world = 0;
  readout_t      expected [$];

  bit pulse_active        = 0;
  int pulse_start         = 0;
  int pulse_last          = 0;
  int pulse_gap           = 0;
  int pulse_beam          = 0;
  int pulse_orbit         = 0;
  bit pulse_rxonly        = 0;
  bit pulse_flag          = 0;
  int pulse_i [$];
  int pulse_q [$];
  int gap_count           = 0;
  bit in_reset            = 0;
  int ignore_until        = 0;
  int last_honour         = -1000000;
  int honoured_flags      = 0;
  int overrun_flags       = 0;
  int integration_samples = 0;
  int integration_spectra = 0;
  int integration_index   = 0;

  // monitor
  bit            collecting         = 0;
  readout_t      current;
  int            words_seen         = 0;
  int            got_beam [$];
  int            got_bin  [$];
  logic [31:0]   got_data [$];
  int            first_word_cycle   = 0;
  int            finished_cycle     = -1000000;
  int            readouts_done      = 0;
  int            readouts_checked   = 0;
  int            worst_latency      = -1;
  int            worst_any_latency  = -1;
  longint        steady_samples     = 0;
  longint        steady_spectra     = 0;
  int            cut_outcomes       = 0;
  int            ascending_outcomes = 0;
  int            monitor_holdoff    = 8;
  int            candidate_first    = 0;
  int            candidate_later    = 0;
  int            scale_first        = 0;
  int            scale_later        = 0;
  bit            saw_maximum        = 0;
  bit            saw_minimum        = 0;
  int            cell_clamps        = 0;
  int            first_clamp_cycle  = 0;
  int            last_clamp_cycle   = 0;
  int            clamp_mark [3]     = '{0, 0, 0};
  int            last_latency       = 0;
  real           core_edge_time     = 0.0;
  real           core_edge_step     = 0.0;
  int            core_edge_cycle    = 0;

  // ==========================================================================
  // Set-up
  // ==========================================================================
  int taps_hann [$];
  int taps_blackman [$];

  int orbits_used [$] = '{3, 11, 20, 29};

  // --------------------------------------------------------------------------
  // Model-check vectors
  // --------------------------------------------------------------------------
  logic [31:0] case_config  [0:15];
  logic [31:0] case_table   [0:255];
  logic [31:0] case_coef    [0:255];
  logic [39:0] case_samples [0:65535];
  logic [43:0] case_cells   [0:8191];
  logic [31:0] case_flags   [0:63];
  logic [31:0] case_expect  [0:3];
  bit          case_active = 0;
  int          case_base   = 0;
  int          case_index  = 0;
  int          case_errors = 0;
  int          case_flag_cycles [$];

  // ==========================================================================
  // Bench steps
  // ==========================================================================
  // Tasks and functions are class methods, so each is compiled once rather
  // than copied into every caller.
  class steps;


    static function void fail(string message);
      errors++;
      $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, message, core_cycle, $time);
      if (errors >= 12) begin
        $fatal(1, "BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      end
    endfunction

    static function void log_write(logic [11:0] address, logic [31:0] data, int issue, int done);
      log_entry_t entry;
      entry.reset   = 0;
      entry.address = address;
      entry.data    = data;
      entry.issue   = issue;
      entry.done    = done;
      write_log.push_back(entry);
      current_config.write(address, data);
      unsettled.delete(address);
    endfunction

    static function void apply_entry(dfb_tb_config state, log_entry_t entry);
      if (entry.reset) begin
        state.reset_registers();
      end else begin
        state.write(entry.address, entry.data);
      end
    endfunction

    static function void config_at(int time_from, int time_to, ref dfb_tb_config states[$]);
      dfb_tb_config state = base_config.copy();
      int           pending [$];

      foreach (write_log[i]) begin
        if (write_log[i].done <= time_from) begin
          apply_entry(state, write_log[i]);
        end else if (write_log[i].issue <= time_to) begin
          pending.push_back(i);
        end
      end
      states.delete();
      states.push_back(state);
      foreach (pending[i]) begin
        state = state.copy();
        apply_entry(state, write_log[pending[i]]);
        states.push_back(state);
      end
    endfunction

    static task apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output bit disturbed);
      dfb_tb_transfer request = new;
      request.write   = write;
      request.address = address;
      request.wdata   = wdata;
      apb_queue.push_back(request);
      while (!request.done) begin
        @(apb_done);
      end
      rdata     = request.rdata;
      slverr    = request.slverr;
      disturbed = request.disturbed;
    endtask

    static task apb_write(logic [11:0] address, logic [31:0] data);
      logic [31:0] rdata;
      bit          slverr;
      bit          disturbed;
      apb_access(1, address, data, rdata, slverr, disturbed);
      if (slverr || disturbed) begin
        fail($sformatf("APB write 0x%08h to 0x%03h: pslverr %0d", data, address, slverr));
      end
    endtask

    static task apb_read(logic [11:0] address, output logic [31:0] data);
      bit slverr;
      bit disturbed;
      apb_access(0, address, 0, data, slverr, disturbed);
      if (slverr || disturbed) begin
        fail($sformatf("APB read of 0x%03h: pslverr %0d", address, slverr));
      end
    endtask

    static task apb_check(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
      logic [31:0] data;
      apb_read(address, data);
      if ((data & mask) != (expected & mask)) begin
        fail($sformatf("APB read of 0x%03h: expected 0x%08h got 0x%08h (mask 0x%08h)",
                       address, expected, data, mask));
      end
    endtask

    static function logic [31:0] register_value(logic [11:0] address);
      if (address == CTRL) begin
        return current_config.ctrl;
      end
      if (address >= NOISE_SCALE && address <= NOISE_SCALE + 12'h014) begin
        return {16'h0, current_config.scale[(address - NOISE_SCALE) >> 2]};
      end
      if (address == PARAMS) begin
        return N;
      end
      if (address >= TABLE && address < COEF) begin
        return current_config.table_word[(address - TABLE) >> 2];
      end
      if (address >= COEF && address < 12'hC00) begin
        return current_config.coef[(address - COEF) >> 2];
      end
      return 0;
    endfunction

    static task apb_check_mirror(logic [11:0] address);
      apb_check(address, register_value(address));
    endtask

    // A read that the core performs before a core reset returns the word
    // at its issue, and one that it performs after the reset has reached
    // the registers returns their reset value. STATUS, INTEGRATIONS and a
    // word whose last write was cut by a reset are not known.
    static function bit read_words(logic [11:0] address, output logic [31:0] word, output logic [31:0] reset_word);
      dfb_tb_config reset_state = new;
      bit           mirrored;
      mirrored = address[1:0] == 0 && (address == CTRL || address == PARAMS ||
                 (address >= NOISE_SCALE && address <= NOISE_SCALE + 12'h014) || (address >= TABLE && address < 12'hC00));
      reset_state.reset_registers();
      word       = register_value(address);
      reset_word = word;
      if (address == CTRL) begin
        reset_word = reset_state.ctrl;
      end else if (address >= NOISE_SCALE && address <= NOISE_SCALE + 12'h014) begin
        reset_word = {16'h0, reset_state.scale[(address - NOISE_SCALE) >> 2]};
      end
      return mirrored && !$isunknown(word) && !unsettled.exists(address);
    endfunction

    static function void check_cut_read(dfb_tb_transfer request, logic [31:0] word, logic [31:0] reset_word);
      string note   = "";
      string either = "";
      if (request.label != "") begin
        note = {" (", request.label, ")"};
      end
      if (reset_word != word) begin
        either = $sformatf(" or the reset value 0x%08h", reset_word);
      end
      if (request.rdata != word && request.rdata != reset_word) begin
        fail($sformatf("read of 0x%03h met by a core reset%s completed OKAY with 0x%08h, expected 0x%08h%s",
                       request.address, note, request.rdata, word, either));
      end
    endfunction

    // A transfer cut by a reset leaves the old or the new contents; the read
    // back value, which must be one of them, becomes the model's.
    static task resolve(logic [11:0] address, logic [31:0] old_value, logic [31:0] new_value);
      logic [31:0] data;
      bit          slverr;
      bit          disturbed;
      int          tries = 0;
      do begin
        apb_access(0, address, 0, data, slverr, disturbed);
        tries++;
      end while ((slverr || disturbed) && tries < 40);
      if (slverr || disturbed) begin
        fail($sformatf("read back of 0x%03h never completed without pslverr", address));
      end else if (data != old_value && data != new_value) begin
        fail($sformatf("0x%03h after a reset holds 0x%08h, neither old 0x%08h nor new 0x%08h",
                       address, data, old_value, new_value));
      end else if (data != register_value(address)) begin
        log_write(address, data, core_cycle, core_cycle);
      end
      unsettled.delete(address);
    endtask

    // ==========================================================================
    // Resets
    // ==========================================================================
    static task assert_resets(bit core, bit apb);
      if (core) begin
        core_resets++;
        core_rst_n = 0;
      end
      if (apb) begin
        apb_resets++;
        apb_presetn = 0;
        apb_psel    = 0;
        apb_penable = 0;
      end
    endtask

    static task release_resets();
      core_rst_n  = 1;
      apb_presetn = 1;
    endtask

    static task reset_pulse(bit core, bit apb, int apb_cycles);
      assert_resets(core, apb);
      #(apb_cycles * apb_period);
      release_resets();
    endtask

    static function real tracking_frequency(int beam, int orbit);
      return 0.33 * $sin(2.0 * pi * orbit / 32.0 + beam * pi / 3.0) + 0.015 * beam;
    endfunction

    static function logic [31:0] table_entry(int beam, int orbit);
      longint word = longint'($floor(tracking_frequency(beam, orbit) * 16777216.0 + 0.5));
      logic [7:0] marker = 8'((beam << 5 | orbit) ^ 8'h5A);
      return {marker, word[23:0]};
    endfunction

    // prototype filter of 4N taps, each branch's gain below one
    static function void prototype(int window, real gain, ref int taps[$]);
      real values [$];
      real largest = 0.0;
      taps.delete();
      for (int n = 0; n < 4 * N; n++) begin
        real x = (n - (4.0 * N - 1.0) / 2.0) / N;
        real sinc = (x == 0.0) ? 1.0 : $sin(pi * x) / (pi * x);
        real phase = 2.0 * pi * (n + 0.5) / (4.0 * N);
        real weight = window ? 0.42 - 0.5 * $cos(phase) + 0.08 * $cos(2.0 * phase)
                             : 0.5 - 0.5 * $cos(phase);
        values.push_back(sinc * weight);
      end
      for (int p = 0; p < N; p++) begin
        real branch = 0.0;
        for (int k = 0; k < 4; k++) begin
          branch += values[k * N + p];
        end
        largest = branch > largest ? branch : largest;
      end
      foreach (values[n]) begin
        taps.push_back(int'($floor(gain * 32767.0 * values[n] / largest + 0.5)));
      end
    endfunction

    static function logic [31:0] coef_word(ref int taps[$], int pair, int p);
      logic [15:0] even = 16'(taps[(3 - 2 * pair) * N + p]);
      logic [15:0] odd  = 16'(taps[(3 - 2 * pair - 1) * N + p]);
      return {odd, even};
    endfunction

    // Full-scale patterns of the saturation test. They are sent with a
    // tracking frequency of 0, so the mixer passes I and Q straight through
    // and 2047 becomes 16376.
    static function int pattern_sample(style_t style, int n);
      int frame = n / N;
      int p     = n % N;
      if (style == QUIET) begin
        return 0;
      end
      if (style == LEVEL) begin
        return 2047;
      end
      if (style == IMPULSE) begin
        return p == 0 ? 2047 : 0;
      end
      if (frame == 0) begin
        return p < N / 2 ? 2047 : -2047;
      end
      if (frame == 1) begin
        return (p >= N / 2 && p < 3 * N / 4) ? 2047 : -2047;
      end
      return -2047;
    endfunction

    static function void make_samples(dfb_tb_pulse request, int length, style_t style, int channel);
      real frequency = tracking_frequency(request.beam, request.orbit);
      real offset [3];
      real size   [3];
      real start  [3];
      int  count  = style == TONE ? 1 : 3;
      real spread = style == NOISE ? 300.0 : (style == TONE ? 20.0 : 140.0);

      if (style == CANCEL || style == LEVEL || style == IMPULSE || style == QUIET) begin
        for (int n = 0; n < length; n++) begin
          request.sample_i.push_back(pattern_sample(style, n));
          request.sample_q.push_back(pattern_sample(style, n));
        end
        return;
      end

      for (int t = 0; t < 3; t++) begin
        offset[t] = (real'($urandom_range(0, 2000)) / 100.0 - 10.0) / N;
        size[t]   = 225.0 + real'($urandom_range(0, 225));
        start[t]  = 2.0 * pi * real'($urandom_range(0, 999)) / 1000.0;
      end
      if (style == TONE) begin
        offset[0] = real'(channel) / N;
        size[0]   = 1900.0;
      end

      for (int n = 0; n < length; n++) begin
        real value_i;
        real value_q;
        if (style == FULL) begin
          value_i = real'($urandom_range(0, 4095)) - 2048.0;
          value_q = real'($urandom_range(0, 4095)) - 2048.0;
        end else begin
          value_i = (real'($urandom_range(0, 2000)) / 1000.0 - 1.0) * spread;
          value_q = (real'($urandom_range(0, 2000)) / 1000.0 - 1.0) * spread;
          if (style != NOISE) begin
            for (int t = 0; t < count; t++) begin
              real angle = 2.0 * pi * (frequency + offset[t]) * n + start[t];
              value_i += size[t] * $cos(angle);
              value_q += size[t] * $sin(angle);
            end
          end
        end
        request.sample_i.push_back(int'(saturate(longint'($floor(value_i + 0.5)), -2048, 2047)));
        request.sample_q.push_back(int'(saturate(longint'($floor(value_q + 0.5)), -2048, 2047)));
      end
    endfunction

    static task send_pulse(int gap, int beam, int orbit, bit rxonly, int length, bit flag,
                              style_t style = ECHO, int flag_at = -1, int channel = 7);
      dfb_tb_pulse request = new;
      request.gap     = gap;
      request.beam    = beam;
      request.orbit   = orbit;
      request.rxonly  = rxonly;
      request.flag    = flag;
      request.flag_at = flag_at < 0 ? length - 1 : flag_at;
      make_samples(request, length, style, channel);
      pulse_queue.push_back(request);
      while (!request.done) begin
        @(pulse_done);
      end
    endtask

    static task idle(int cycles);
      repeat (cycles) begin
        @(negedge core_clk);
      end
    endtask

    static task wait_core_cycle(int target);
      while (core_cycle < target) begin
        @(posedge core_clk);
      end
    endtask

    static function void model_core_reset();
      world_t      world = new;
      log_entry_t  entry;
      if (collecting) begin
        check_readout(words_seen, 1);
        collecting = 0;
      end
      worlds.delete();
      world.lineage.push_back(next_world);
      next_world++;
      worlds.push_back(world);
      expected.delete();
      pulse_active        = 0;
      gap_count           = 0;
      last_honour         = -1000000;
      readouts_done       = 0;
      integration_samples = 0;
      integration_spectra = 0;
      entry.reset = 1;
      entry.issue = core_cycle;
      entry.done  = core_cycle;
      write_log.push_back(entry);
      current_config.reset_registers();
    endfunction

    static function void clear_status(logic [5:0] mask, int issue, int done);
      foreach (worlds[w]) begin
        worlds[w].status &= ~int'(mask[4:0]);
        if (mask[5]) begin
          worlds[w].note_clear(issue, done);
        end
      end
    endfunction

    static function int readout_busy(int honour);
      if (collecting) begin
        return (WORDS - words_seen > 4) ? 1 : -1;
      end
      if (expected.size() > 0) begin
        return 1;
      end
      if (honour - finished_cycle <= 4) begin
        return -1;
      end
      return 0;
    endfunction

    static function bit same_settings(dfb_tb_config a, dfb_tb_config b, int beam, int orbit);
      int set_a = a.ctrl[1];
      if (a.ctrl[0] != b.ctrl[0] || a.ctrl[1] != b.ctrl[1] || a.ctrl[7:4] != b.ctrl[7:4]) begin
        return 0;
      end
      if (a.table_word[{beam[2:0], orbit[4:0]}][23:0] != b.table_word[{beam[2:0], orbit[4:0]}][23:0]) begin
        return 0;
      end
      for (int i = 0; i < 2 * N; i++) begin
        if (a.coef[set_a * 2 * N + i] != b.coef[set_a * 2 * N + i]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Pulse end: drop decisions, spectra into every world, then the flag.
    static function void end_pulse(int honour);
      dfb_tb_config states [$];
      dfb_tb_config distinct [$];
      world_t       next [$];
      int           frames    = pulse_i.size() / N;
      int           remainder = pulse_i.size() % N;
      bit           drop_gap  = pulse_gap < 2 * N;
      bit           drop_beam = pulse_beam >= BEAMS;
      bit           primary_accepted;
      int           busy;

      // A write may land up to the filter's first coefficient read, some
      // cycles after the first sample, so writes issued shortly after the
      // pulse start are candidates too.
      config_at(pulse_start, pulse_start + 16, states);
      foreach (states[s]) begin
        bit seen = 0;
        foreach (distinct[d]) begin
          seen |= same_settings(states[s], distinct[d], pulse_beam, pulse_orbit);
        end
        if (!seen) begin
          distinct.push_back(states[s]);
        end
      end
      primary_accepted = !drop_gap && !drop_beam && distinct[0].ctrl[0];

      foreach (distinct[d]) begin
        power_t spectra [$];
        bit     detector_clamps [$];
        bit     enable   = distinct[d].ctrl[0];
        bit     accepted = !drop_gap && !drop_beam && enable;
        if (accepted && frames > 0) begin
          transform::pulse_spectra(pulse_i, pulse_q, distinct[d].table_word[{pulse_beam[2:0], pulse_orbit[4:0]}],
                                   distinct[d].coef, distinct[d].ctrl[1], distinct[d].ctrl[7:4], spectra,
                                   detector_clamps);
        end
        foreach (worlds[w]) begin
          world_t world = worlds[w];
          if (distinct.size() > 1) begin
            world = worlds[w].copy(next_world);
            next_world++;
          end
          if (drop_gap) begin
            world.status |= STATUS_GAP;
          end
          if (drop_beam) begin
            world.status |= STATUS_BEAM;
          end
          if (!enable) begin
            world.status |= STATUS_DISABLED;
          end
          if (accepted && remainder != 0) begin
            world.status |= STATUS_PARTIAL;
          end
          foreach (spectra[f]) begin
            int frame_end = pulse_start + (f + 1) * N - 1;
            int reach     = frame_end + SUM_REACH + N - 1 + STATUS_DELAY;
            bit sum_clamp = world.accumulate(pulse_rxonly, pulse_beam, spectra[f]);
            if (detector_clamps[f]) begin
              world.note_clamp(CLAMP_DETECTOR, frame_end + 1, reach);
            end
            if (sum_clamp) begin
              world.note_clamp(CLAMP_SUM, frame_end + 1, reach);
            end
          end
          if (spectra.size() > 0) begin
            world.has_spectrum[world.pair] = 1;
            world.newest_cycle[world.pair] = pulse_start + frames * N - 1;
            world.newest_beam[world.pair]  = pulse_beam;
          end
          next.push_back(world);
        end
      end
      worlds = next;
      if (worlds.size() > 16) begin
        fail("more than 16 possible histories; the test writes too close to pulse starts");
      end
      if (primary_accepted) begin
        integration_samples += pulse_i.size();
        integration_spectra += frames;
      end

      if (verbose) begin
        $display("cycle %0d: pulse from %0d, beam %0d orbit %0d rxonly %0d, %0d samples after %0d idle, flag %0d, accepted %0d, %0d histories",
                 honour, pulse_start, pulse_beam, pulse_orbit, pulse_rxonly, pulse_i.size(), pulse_gap, pulse_flag,
                 primary_accepted, worlds.size());
      end
      if (!pulse_flag) begin
        return;
      end

      busy = readout_busy(honour);
      if (busy < 0) begin
        fail("test places a flag within 4 cycles of a readout's end");
      end
      if (busy != 0) begin
        if (verbose) begin
          $display("cycle %0d: flag ignored, readout busy", honour);
        end
        overrun_flags++;
        foreach (worlds[w]) begin
          worlds[w].status |= STATUS_OVERRUN;
        end
        return;
      end

      begin
        readout_t readout = new;
        honoured_flags++;
        readout.flag_cycle = pulse_last;
        readout.legal = primary_accepted && remainder == 0 && honour - last_honour >= 8 * N;
        readout.label = $sformatf("flag at cycle %0d (beam %0d, %0d samples)", pulse_last, pulse_beam,
                                  pulse_i.size());
        if (!readout.legal) begin
          readout.label = {readout.label, " not legal input"};
        end
        foreach (worlds[w]) begin
          candidate_t candidate = new;
          world_t     world     = worlds[w];
          candidate.world = world.lineage[$];
          for (int b = 0; b < BEAMS; b++) begin
            for (int k = 0; k < N; k++) begin
              candidate.echo[b][k]  = world.cell_sum(world.pair, 0, b, k);
              candidate.noise[b][k] = world.cell_sum(world.pair, 1, b, k);
            end
          end
          if (world.has_spectrum[world.pair]) begin
            int age = honour - world.newest_cycle[world.pair];
            candidate.cut       = age < 64;
            candidate.ascending = age > 4;
            candidate.cut_beam  = world.newest_beam[world.pair];
          end else begin
            candidate.cut       = 0;
            candidate.ascending = 1;
          end
          readout.candidates.push_back(candidate);
          world.swap_pair();
        end
        expected.push_back(readout);
        if (case_active) begin
          case_flag_cycles.push_back(pulse_last - case_base);
        end
        last_honour = honour;
        if (integration_index > 0) begin
          steady_samples += integration_samples;
          steady_spectra += integration_spectra;
        end
        integration_index++;
        integration_samples = 0;
        integration_spectra = 0;
      end
    endfunction

    static function void frontend_step();
      if (!core_rst_n) begin
        if (!in_reset) begin
          model_core_reset();
        end
        in_reset = 1;
        return;
      end
      if (in_reset) begin
        in_reset     = 0;
        ignore_until = core_cycle + 1;
      end
      if (core_cycle <= ignore_until) begin
        return;
      end

      if (smp_valid) begin
        if (!pulse_active) begin
          pulse_active = 1;
          pulse_start  = core_cycle;
          pulse_gap    = gap_count;
          pulse_beam   = smp_beam;
          pulse_orbit  = smp_orbit;
          pulse_rxonly = smp_rxonly;
          pulse_flag   = 0;
          pulse_i.delete();
          pulse_q.delete();
        end
        pulse_i.push_back(smp_i);
        pulse_q.push_back(smp_q);
        pulse_flag |= smp_intend;
        pulse_last = core_cycle;
        gap_count  = 0;
      end else begin
        if (pulse_active) begin
          pulse_active = 0;
          end_pulse(core_cycle);
        end
        if (gap_count < 2 * N) begin
          gap_count++;
        end
      end
    endfunction

    // ==========================================================================
    // Scoreboard of the east link
    // ==========================================================================
    static function logic [31:0] expected_word(candidate_t candidate, dfb_tb_config scales,
                                                   bit cut, int index, output int beam, output int bin);
      int order [$];
      readout_order(cut, candidate.cut_beam, order);
      beam = order[index / N];
      bin  = transform::bit_reverse(index % N);
      return cell_word(candidate.echo[beam][bin], candidate.noise[beam][bin], scales.scale[beam]);
    endfunction

    static function logic [WORDS-1:0] clamp_mask(candidate_t candidate, dfb_tb_config scales, bit cut,
                                                 int count);
      logic [WORDS-1:0] mask = '0;
      int               order [$];
      readout_order(cut, candidate.cut_beam, order);
      for (int i = 0; i < count; i++) begin
        int beam = order[i / N];
        int bin  = transform::bit_reverse(i % N);
        mask[i] = cell_clamped(candidate.echo[beam][bin], candidate.noise[beam][bin], scales.scale[beam]);
      end
      return mask;
    endfunction

    // Each clamped word seen at the east pins is a clamp in the readout
    // some cycles earlier. A word that only some matching histories clamp
    // may or may not have set the bit.
    static function void note_cell_clamps(world_t world, logic [WORDS-1:0] every, logic [WORDS-1:0] some,
                                          bit record);
      if (record) begin
        cell_clamps = 0;
      end
      for (int i = 0; i < WORDS; i++) begin
        int cycle = first_word_cycle + i;
        if (some[i]) begin
          world.note_clamp(CLAMP_CELL, cycle - CELL_STAGES - 1, cycle + STATUS_DELAY, every[i]);
        end
        if (record && every[i]) begin
          if (cell_clamps == 0) begin
            first_clamp_cycle = cycle;
          end
          last_clamp_cycle = cycle;
          cell_clamps++;
        end
      end
    endfunction

    static function bit candidate_fits(candidate_t candidate, dfb_tb_config scales, bit cut, int count);
      for (int i = 0; i < count; i++) begin
        int          beam;
        int          bin;
        logic [31:0] data = expected_word(candidate, scales, cut, i, beam, bin);
        if (data != got_data[i] || beam != got_beam[i] || bin != got_bin[i]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Compare the words seen so far with every candidate, every noise scale
    // that the readout may have taken and every allowed beam order.
    static function void check_readout(int count, bit partial);
      dfb_tb_config scales [$];
      int           matched [$];
      bit           any_cut = 0;
      bit           any_ascending = 0;
      bit           first_candidate = 0;
      bit           first_scale = 0;
      logic [WORDS-1:0] hit_masks [$];

      config_at(current.flag_cycle + 1, first_word_cycle, scales);
      foreach (current.candidates[c]) begin
        candidate_t candidate = current.candidates[c];
        foreach (scales[s]) begin
          bit hit = 0;
          bit cut = 0;
          if (candidate.cut && candidate_fits(candidate, scales[s], 1, count)) begin
            hit     = 1;
            cut     = 1;
            any_cut = 1;
          end else if (candidate.ascending && candidate_fits(candidate, scales[s], 0, count)) begin
            hit           = 1;
            any_ascending = 1;
          end
          if (hit) begin
            matched.push_back(candidate.world);
            hit_masks.push_back(clamp_mask(candidate, scales[s], cut, count));
            first_candidate |= c == 0;
            first_scale     |= s == 0;
          end
        end
      end

      if (matched.size() == 0) begin
        candidate_t candidate = current.candidates[0];
        int shown = 0;
        fail($sformatf("readout %0d, %s: %0d words differ from the model (first word at cycle %0d)",
                       readouts_checked, current.label, count, first_word_cycle));
        for (int i = 0; i < count && shown < 4; i++) begin
          int          beam;
          int          bin;
          logic [31:0] data = expected_word(candidate, scales[0], candidate.cut, i, beam, bin);
          if (data != got_data[i] || beam != got_beam[i] || bin != got_bin[i]) begin
            $display("  word %0d at cycle %0d: expected beam %0d bin %0d data 0x%08h, got beam %0d bin %0d data 0x%08h",
                     i, first_word_cycle + i, beam, bin, data, got_beam[i], got_bin[i], got_data[i]);
            shown++;
          end
        end
        return;
      end

      if (!partial) begin
        world_t kept [$];
        foreach (worlds[w]) begin
          bit               keep  = 0;
          logic [WORDS-1:0] every = '1;
          logic [WORDS-1:0] some  = '0;
          foreach (matched[m]) begin
            if (worlds[w].in_lineage(matched[m])) begin
              keep   = 1;
              every &= hit_masks[m];
              some  |= hit_masks[m];
            end
          end
          if (keep) begin
            note_cell_clamps(worlds[w], every, some, kept.size() == 0);
            kept.push_back(worlds[w]);
          end
        end
        worlds = kept;
        cut_outcomes       += any_cut;
        ascending_outcomes += any_ascending && !any_cut;
        if (current.candidates.size() > 1) begin
          candidate_first += first_candidate;
          candidate_later += !first_candidate;
        end
        if (scales.size() > 1) begin
          scale_first += first_scale;
          scale_later += !first_scale;
        end
        foreach (got_data[i]) begin
          saw_maximum |= got_data[i] == 32'h7FFF_FFFF;
          saw_minimum |= got_data[i] == 32'h8000_0000;
        end
      end
    endfunction

    static function void monitor_step();
      if (monitor_holdoff > 0) begin
        monitor_holdoff--;
        return;
      end
      if (!core_rst_n) begin
        if (cel_valid) begin
          fail("cel_valid high during core reset");
        end
        return;
      end
      if (cel_valid) begin
        if (!collecting) begin
          int latency;
          if (expected.size() == 0) begin
            fail($sformatf("cell word beam %0d bin %0d data 0x%08h with no honoured flag",
                           cel_beam, cel_bin, cel_data));
            return;
          end
          current          = expected.pop_front();
          if (verbose) begin
            $display("cycle %0d: readout of %s starts", core_cycle, current.label);
          end
          collecting       = 1;
          words_seen       = 0;
          first_word_cycle = core_cycle;
          got_beam.delete();
          got_bin.delete();
          got_data.delete();
          latency      = core_cycle - current.flag_cycle;
          last_latency = latency;
          if (latency > LATENCY_LIMIT) begin
            fail($sformatf("%s: first cell word after %0d clocks, limit %0d", current.label, latency,
                           LATENCY_LIMIT));
          end
          if (current.legal && latency > worst_latency) begin
            worst_latency = latency;
          end
          if (latency > worst_any_latency) begin
            worst_any_latency = latency;
          end
        end
        got_beam.push_back(cel_beam);
        got_bin.push_back(cel_bin);
        got_data.push_back(cel_data);
        words_seen++;
        if (words_seen == WORDS) begin
          check_readout(WORDS, 0);
          if (verbose) begin
            $display("cycle %0d: readout ends", core_cycle);
          end
          collecting     = 0;
          finished_cycle = core_cycle;
          readouts_done++;
          readouts_checked++;
        end
      end else if (collecting) begin
        fail($sformatf("%s: cel_valid fell after %0d of %0d words", current.label, words_seen, WORDS));
        collecting     = 0;
        finished_cycle = core_cycle;
      end
    endfunction

    // ==========================================================================
    // Checks at quiet times
    // ==========================================================================
    static task drain();
      idle(WORDS + 2 * LATENCY_LIMIT + 64);
      if (expected.size() > 0 || collecting) begin
        fail($sformatf("%0d readouts expected but not seen", expected.size() + collecting));
        expected.delete();
        collecting = 0;
      end
    endtask

    // A readout that is running or due may clamp words at any time.
    static function bit readout_may_clamp();
      readout_t pending [$];
      if (collecting) begin
        pending.push_back(current);
      end
      foreach (expected[r]) begin
        pending.push_back(expected[r]);
      end
      foreach (pending[r]) begin
        dfb_tb_config scales [$];
        config_at(pending[r].flag_cycle + 1, core_cycle + LATENCY_LIMIT, scales);
        foreach (pending[r].candidates[c]) begin
          foreach (scales[s]) begin
            for (int b = 0; b < BEAMS; b++) begin
              for (int k = 0; k < N; k++) begin
                if (cell_clamped(pending[r].candidates[c].echo[b][k], pending[r].candidates[c].noise[b][k],
                                 scales[s].scale[b])) begin
                  return 1;
                end
              end
            end
          end
        end
      end
      return 0;
    endfunction

    // STATUS of one history for a read taken between the core cycles issue
    // and done, with the bits that the model leaves open
    static function logic [31:0] status_model(world_t world, int issue, int done, output logic [31:0] open);
      bit value;
      bit known;
      world.saturated_read(issue, done, value, known);
      open = 0;
      if (!(known && value) && (!known || readout_may_clamp())) begin
        open = STATUS_SATURATED;
      end
      return 32'(world.status) | (value ? STATUS_SATURATED : 0);
    endfunction

    static task read_status(output logic [31:0] data, output int issue, output int done);
      issue = core_cycle;
      apb_read(STATUS, data);
      done = core_cycle;
    endtask

    // Compare the bits of mask with every history, bits [7:6] always
    static task compare_status(logic [31:0] data, int issue, int done, logic [31:0] mask, int extra = 0);
      bit          found = 0;
      logic [31:0] model;
      logic [31:0] open;
      foreach (worlds[w]) begin
        logic [31:0] care;
        model  = status_model(worlds[w], issue, done, open) | extra;
        care   = (mask | 32'hC0) & ~open;
        found |= (data & care) == (model & care);
      end
      if (!found) begin
        model = status_model(worlds[0], issue, done, open) | extra;
        fail($sformatf("STATUS reads 0x%08h, model 0x%08h (open bits 0x%08h, mask 0x%08h, read between cycles %0d and %0d)",
                       data, model, open, mask, issue, done));
      end
    endtask

    static task check_status(int extra = 0);
      logic [31:0] data;
      int          issue;
      int          done;
      read_status(data, issue, done);
      compare_status(data, issue, done, '1, extra);
    endtask

    // STATUS while pulses run: no error bit and no clamp unless the model
    // has one
    static task check_running_status();
      logic [31:0] data;
      int          issue;
      int          done;
      read_status(data, issue, done);
      if (data[4:0] != 0) begin
        fail($sformatf("STATUS reads 0x%08h during clean traffic", data));
      end
      compare_status(data, issue, done, 32'hE0);
    endtask

    static task check_counters();
      check_status();
      apb_check(INTEGRATIONS, readouts_done);
    endtask

    static task clear_all_status();
      apb_write(STATUS, STATUS_STICKY);
      check_status();
    endtask

    // Both resets are asserted before the first clock edge, so the block
    // leaves its start state only through a reset.
    static task start_block(int cycles = 8);
      #(cycles * apb_period + 0.01 - $realtime);
      release_resets();
      idle(16);
    endtask

    static task load_table(int orbits[$]);
      for (int beam = 0; beam < 8; beam++) begin
        foreach (orbits[o]) begin
          apb_write(TABLE + 12'({beam[2:0], orbits[o][4:0]} << 2), table_entry(beam, orbits[o]));
        end
      end
    endtask

    static task load_coef(int set);
      for (int pair = 0; pair < 2; pair++) begin
        for (int p = 0; p < N; p++) begin
          logic [31:0] word = set ? coef_word(taps_blackman, pair, p) : coef_word(taps_hann, pair, p);
          apb_write(COEF + 12'((set * 2 * N + pair * N + p) << 2), word);
        end
      end
    endtask

    static task configure(int det_shift = 2, bit both_sets = 0);
      load_table(orbits_used);
      load_coef(0);
      if (both_sets) begin
        load_coef(1);
      end
      for (int b = 0; b < BEAMS; b++) begin
        apb_write(NOISE_SCALE + 12'(b << 2), 32'h0100 + 32'(b * 32));
      end
      apb_write(CTRL, 32'h1 | 32'(det_shift << 4));
    endtask

    static function int orbit_of(int index);
      return orbits_used[index % orbits_used.size()];
    endfunction

    // ==========================================================================
    // Figures and verdict
    // ==========================================================================
    static task finish_run(bit workload = 0);
      if (workload) begin
        $display("FIGURE channels %0d", N);
        if (steady_spectra > 0) begin
          $display("FIGURE spectrum_clocks %0.3f", real'(steady_samples) / real'(steady_spectra));
        end else begin
          fail("no spectrum accumulated in steady state");
        end
      end
      // every honoured flag counts, legal input or not
      if (worst_any_latency >= 0) begin
        $display("FIGURE intend_latency_clocks %0d", worst_any_latency);
      end
      $display("%s: %0d readouts checked, %0d honoured flags, %0d overruns, cut-through %0d, ascending %0d, worst latency %0d (legal %0d)",
               test_name, readouts_checked, honoured_flags, overrun_flags, cut_outcomes, ascending_outcomes,
               worst_any_latency, worst_latency);
      if (errors > 0) begin
        $display("BENCH FAIL %s: %0d errors", test_name, errors);
        $fatal(1, "BENCH FAIL");
      end
      $display("BENCH PASS");
      $finish;
    endtask

    // ==========================================================================
    // Tests
    // ==========================================================================
    // --------------------------------------------------------------------------
    // Common test steps
    // --------------------------------------------------------------------------
    static task write_at_start(int offset, logic [11:0] address, logic [31:0] data);
      @(pulse_planned);
      wait_core_cycle(planned_start + offset);
      apb_write(address, data);
    endtask

    static task read_at_start(int offset, logic [11:0] address);
      @(pulse_planned);
      wait_core_cycle(planned_start + offset);
      apb_check_mirror(address);
    endtask

    static function logic [11:0] table_address(int beam, int orbit);
      return TABLE + 12'({beam[2:0], orbit[4:0]} << 2);
    endfunction

    static function logic [11:0] coef_address(int index);
      return COEF + 12'(index << 2);
    endfunction

    // --------------------------------------------------------------------------
    // Sustained workload
    // --------------------------------------------------------------------------
    // spectrum_clocks is the number of clocks in which samples of accepted
    // pulses are at the west pins, divided by the spectra that they make,
    // taken over every integration after the first. Gaps are left out, since
    // the rate is one spectrum every N clocks within a pulse. Only checked
    // readouts count, so a lost spectrum fails the run instead of changing
    // the figure.
    static task test_workload();
      bit traffic_done = 0;
      start_block();
      configure(2);
      fork
        begin
          for (int integration = 0; integration < 4; integration++) begin
            for (int i = 0; i < BEAMS; i++) begin
              int beam  = (integration + i) % BEAMS;
              int orbit = orbit_of(integration + beam);
              bit last  = i == BEAMS - 1;
              send_pulse(2 * N, beam, orbit, 0, 4 * N, last && integration % 2 == 0);
              send_pulse(2 * N, beam, orbit, 1, 2 * N, last && integration % 2 == 1);
            end
          end
          traffic_done = 1;
        end
        begin
          while (!traffic_done) begin
            check_running_status();
            apb_check_mirror(coef_address($urandom_range(0, 2 * N - 1)));
            apb_check_mirror(table_address($urandom_range(0, 5), orbit_of($urandom_range(0, 3))));
            apb_check_mirror(NOISE_SCALE + 12'($urandom_range(0, 5) << 2));
            apb_check_mirror(CTRL);
            idle($urandom_range(20, 200));
          end
        end
      join
      drain();
      check_counters();
    endtask

    static task run_case(string folder);
      int lines;
      int run_cycles;

      for (int i = 0; i < 64; i++) begin
        case_flags[i] = '1;
      end
      $readmemh({folder, "table.hex"}, case_table);
      $readmemh({folder, "coef.hex"}, case_coef);
      $readmemh({folder, "samples.hex"}, case_samples);
      $readmemh({folder, "cells.hex"}, case_cells);
      $readmemh({folder, "readouts.hex"}, case_flags);
      $readmemh({folder, "expect.hex"}, case_expect);
      lines      = case_config[8];
      run_cycles = case_config[9];
      if (lines > 65536 || case_expect[0] > 8192) begin
        fail($sformatf("case %s is larger than the bench's arrays", folder));
        return;
      end

      @(posedge apb_pclk);
      #3.1;
      reset_pulse(1, 1, RESET_CYCLES);
      idle(16);
      for (int i = 0; i < 256; i++) begin
        apb_write(table_address(i >> 5, i & 31), case_table[i]);
      end
      for (int i = 0; i < 256; i++) begin
        apb_write(coef_address(i), case_coef[i]);
      end
      for (int b = 0; b < BEAMS; b++) begin
        apb_write(NOISE_SCALE + 12'(b << 2), case_config[2 + b]);
      end
      apb_write(CTRL, case_config[1]);

      case_index  = 0;
      case_errors = 0;
      case_flag_cycles.delete();
      begin
        dfb_tb_pulse request = new;
        for (int c = 0; c < lines; c++) begin
          request.words.push_back(case_samples[c]);
        end
        case_active = 1;
        pulse_queue.push_back(request);
        while (!request.done) begin
          @(pulse_done);
        end
      end
      wait_core_cycle(case_base + run_cycles);
      drain();
      case_active = 0;

      if (case_index != case_expect[0]) begin
        fail($sformatf("case %s: %0d cell words, vectors hold %0d", folder, case_index, case_expect[0]));
      end
      foreach (case_flag_cycles[i]) begin
        if (case_flag_cycles[i] != case_flags[i]) begin
          fail($sformatf("case %s: bench model honours flag %0d at cycle %0d, vectors at %0d", folder, i,
                         case_flag_cycles[i], case_flags[i]));
        end
      end
      if (case_flags[case_flag_cycles.size()] != '1) begin
        fail($sformatf("case %s: vectors hold more readouts than the bench model's %0d", folder,
                       case_flag_cycles.size()));
      end
      apb_check(STATUS, case_expect[1]);
      apb_check(INTEGRATIONS, case_expect[2]);
      check_counters();
      $display("case %s: %0d cell words compared, %0d readouts", folder, case_index, case_flag_cycles.size());
    endtask

    static task test_cases();
      string names [$] = '{"n64_basic", "n64_errors", "n32_basic", "n32_errors", "n32_beams", "n32_set1"};
      int    ran = 0;
      start_block();
      foreach (names[c]) begin
        string folder = {"tests/cases/", names[c], "/"};
        for (int i = 0; i < 16; i++) begin
          case_config[i] = 0;
        end
        $readmemh({folder, "config.hex"}, case_config);
        if (case_config[0] != N) begin
          $display("case %s is for N = %0d, not run with N = %0d", names[c], case_config[0], N);
        end else begin
          run_case(folder);
          ran++;
        end
      end
      if (ran == 0) begin
        fail($sformatf("no model-check case for N = %0d", N));
      end
    endtask

    // --------------------------------------------------------------------------
    // Flags on dropped, partial and close pulses
    // --------------------------------------------------------------------------
    static task test_flags();
      int remainders [8] = '{1, 37, 38, 63, 15, 16, 17, 18};
      start_block();
      configure(2);

      // normal integration
      send_pulse(2 * N, 1, 3, 0, 2 * N, 0);
      send_pulse(2 * N, 3, 11, 1, 2 * N, 0);
      send_pulse(2 * N, 2, 20, 0, 3 * N, 1);

      // flag on a disabled pulse
      send_pulse(10 * N, 1, 11, 0, 2 * N, 0);
      send_pulse(2 * N, 4, 3, 1, 2 * N, 0);
      idle(3 * N);
      apb_write(CTRL, 32'h20);
      send_pulse(2 * N, 5, 20, 0, 2 * N, 1);
      idle(3 * N);
      apb_write(CTRL, 32'h21);
      drain();
      check_status();
      clear_all_status();

      // flags on beam 7 after a beam 6 pulse
      send_pulse(10 * N, 0, 3, 0, 2 * N, 0);
      send_pulse(2 * N, 6, 3, 0, N, 0);
      send_pulse(2 * N, 3, 29, 1, 2 * N, 0);
      send_pulse(2 * N, 7, 11, 0, 2 * N, 1);
      send_pulse(10 * N, 4, 20, 0, N, 0);
      send_pulse(2 * N, 7, 29, 1, N, 1);
      drain();
      check_status();
      clear_all_status();

      // Partial flagged pulses, around the boundary between the cut-through
      // and the waiting readout of the budgets (37) and of the RTL (16). A
      // remainder is taken modulo N, so at N = 32 only the boundary of the
      // RTL falls inside a frame.
      foreach (remainders[r]) begin
        send_pulse(10 * N, 0, 3, 0, 2 * N, 0);
        send_pulse(2 * N, 5, 11, 1, N, 0);
        send_pulse(2 * N, 1 + r % 4, orbit_of(r), r == 2, 2 * N + remainders[r] % N, 1);
      end
      drain();
      check_status();
      clear_all_status();

      // flags on short-gap pulses, one while the last spectrum is in flight
      send_pulse(10 * N, 2, 3, 0, 2 * N, 0);
      send_pulse(N, 4, 11, 0, N, 1);
      send_pulse(10 * N, 3, 3, 0, 2 * N, 0);
      send_pulse(2, 1, 11, 0, 1, 1);
      drain();
      check_status();
      clear_all_status();

      // second flag two cycles after the first, then 3N after
      send_pulse(10 * N, 1, 20, 0, 2 * N, 1);
      send_pulse(2, 2, 29, 0, 1, 1);
      send_pulse(10 * N, 1, 20, 0, 2 * N, 1);
      send_pulse(2 * N, 2, 29, 0, N, 1);
      send_pulse(2 * N, 4, 3, 1, N, 0);
      send_pulse(8 * N, 0, 11, 0, 2 * N, 1);

      // flag 6N clocks after the previous one
      send_pulse(10 * N, 3, 20, 0, N, 1);
      send_pulse(5 * N, 5, 29, 0, N, 1);
      send_pulse(10 * N, 1, 3, 0, N, 1);
      drain();
      check_status();
      clear_all_status();

      // gaps of one cycle below and exactly at the minimum, then a flag
      // exactly 8N after the previous one
      send_pulse(10 * N, 1, 3, 0, N, 0);
      send_pulse(2 * N - 1, 2, 3, 0, N, 0);
      send_pulse(2 * N, 3, 3, 1, N, 0);
      send_pulse(2 * N, 4, 11, 0, N, 1);
      send_pulse(7 * N, 5, 11, 0, N, 1);
      drain();
      check_status();
      clear_all_status();

      // flag inside a pulse, and on a receive-only pulse
      send_pulse(10 * N, 2, 11, 0, 3 * N, 1, ECHO, N + 5);
      send_pulse(10 * N, 4, 20, 1, 2 * N, 1);
      drain();
      check_counters();
    endtask

    // --------------------------------------------------------------------------
    // Settings that change at pulse start and readout start
    // --------------------------------------------------------------------------
    static task test_config();
      start_block();
      configure(2, 1);

      // detector shift written around a pulse's first sample
      for (int k = 0; k < 12; k++) begin
        fork
          send_pulse(10 * N, k % BEAMS, orbit_of(k), k % 3 == 2, 2 * N, 1);
          write_at_start(-15 + 3 * k, CTRL, 32'h1 | (k % 2 ? 32'h20 : 32'h50));
        join
      end
      drain();
      $display("detector shift: %0d readouts took the earlier setting, %0d the later", candidate_first,
               candidate_later);

      // noise scale written around the readout start
      candidate_first = 0;
      candidate_later = 0;
      for (int k = 0; k < 12; k++) begin
        int beam = k % BEAMS;
        send_pulse(10 * N, beam, orbit_of(k), 1, 2 * N, 0);
        fork
          send_pulse(2 * N, beam, orbit_of(k), 0, 2 * N, 1);
          begin
            @(pulse_planned);
            wait_core_cycle(planned_start + 2 * N - 1 - 12 + 8 * k);
            apb_write(NOISE_SCALE + 12'(beam << 2), 32'h0100 + 32'(37 * (k + 1)));
          end
        join
      end
      drain();
      $display("noise scale: %0d readouts took the earlier setting, %0d the later", scale_first, scale_later);

      // tracking table entry written around the lookup
      candidate_first = 0;
      candidate_later = 0;
      for (int k = 0; k < 12; k++) begin
        int          beam  = k % BEAMS;
        int          orbit = orbit_of(k);
        logic [31:0] word  = table_entry(beam, orbit) ^ (32'h0004_0000 * (k + 1));
        fork
          send_pulse(10 * N, beam, orbit, 0, N, 1);
          write_at_start(-12 + 2 * k, table_address(beam, orbit), word);
        join
        apb_check_mirror(table_address(beam, orbit));
      end
      drain();
      $display("table: %0d readouts took the earlier entry, %0d the later", candidate_first, candidate_later);

      // second coefficient set, then enable written around a pulse start
      apb_write(CTRL, 32'h33);
      send_pulse(10 * N, 2, 3, 0, 3 * N, 0);
      send_pulse(2 * N, 2, 3, 1, 2 * N, 1);
      for (int k = 0; k < 4; k++) begin
        fork
          send_pulse(10 * N, k, orbit_of(k), 0, N, 0);
          write_at_start(-8 + 5 * k, CTRL, k % 2 ? 32'h31 : 32'h30);
        join
        send_pulse(2 * N, 5, 3, 0, N, 1);
      end
      drain();

      // Table entry written in each cycle around the lookup. The sweep above
      // steps by two cycles, which at N = 32 never puts a write in the cycle
      // that looks up its entry.
      for (int k = 0; k < 8; k++) begin
        int          beam  = k % BEAMS;
        int          orbit = orbit_of(k + 1);
        logic [31:0] word  = table_entry(beam, orbit) ^ (32'h0010_0000 * (k + 1));
        fork
          send_pulse(10 * N, beam, orbit, 0, N, 1);
          write_at_start(-10 + k, table_address(beam, orbit), word);
        join
        apb_check_mirror(table_address(beam, orbit));
      end
      drain();
      check_counters();
    endtask

    // --------------------------------------------------------------------------
    // Coefficient memory access and one-frame pulses
    // --------------------------------------------------------------------------
    static task test_coef();
      int issues [$];
      int dones  [$];
      bit traffic_done = 0;

      start_block();
      configure(2, 1);

      // one-frame pulses with long gaps, each its own integration
      for (int k = 0; k < 8; k++) begin
        send_pulse(10 * N, k % BEAMS, orbit_of(k), k % 4 == 3, N, 1);
      end
      drain();

      // coefficient writes to the idle set during minimum-gap traffic
      pulse_start_log.delete();
      pulse_end_log.delete();
      fork
        begin
          for (int k = 0; k < 12; k++) begin
            send_pulse(2 * N, k % BEAMS, orbit_of(k), k % 2, 3 * N, k == 11);
          end
          traffic_done = 1;
        end
        begin
          idle(N);
          while (!traffic_done) begin
            int          index = 2 * N + $urandom_range(0, 2 * N - 1);
            logic [31:0] word  = $urandom;
            issues.push_back(core_cycle);
            apb_write(coef_address(index), word);
            dones.push_back(core_cycle);
            idle($urandom_range(30, 250));
          end
        end
      join
      foreach (issues[w]) begin
        int deadline = 1 << 30;
        foreach (pulse_start_log[p]) begin
          if (pulse_start_log[p] <= issues[w] && issues[w] <= pulse_end_log[p]) begin
            deadline = (p + 1 < pulse_start_log.size()) ? pulse_start_log[p + 1] : pulse_end_log[p] + 2 * N;
          end else if (p + 1 < pulse_start_log.size() && pulse_end_log[p] < issues[w] &&
                       issues[w] < pulse_start_log[p + 1]) begin
            deadline = (p + 2 < pulse_start_log.size()) ? pulse_start_log[p + 2] : pulse_end_log[p + 1] + 2 * N;
          end
        end
        if (dones[w] > deadline + 16) begin
          fail($sformatf("COEF write issued at cycle %0d completed at %0d, after the next gap ended at %0d",
                         issues[w], dones[w], deadline));
        end
      end
      drain();
      for (int i = 2 * N; i < 4 * N; i += 7) begin
        apb_check_mirror(coef_address(i));
      end

      // the rewritten set in use, random taps saturating the filter
      apb_write(CTRL, 32'h23);
      send_pulse(10 * N, 4, 20, 0, 3 * N, 0, FULL);
      send_pulse(2 * N, 4, 20, 1, 2 * N, 1);
      drain();
      apb_write(CTRL, 32'h21);

      // coefficient reads around the last gap cycle
      for (int k = 0; k < 24; k++) begin
        fork
          send_pulse(2 * N, k % BEAMS, orbit_of(k), 0, N, k == 23);
          read_at_start(-16 + k, coef_address((k * 37) % (2 * N)));
        join
      end
      drain();
      check_counters();
    endtask

    // --------------------------------------------------------------------------
    // Registers, status bits and saturation
    // --------------------------------------------------------------------------
    static task invalid_access(logic [11:0] address, bit write);
      logic [31:0] data;
      bit          slverr;
      bit          disturbed;
      apb_access(write, address, 32'hFFFF_FFFF, data, slverr, disturbed);
      if (!slverr) begin
        fail($sformatf("%s of unmapped 0x%03h completed without pslverr", write ? "write" : "read", address));
      end
    endtask

    static task check_registers();
      apb_check_mirror(CTRL);
      for (int b = 0; b < BEAMS; b++) begin
        apb_check_mirror(NOISE_SCALE + 12'(b << 2));
      end
      apb_check_mirror(PARAMS);
    endtask

    static task check_busy_during_readout();
      logic [31:0] data;
      int          issue;
      int          done;
      bit          seen = 0;
      while (!collecting) begin
        @(posedge core_clk);
      end
      read_status(data, issue, done);
      compare_status(data, issue, done, 32'hE0);
      if (collecting && words_seen < WORDS - 16) begin
        seen = data[8];
        if (!seen) begin
          fail($sformatf("STATUS 0x%08h during a readout, busy bit clear", data));
        end
      end
      apb_check_mirror(CTRL);
      apb_check_mirror(coef_address(5));
      apb_check_mirror(table_address(1, 3));
    endtask

    static task test_registers();
      logic [11:0] unmapped [$] = '{12'h00C, 12'h028, 12'h02C, 12'h034, 12'h3FC, 12'hC00, 12'hFFC,
                                    12'h001, 12'h002, 12'h003, 12'h012, 12'h401, 12'h803, 12'hBFE};
      start_block();

      // reset values
      apb_check(CTRL, 0);
      apb_check(STATUS, 0);
      apb_check(INTEGRATIONS, 0);
      check_registers();

      // read and write
      apb_write(CTRL, 32'hFFFF_FFFF);
      apb_check(CTRL, 32'hF3);
      apb_write(CTRL, 32'h0);
      apb_check(CTRL, 32'h0);
      apb_write(CTRL, 32'h0000_00A2);
      apb_check(CTRL, 32'hA2);
      for (int b = 0; b < BEAMS; b++) begin
        apb_write(NOISE_SCALE + 12'(b << 2), 32'hABCD_0000 | 32'(16'h1111 * (b + 1)));
      end
      check_registers();
      apb_write(PARAMS, 32'h0);
      apb_write(INTEGRATIONS, 32'h1234);
      apb_write(STATUS, 32'hFFFF_FFFF);
      apb_check(PARAMS, N);
      apb_check(INTEGRATIONS, 0);
      apb_check(STATUS, 0);

      // unmapped addresses
      foreach (unmapped[a]) begin
        invalid_access(unmapped[a], 1);
        invalid_access(unmapped[a], 0);
      end
      check_registers();

      // whole table and coefficient memory
      for (int i = 0; i < 256; i++) begin
        apb_write(table_address(i >> 5, i & 31), i >= 192 ? 32'hA5A5_0000 ^ 32'(i * 32'h0101_0101)
                                                         : table_entry(i >> 5, i & 31));
      end
      for (int i = 0; i < 256; i++) begin
        apb_check_mirror(table_address(i >> 5, i & 31));
      end
      load_coef(0);
      load_coef(1);

      // With N = 32 the two sets fill words 0 to 127 only. The rest of the
      // bank is written too, because an unwritten word reads the SRAM's
      // start state, which the netlist runs draw at random.
      for (int i = 4 * N; i < 256; i++) begin
        apb_write(coef_address(i), 32'h5A5A_0000 ^ 32'(i * 32'h0101_0101));
      end
      for (int i = 0; i < 256; i++) begin
        apb_check_mirror(coef_address(i));
      end
      for (int b = 0; b < BEAMS; b++) begin
        apb_write(NOISE_SCALE + 12'(b << 2), 32'h0100);
      end
      apb_write(CTRL, 32'h21);

      // each status bit alone, then cleared alone
      send_pulse(10 * N, 1, 3, 0, N, 0);
      send_pulse(N, 2, 3, 0, N, 0);
      idle(3 * N);
      check_status();
      apb_write(STATUS, 32'h1E);
      check_status();
      apb_write(STATUS, 32'h01);
      check_status();

      send_pulse(3 * N, 6, 3, 0, N, 0);
      idle(3 * N);
      check_status();
      apb_write(STATUS, 32'h02);
      check_status();

      apb_write(CTRL, 32'h20);
      send_pulse(3 * N, 3, 3, 0, N, 0);
      idle(3 * N);
      apb_write(CTRL, 32'h21);
      check_status();
      apb_write(STATUS, 32'h04);
      check_status();

      send_pulse(3 * N, 4, 3, 1, N + 5, 0);
      idle(3 * N);
      check_status();
      apb_write(STATUS, 32'h08);
      check_status();

      fork
        send_pulse(3 * N, 0, 11, 0, N, 1);
        check_busy_during_readout();
      join
      send_pulse(3 * N, 5, 11, 0, N, 1);
      drain();
      check_counters();
      apb_write(STATUS, 32'h10);
      check_counters();

      // access while the data path is busy
      fork
        send_pulse(10 * N, 2, 20, 0, 12 * N, 1);
        begin
          idle(2 * N);
          apb_check_mirror(coef_address(17));
          apb_write(coef_address(3 * N + 9), 32'h1357_9BDF);
          apb_check_mirror(table_address(2, 20));
          apb_write(table_address(7, 20), 32'h0246_8ACE);
          apb_check_mirror(table_address(7, 20));
          apb_check(INTEGRATIONS, readouts_done);
          check_running_status();
          check_registers();
          apb_check_mirror(coef_address(3 * N + 9));
        end
      join

      // At N = 32 the readout is over before the accesses end, so the busy
      // bit is read during the readout of one more flagged pulse.
      if (!collecting && expected.size() == 0) begin
        send_pulse(3 * N, 2, 20, 0, N, 1);
      end
      check_busy_during_readout();
      apb_write(NOISE_SCALE + 12'h4, 32'h0180);
      drain();
      check_counters();

      // saturation, positive and negative
      apb_write(CTRL, 32'h01);
      apb_write(NOISE_SCALE + 12'h8, 32'hFFFF);
      saw_maximum = 0;
      saw_minimum = 0;
      send_pulse(10 * N, 1, 11, 0, 20 * N, 0, TONE, -1, 7);
      send_pulse(2 * N, 2, 11, 1, 20 * N, 0, TONE, -1, 12);
      send_pulse(2 * N, 2, 11, 0, N, 1);
      drain();
      if (!saw_maximum || !saw_minimum) begin
        fail($sformatf("saturation not reached: 0x7FFFFFFF %0s, 0x80000000 %0s", saw_maximum ? "seen" : "missing",
                       saw_minimum ? "seen" : "missing"));
      end
      check_counters();
    endtask

    // --------------------------------------------------------------------------
    // Core reset alone
    // --------------------------------------------------------------------------
    static task access_during_core_reset();
      logic [31:0] data;
      bit          slverr;
      bit          disturbed;
      apb_access(0, CTRL, 0, data, slverr, disturbed);
      if (!slverr || last_transfer_cycles != 2) begin
        fail($sformatf("read during core reset: pslverr %0d after %0d APB cycles, expected pslverr in the first access cycle",
                       slverr, last_transfer_cycles));
      end
      apb_access(1, coef_address(9), 32'hDEAD_0009, data, slverr, disturbed);
      if (!slverr || last_transfer_cycles != 2) begin
        fail($sformatf("write during core reset: pslverr %0d after %0d APB cycles", slverr, last_transfer_cycles));
      end
    endtask

    // The first transfer goes out in the first APB cycle after the release.
    // While the APB side still sees the core in reset it may end in pslverr,
    // and is then repeated.
    static task access_after_release(bit write, logic [11:0] address, logic [31:0] value);
      logic [31:0] data;
      bit          slverr;
      bit          disturbed;
      int          tries = 0;
      do begin
        apb_access(write, address, value, data, slverr, disturbed);
        tries++;
      end while (slverr && tries < 10);
      if (slverr || disturbed) begin
        fail($sformatf("access to 0x%03h after a reset still fails after %0d tries", address, tries));
      end else if (!write && data != register_value(address)) begin
        fail($sformatf("first read of 0x%03h after a reset: expected 0x%08h got 0x%08h", address,
                       register_value(address), data));
      end
    endtask

    static task restore_settings(int det_shift = 2);
      for (int b = 0; b < BEAMS; b++) begin
        apb_write(NOISE_SCALE + 12'(b << 2), 32'h0100 + 32'(b * 32));
      end
      apb_write(CTRL, 32'h1 | 32'(det_shift << 4));
    endtask

    // The read is pushed just after an APB edge, so the master sets it up at
    // the next one, and the core reset starts offset ns after that setup
    // phase. A refusal must come within 4 APB cycles of the reset, and an
    // OKAY after 3 to 5 wait states.
    static task read_against_core_reset(logic [11:0] address, int offset, output int outcome, output int edges);
      dfb_tb_transfer request = new;
      real            period  = apb_period + apb_drift;
      logic [31:0]    word    = register_value(address);
      real            setup;
      real            reset_time;
      string          label;

      request.address = address;
      request.label   = $sformatf("reset %0d ns after the setup phase", offset);
      @(posedge apb_pclk);
      #0.5;
      apb_queue.push_back(request);
      @(posedge apb_pclk);
      setup = $realtime;
      fork
        begin
          #(offset);
          reset_time = $realtime;
          reset_pulse(1, 0, RESET_CYCLES);
        end
        while (!request.done) begin
          @(apb_done);
        end
      join
      repeat (3) begin
        @(posedge apb_pclk);
      end

      label = $sformatf("read of 0x%03h with a core reset %0d ns after its setup phase", address, offset);
      if (request.setup_time != setup) begin
        fail($sformatf("%s: set up at %0.3f ns, not at the planned edge", label, request.setup_time));
      end
      edges = 0;
      if (request.slverr) begin
        outcome = 2;
        edges   = int'($ceil((request.done_time - reset_time) / period - 0.001));
        if (edges < 1 || edges > 4) begin
          fail($sformatf("%s: pslverr at the APB edge %0d after the reset, expected 1 to 4", label, edges));
        end
      end else begin
        outcome = request.disturbed ? 0 : 1;
        if (request.cycles - 2 < 3 || request.cycles - 2 > 5) begin
          fail($sformatf("%s: OKAY after %0d wait states, expected 3 to 5", label, request.cycles - 2));
        end
        if (!request.disturbed && request.rdata != word) begin
          fail($sformatf("%s: OKAY before the reset with 0x%08h, expected 0x%08h", label, request.rdata, word));
        end
      end
    endtask

    // The reset start is swept in 1 ns steps over the whole transfer, and
    // the master checks the word of every read that completes OKAY across
    // the reset.
    static task core_reset_read_sweep(logic [11:0] address, string name);
      int count [3] = '{0, 0, 0};
      int slowest   = 0;
      for (int offset = 10; offset <= 200; offset++) begin
        int outcome;
        int edges;
        if (address >= NOISE_SCALE && address <= NOISE_SCALE + 12'h014) begin
          apb_write(address, 32'h0200 + 32'(offset));
        end
        read_against_core_reset(address, offset, outcome, edges);
        count[outcome]++;
        slowest = edges > slowest ? edges : slowest;
      end
      $display("core reset against a read of %s: %0d OKAY across the reset, %0d OKAY before it, %0d pslverr within %0d APB edges",
               name, count[0], count[1], count[2], slowest);
      if (count[0] == 0 || count[2] == 0) begin
        fail($sformatf("the reads of %s did not meet the reset both before and after the acknowledge", name));
      end
    endtask

    // A read of PARAMS waits for ack when the core reset falls, offset ns
    // after its setup phase, and a read of CTRL is set up at the edge right
    // after its refusal. The slave still reads the core as in reset then,
    // so the second read must be refused in its first access cycle.
    static task refusal_back_to_back(int offset, output bit refused);
      dfb_tb_transfer waiting = new;
      dfb_tb_transfer next    = new;
      real            period  = apb_period + apb_drift;
      real            reset_time;
      string          label   = $sformatf("core reset %0d ns after the setup phase of a PARAMS read", offset);

      waiting.address   = PARAMS;
      next.address      = CTRL;
      next.back_to_back = 1;
      @(posedge apb_pclk);
      #0.5;
      apb_queue.push_back(waiting);
      apb_queue.push_back(next);
      @(posedge apb_pclk);
      fork
        begin
          #(offset);
          reset_time = $realtime;
          reset_pulse(1, 0, RESET_CYCLES);
        end
        while (!next.done) begin
          @(apb_done);
        end
      join
      repeat (3) begin
        @(posedge apb_pclk);
      end

      refused = waiting.slverr;
      if (!refused) begin
        return;
      end
      if (waiting.done_time - reset_time > 4 * period) begin
        fail($sformatf("%s: pslverr %0.1f ns after the reset, expected within 4 APB cycles", label,
                       waiting.done_time - reset_time));
      end
      if (next.setup_time - waiting.done_time > period + 1.0) begin
        fail($sformatf("%s: CTRL read set up %0.1f ns after the refusal, not at the next edge", label,
                       next.setup_time - waiting.done_time));
      end else if (!next.slverr || next.cycles != 2) begin
        fail($sformatf("%s: CTRL read set up right after the refusal ended with pslverr %0d after %0d wait states, expected pslverr and 0",
                       label, next.slverr, next.cycles - 2));
      end
    endtask

    static task refusal_sweep();
      int refusals = 0;
      for (int offset = 2; offset <= 38; offset += 4) begin
        bit refused;
        refusal_back_to_back(offset, refused);
        refusals += refused;
      end
      $display("core reset against a waiting read: %0d of 10 refused, each followed by a refusal with 0 wait states",
               refusals);
      if (refusals < 5) begin
        fail($sformatf("only %0d of 10 waiting reads were refused by the core reset", refusals));
      end
    endtask

    static task test_core_reset();
      start_block();
      configure(2);

      send_pulse(2 * N, 1, 3, 0, 2 * N, 0);
      send_pulse(2 * N, 4, 11, 1, 2 * N, 0);
      send_pulse(2 * N, 3, 20, 0, 2 * N, 1);

      // core reset in mid-pulse, samples running on across the release
      fork
        send_pulse(10 * N, 2, 3, 0, 8 * N, 0);
        begin
          @(pulse_planned);
          wait_core_cycle(planned_start + 2 * N);
          assert_resets(1, 0);
          #(4 * apb_period);
          access_during_core_reset();
          wait_core_cycle(planned_start + 6 * N);
          @(posedge apb_pclk);
          #1.3;
          release_resets();
          access_after_release(0, CTRL, 0);
        end
      join
      idle(3 * N);
      apb_check(INTEGRATIONS, 0);
      check_status();
      check_registers();
      apb_check_mirror(table_address(1, 3));
      apb_check_mirror(coef_address(100 % (2 * N)));
      clear_all_status();
      restore_settings();

      send_pulse(3 * N, 0, 3, 0, 2 * N, 0);
      send_pulse(2 * N, 5, 29, 1, 2 * N, 0);
      send_pulse(2 * N, 2, 11, 0, 2 * N, 1);
      drain();
      check_counters();

      // core reset in mid-readout
      send_pulse(10 * N, 3, 3, 0, 2 * N, 0);
      send_pulse(2 * N, 1, 20, 0, 2 * N, 1);
      while (!(collecting && words_seen >= 100)) begin
        @(posedge core_clk);
      end
      #2.2;
      reset_pulse(1, 0, RESET_CYCLES);
      access_after_release(1, CTRL, 32'h21);
      idle(3 * N);
      apb_check(INTEGRATIONS, 0);
      check_status();
      restore_settings(1);

      send_pulse(3 * N, 4, 3, 0, 2 * N, 0);
      send_pulse(2 * N, 4, 3, 1, N, 0);
      send_pulse(2 * N, 0, 29, 0, 2 * N, 1);
      drain();
      check_counters();

      // core reset while a COEF write waits for the end of a pulse
      for (int k = 0; k < 4; k++) begin
        logic [11:0] address   = coef_address(3 * N + 7 * k);
        logic [31:0] old_value = register_value(address);
        logic [31:0] new_value = 32'h7000_0000 + 32'(k);
        fork
          send_pulse(3 * N, k, orbit_of(k), 0, 6 * N, 0);
          begin
            logic [31:0] data;
            bit          slverr;
            bit          disturbed;
            @(pulse_planned);
            wait_core_cycle(planned_start + N);
            fork
              apb_access(1, address, new_value, data, slverr, disturbed);
              begin
                @(posedge apb_pclk);
                #(apb_period * (2 + k) + 4.1);
                reset_pulse(1, 0, RESET_CYCLES + k);
              end
            join
            if (!slverr) begin
              fail("COEF write cut by a core reset completed without pslverr");
            end
            access_after_release(0, NOISE_SCALE + 12'h4, 0);
          end
        join
        idle(3 * N);
        resolve(address, old_value, new_value);
        clear_all_status();
        restore_settings();
      end

      // reads met by a core reset
      core_reset_read_sweep(PARAMS, "PARAMS");
      core_reset_read_sweep(table_address(1, 3), "TABLE word 35");
      core_reset_read_sweep(NOISE_SCALE + 12'h4, "NOISE_SCALE1");

      // refusal followed at once by another transfer
      refusal_sweep();
      check_status();
      restore_settings();

      send_pulse(3 * N, 1, 3, 0, 2 * N, 0);
      send_pulse(2 * N, 2, 11, 0, 2 * N, 1);
      drain();
      check_counters();
    endtask

    // --------------------------------------------------------------------------
    // APB reset alone
    // --------------------------------------------------------------------------
    static task test_apb_reset();
      bit traffic_done = 0;
      start_block();
      configure(2, 1);
      apb_write(NOISE_SCALE, 32'h0111);
      apb_write(NOISE_SCALE + 12'h4, 32'h0222);

      fork
        begin
          for (int integration = 0; integration < 3; integration++) begin
            for (int i = 0; i < BEAMS; i++) begin
              send_pulse(2 * N, i, orbit_of(i + integration), 0, 3 * N, 0);
              send_pulse(2 * N, i, orbit_of(i + integration), 1, N, i == BEAMS - 1);
            end
          end
          traffic_done = 1;
        end
        begin
          for (int k = 0; k < 12; k++) begin
            logic [11:0] address;
            logic [31:0] old_value;
            logic [31:0] new_value = 32'h5000_0000 + 32'(k);
            logic [31:0] data;
            bit          slverr;
            bit          disturbed;
            bit          write = k % 4 == 1 || k % 4 == 2;
            case (k % 4)
              0: address = NOISE_SCALE;
              1: address = coef_address(2 * N + 3 * k);
              2: address = table_address(7, k);
              default: address = CTRL;
            endcase
            // A memory word is written before it is relied on, because
            // the block's SRAMs start with unknown contents.
            if (address >= TABLE) begin
              apb_write(address, 32'h1100_0000 + 32'(k));
            end
            old_value = register_value(address);
            fork
              apb_access(write, address, new_value, data, slverr, disturbed);
              begin
                @(posedge apb_pclk);
                #(apb_period * (1 + k % 5) + 2.7);
                reset_pulse(0, 1, 8);
              end
            join
            access_after_release(0, NOISE_SCALE + 12'h4, 0);
            if (!disturbed && !slverr && !write && data != old_value) begin
              fail($sformatf("read of 0x%03h before an APB reset returned 0x%08h, expected 0x%08h", address,
                             data, old_value));
            end
            if (write) begin
              resolve(address, old_value, new_value);
              apb_write(address, new_value ^ 32'hFF);
              apb_check_mirror(address);
            end
            idle($urandom_range(100, 400));
          end
          apb_check_mirror(CTRL);
        end
      join
      drain();

      // APB reset while a COEF write waits for the end of a pulse
      for (int k = 0; k < 6; k++) begin
        logic [11:0] address   = coef_address(3 * N + 5 * k);
        logic [31:0] old_value;
        logic [31:0] new_value = 32'h6000_0000 + 32'(k);
        apb_write(address, 32'h1200_0000 + 32'(k));
        old_value = register_value(address);
        fork
          send_pulse(2 * N, k % BEAMS, orbit_of(k), 0, 6 * N, k == 5);
          begin
            logic [31:0] data;
            bit          slverr;
            bit          disturbed;
            @(pulse_planned);
            wait_core_cycle(planned_start + N);
            fork
              apb_access(1, address, new_value, data, slverr, disturbed);
              begin
                @(posedge apb_pclk);
                #(apb_period * (2 + k) + 4.1);
                reset_pulse(0, 1, RESET_CYCLES);
              end
            join
            if (!disturbed) begin
              fail("COEF write during a pulse completed before the APB reset");
            end
            access_after_release(0, NOISE_SCALE + 12'h4, 0);
          end
        join
        idle(N);
        resolve(address, old_value, new_value);
        apb_write(address, new_value ^ 32'h00FF_0000);
        apb_check_mirror(address);
      end
      drain();
      check_counters();
    endtask

    // --------------------------------------------------------------------------
    // Minimum-length resets in each cycle of a transfer
    // --------------------------------------------------------------------------
    // The APB reset starts 13 ns after an APB edge and is held 8 cycles, and
    // the core reset starts 30 ns into it, so that the earliest core release
    // of the sweep still gives the core reset more than its minimum length.
    // The slave leaves reset at the second APB edge after apb_presetn rises
    // and serves from the next one, at which the transfer is set up or,
    // held from the reset, seen. It must then end at once with pslverr if
    // core_rst_n was still low at the first of these edges, or else within
    // the wait states of a register or TABLE access.
    static task first_after_both_resets(int offset, bit write, bit held, output int outcome, output int waits);
      dfb_tb_transfer request = new;
      logic [11:0]    address = write ? table_address(7, 29) : CTRL;
      real            period;
      real            start;
      real            apb_release;
      real            first_edge;
      real            leave_edge;
      real            serve_edge;
      real            core_release;
      string          side     = offset < 0 ? "before" : "after";
      string          kind     = write ? "write" : "read";
      string          schedule = held ? "held from the APB reset" : "set up at the first serving edge";
      string          label;

      @(posedge apb_pclk);
      start = $realtime;
      @(posedge apb_pclk);
      period       = $realtime - start;
      start        = $realtime;
      apb_release  = start + 13.0 + 8 * apb_period;
      first_edge   = start + ($floor((apb_release - start) / period) + 1.0) * period;
      leave_edge   = first_edge + period;
      serve_edge   = leave_edge + period;
      core_release = leave_edge + offset;
      label = $sformatf("both resets, core_rst_n rising %0d ns %s the slave leaves reset, %s of 0x%03h %s",
                        offset < 0 ? -offset : offset, side, kind, address, schedule);

      request.write        = write;
      request.address      = address;
      request.wdata        = 32'hC000_0000 | 32'((offset + 60) << 4) | 32'(held);
      request.during_reset = held;
      request.label        = label;
      #13;
      assert_resets(0, 1);
      #30;
      assert_resets(1, 0);
      fork
        begin
          #(apb_release - $realtime);
          apb_presetn = 1;
        end
        begin
          #(core_release - $realtime);
          core_rst_n = 1;
        end
        begin
          #((held ? start + 4 * period : leave_edge) + 0.5 - $realtime);
          apb_queue.push_back(request);
          #(serve_edge + 6 * period + 2.0 - $realtime);
          if (!request.done) begin
            fail($sformatf("%s: no response 6 APB cycles after the first serving edge", label));
            request.abandon = 1;
          end
          while (!request.done) begin
            @(apb_done);
          end
        end
      join
      outcome = 2;
      waits   = 0;
      if (request.abandon) begin
        return;
      end

      waits = int'($floor((request.done_time - serve_edge) / period + 0.5)) - 1;
      if (request.disturbed) begin
        fail($sformatf("%s: ended by a reset", label));
        return;
      end
      if (!held && (request.setup_time < serve_edge - 0.01 || request.setup_time > serve_edge + 0.01)) begin
        fail($sformatf("%s: set up at %0.3f ns, not at the first serving edge %0.3f ns", label, request.setup_time,
                       serve_edge));
      end
      if (held && request.setup_time > apb_release) begin
        fail($sformatf("%s: set up at %0.3f ns, after the APB reset", label, request.setup_time));
      end
      if (request.slverr) begin
        outcome = 1;
        if (waits != 0) begin
          fail($sformatf("%s: pslverr after %0d wait states, expected none", label, waits));
        end
        if (core_release < serve_edge - 3 * period - 0.5) begin
          fail($sformatf("%s: pslverr, though core_rst_n rose more than 3 APB edges before the first serving edge",
                         label));
        end
      end else begin
        outcome = 0;
        if (core_release > first_edge + 0.5) begin
          fail($sformatf("%s: served, though core_rst_n was low at the first APB edge after apb_presetn rose", label));
        end
        if (waits < 3 || waits > 5) begin
          fail($sformatf("%s: OKAY after %0d wait states, expected 3 to 5", label, waits));
        end
        if (!write && request.rdata != register_value(CTRL)) begin
          fail($sformatf("%s: OKAY with 0x%08h, expected the reset value 0x%08h", label, request.rdata,
                         register_value(CTRL)));
        end
      end
      access_after_release(0, address, 0);
    endtask

    // The core is released from 100 ns before to 60 ns after the slave
    // leaves reset, in 2 ns steps taken outward from the slave's release,
    // once for each kind of first transfer. From 68 ns before on, the core
    // is released before apb_presetn rises.
    static task both_reset_sweep();
      apb_write(table_address(7, 29), 32'h2900_0000);
      for (int variant = 0; variant < 4; variant++) begin
        int    count [3] = '{0, 0, 0};
        int    fewest    = 99;
        int    most      = -1;
        string kind      = variant[0] ? "TABLE write" : "CTRL read";
        string start     = variant[1] ? "held from the reset" : "set up at the first serving edge";
        for (int step = 0; step <= 80; step++) begin
          int offset = step > 60 ? 2 * (30 - step) : (step % 2 == 1 ? 2 : -2) * ((step + 1) / 2);
          int outcome;
          int waits;
          first_after_both_resets(offset, variant[0], variant[1], outcome, waits);
          count[outcome]++;
          if (outcome == 0) begin
            fewest = waits < fewest ? waits : fewest;
            most   = waits > most ? waits : most;
          end
        end
        $display("both resets, %s %s: %0d served after %0d to %0d wait states, %0d pslverr at once, %0d hung", kind, start,
                 count[0], fewest, most, count[1], count[2]);
        if (count[0] == 0 || count[1] == 0) begin
          fail("the first transfers after both resets were not both served and refused");
        end
      end
    endtask

    static task test_min_reset();
      int          length;
      logic [11:0] spare = table_address(7, 30);

      // from whatever state the simulator starts in
      start_block(RESET_CYCLES);
      apb_check(CTRL, 0);
      apb_check(STATUS, 0);
      apb_check(INTEGRATIONS, 0);
      check_registers();
      configure(2);
      send_pulse(2 * N, 2, 3, 0, 2 * N, 0);
      send_pulse(2 * N, 4, 11, 0, 2 * N, 1);
      drain();
      apb_write(spare, 32'h1111_1111);
      length = last_transfer_cycles;
      $display("minimum resets: a write takes %0d APB cycles", length);

      for (int kind = 0; kind < 3; kind++) begin
        bit core = kind != 1;
        bit apb  = kind != 0;
        for (int phase = 0; phase <= length + 1; phase++) begin
          for (int operation = 0; operation < 3; operation++) begin
            logic [11:0] address   = operation == 0 ? CTRL : (operation == 1 ? spare : NOISE_SCALE);
            logic [31:0] old_value = register_value(address);
            logic [31:0] new_value = operation == 0 ? (old_value ^ 32'h51) : ~old_value;
            logic [31:0] data;
            bit          slverr;
            bit          disturbed;
            fork
              apb_access(operation != 2, address, new_value, data, slverr, disturbed);
              begin
                @(posedge apb_pclk);
                #(apb_period * phase + 1.0 + 0.37 * phase);
                reset_pulse(core, apb, RESET_CYCLES);
              end
            join
            access_after_release(0, NOISE_SCALE + 12'h4, 0);
            if (operation == 2 && !disturbed && !slverr && data != old_value) begin
              fail($sformatf("read cut by a reset returned 0x%08h, expected 0x%08h", data, old_value));
            end
            if (operation == 0 && core) begin
              idle(12);
              apb_check(CTRL, 0);
            end else if (operation == 0 || operation == 1) begin
              resolve(address, old_value, new_value);
              apb_write(address, new_value ^ 32'h0F0F_0000);
              apb_check_mirror(address);
            end
            if (core) begin
              apb_check(INTEGRATIONS, 0);
              check_status();
              restore_settings();
              apb_write(NOISE_SCALE, 32'h0155 + 32'(phase));
            end
          end
        end
      end

      // the gap count restarts at zero, so a pulse soon after a core reset
      // is dropped even after a long idle time
      idle(4 * N);
      @(posedge apb_pclk);
      #3.3;
      reset_pulse(1, 0, RESET_CYCLES);
      idle(N);
      send_pulse(1, 3, 11, 0, N, 0);
      idle(3 * N);
      check_status();
      clear_all_status();
      restore_settings();

      // memories untouched by every reset above
      for (int beam = 0; beam < BEAMS; beam++) begin
        foreach (orbits_used[o]) begin
          apb_check_mirror(table_address(beam, orbits_used[o]));
        end
      end
      for (int i = 0; i < 2 * N; i++) begin
        apb_check_mirror(coef_address(i));
      end

      // minimum core reset in mid-pulse and in mid-readout
      fork
        send_pulse(10 * N, 1, 3, 0, 4 * N, 0);
        begin
          @(pulse_planned);
          wait_core_cycle(planned_start + N);
          reset_pulse(1, 0, RESET_CYCLES);
        end
      join
      idle(3 * N);
      check_status();
      clear_all_status();
      restore_settings();
      send_pulse(3 * N, 5, 3, 0, 2 * N, 0);
      send_pulse(2 * N, 0, 11, 1, 2 * N, 1);
      while (!(collecting && words_seen >= WORDS / 2 + 8)) begin
        @(posedge core_clk);
      end
      #2.2;
      reset_pulse(1, 1, RESET_CYCLES);
      idle(16);

      // first transfer after both resets
      both_reset_sweep();
      check_status();
      restore_settings();
      send_pulse(3 * N, 3, 20, 0, 2 * N, 0);
      send_pulse(2 * N, 1, 29, 0, N, 1);
      drain();
      check_counters();
    endtask

    // --------------------------------------------------------------------------
    // Random traffic and register accesses
    // --------------------------------------------------------------------------
    static task test_random();
      bit traffic_done = 0;
      start_block();
      configure($urandom_range(0, 4), 1);
      fork
        begin
          int since_flag = 0;
          for (int k = 0; k < 60; k++) begin
            int     beam    = $urandom_range(0, 99) < 6 ? $urandom_range(6, 7) : $urandom_range(0, 5);
            int     frames  = $urandom_range(1, 6);
            int     extra   = $urandom_range(0, 9) == 0 ? $urandom_range(1, N - 1) : 0;
            int     gap     = $urandom_range(0, 19) == 0 ? $urandom_range(1, 2 * N - 1) : 2 * N + $urandom_range(0, N);
            int     length  = frames * N + extra;
            bit     flag;
            style_t style   = $urandom_range(0, 9) == 0 ? FULL : ECHO;
            flag = since_flag + gap + length > 10 * N && $urandom_range(0, 2) == 0;
            send_pulse(gap, beam, orbit_of($urandom_range(0, 3)), $urandom_range(0, 2) == 0, length, flag, style);
            since_flag = flag ? 0 : since_flag + gap + length;
          end
          send_pulse(10 * N, 0, 3, 0, N, 1);
          traffic_done = 1;
        end
        begin
          while (!traffic_done) begin
            int choice = $urandom_range(0, 9);
            case (choice)
              0: apb_check_mirror(coef_address($urandom_range(0, 4 * N - 1)));
              1: apb_check_mirror(table_address($urandom_range(0, 7), orbit_of($urandom_range(0, 3))));
              2: apb_write(coef_address(($urandom_range(0, 1) ? 0 : 2 * N) + $urandom_range(0, 2 * N - 1)),
                           $urandom & 32'h3FFF_3FFF);
              3: apb_write(NOISE_SCALE + 12'($urandom_range(0, 5) << 2), $urandom_range(0, 16'h0300));
              4: apb_write(CTRL, 32'h1 | 32'($urandom_range(0, 1) << 1) | 32'($urandom_range(0, 4) << 4));
              5: apb_check_mirror(CTRL);
              6: apb_check(PARAMS, N);
              7: apb_write(table_address(7, $urandom_range(0, 31)), $urandom);
              default: apb_check_mirror(NOISE_SCALE + 12'($urandom_range(0, 5) << 2));
            endcase
            idle($urandom_range(50, 600));
          end
        end
      join
      drain();
      check_counters();
    endtask

    // --------------------------------------------------------------------------
    // STATUS.saturated
    // --------------------------------------------------------------------------
    // Set 0 takes frames 0 and 1 of a CANCEL pulse to a DC bin of exactly 0
    // and frame 2 to -32768 in every branch, so bin 0 of frame 2 has a power
    // of 2^31 and nothing is added to it in the bank. Set 1 has every tap at
    // 0.75, so a LEVEL pulse gives 12282, 24564 and then 32767.
    static task load_clamp_coef();
      for (int p = 0; p < N; p++) begin
        bit          upper = p >= N / 2;
        bit          third = upper && p < 3 * N / 4;
        logic [15:0] tap   = 16'(CLAMP_TAP);
        logic [15:0] tap1  = third ? -tap : tap;
        logic [15:0] tap2  = upper ? tap : -tap;
        apb_write(coef_address(p), {tap1, tap});
        apb_write(coef_address(N + p), {16'h0, tap2});
        apb_write(coef_address(2 * N + p), {tap, tap});
        apb_write(coef_address(3 * N + p), {tap, tap});
      end
    endtask

    static function void mark_clamps();
      foreach (clamp_mark[k]) begin
        clamp_mark[k] = worlds[0].clamp_count[k];
      end
    endfunction

    // The model must find exactly the clamps that a step is meant to reach.
    static function void expect_clamps(string step, bit detector, bit sum, bit readout);
      int made [3];
      foreach (made[k]) begin
        made[k] = worlds[0].clamp_count[k] - clamp_mark[k];
      end
      $display("saturate, %s: %0d clamped spectra in the detector, %0d in the accumulator, %0d clamped words",
               step, made[CLAMP_DETECTOR], made[CLAMP_SUM], made[CLAMP_CELL]);
      if ((made[CLAMP_DETECTOR] > 0) != detector || (made[CLAMP_SUM] > 0) != sum || (made[CLAMP_CELL] > 0) != readout) begin
        fail($sformatf("%s: the stimulus does not reach the intended clamps", step));
      end
    endfunction

    static task check_saturated(bit value, string step);
      logic [31:0] data;
      int          issue;
      int          done;
      read_status(data, issue, done);
      if (data[5] !== value) begin
        fail($sformatf("%s: STATUS 0x%08h, saturated should read %0d", step, data, value));
      end
      compare_status(data, issue, done, '1);
    endtask

    // Core edge number of the first core edge after time moment, and how far
    // moment lies from the nearest core edge
    static function int edge_after(real moment, output real margin);
      int  count = int'($floor((moment - core_edge_time) / core_edge_step)) + 1;
      real next  = core_edge_time + count * core_edge_step;
      margin = next - moment < moment - (next - core_edge_step) ? next - moment : moment - (next - core_edge_step);
      return core_edge_cycle + count;
    endfunction

    // One STATUS access whose request is first sampled by the core a given
    // number of cycles before the readout's first word, which alone is
    // clamped (a noise frame of beam 4 scaled by 256). The access is pushed
    // just after an APB edge, so its setup phase is two APB edges later.
    static task access_against_clamp(bit write, int offset, int latency, output int achieved, output bit value);
      dfb_tb_transfer request = new;
      real            apb_step = apb_period + apb_drift;
      real            margin;
      int             edges = 0;
      int             first_edge;
      int             start;
      logic [31:0]    data;
      int             issue;
      int             done;

      @(posedge apb_pclk);
      do begin
        edges++;
        first_edge = edge_after($realtime + (edges + 2) * apb_step, margin);
        start      = first_edge + offset - latency - (N - 1);
      end while (start < core_cycle + 4 || start - last_sample_cycle - 1 < 2 * N || margin < 0.1);

      request.write   = write;
      request.address = STATUS;
      request.wdata   = STATUS_SATURATED;
      fork
        send_pulse(start - last_sample_cycle - 1, 4, CLAMP_ORBIT, 1, N, 1, LEVEL);
        begin
          repeat (edges) begin
            @(posedge apb_pclk);
          end
          #1.5;
          apb_queue.push_back(request);
          while (!request.done) begin
            @(apb_done);
          end
        end
      join
      drain();

      achieved = first_word_cycle - request.setup_edge;
      if (request.slverr || request.disturbed) begin
        fail("STATUS access against a clamp did not complete");
      end
      if (request.setup_edge != first_edge || pulse_start_log[$] != start) begin
        $display("saturate: access timing off its aim (first edge %0d for %0d, pulse at %0d for %0d)",
                 request.setup_edge, first_edge, pulse_start_log[$], start);
      end
      if (write) begin
        read_status(data, issue, done);
        value = data[5];
      end else begin
        value = request.rdata[5];
        check_saturated(1, "after a read against a clamp");
      end
      apb_write(STATUS, STATUS_SATURATED);
      check_saturated(0, "cleared after an access against a clamp");
    endtask

    static function void check_access_sweep(ref int read_at [int], ref int write_at [int]);
      int  previous_read  = 1;
      int  previous_write = 0;
      int  seen [4]       = '{0, 0, 0, 0};
      for (int d = -2 * N; d <= 2 * N; d++) begin
        if (!read_at.exists(d) || !write_at.exists(d)) begin
          continue;
        end
        $display("saturate: request sampled %0d cycles before the clamped word: read %0d, after a write of 1 %0d",
                 d, read_at[d], write_at[d]);
        seen[2 * read_at[d] + write_at[d]]++;
        if (read_at[d] == 0 && write_at[d] == 0) begin
          fail($sformatf("request %0d cycles before the clamped word: the read has not seen the clamp, yet a write of 1 at the same offset lost it",
                         d));
        end
        if (read_at[d] > previous_read || write_at[d] < previous_write) begin
          fail($sformatf("request %0d cycles before the clamped word: outcome out of order", d));
        end
        previous_read  = read_at[d];
        previous_write = write_at[d];
      end
      if (seen[1] == 0 || seen[2] == 0) begin
        fail("the accesses did not cross the clamp, or offsets measured by a read and a write do not meet");
      end
    endfunction

    static task test_saturate();
      int issue;
      int done;
      int read_at  [int];
      int write_at [int];
      int latency;

      start_block();
      for (int b = 0; b < BEAMS; b++) begin
        apb_write(table_address(b, CLAMP_ORBIT), 32'h0);
      end
      load_clamp_coef();
      apb_write(CTRL, 32'h01);
      check_saturated(0, "after reset");

      // detector alone
      mark_clamps();
      send_pulse(10 * N, 1, CLAMP_ORBIT, 0, 3 * N, 1, CANCEL);
      drain();
      expect_clamps("detector", 1, 0, 0);
      check_saturated(1, "detector clamp");
      apb_write(STATUS, STATUS_SATURATED);
      check_saturated(0, "cleared after the detector clamp");

      // accumulator alone: bin 0 of frame 2 is 32767 + 32767j, whose power
      // needs no clamp, on top of the sum of frames 0 and 1
      apb_write(CTRL, 32'h03);
      mark_clamps();
      send_pulse(10 * N, 2, CLAMP_ORBIT, 0, 3 * N, 1, LEVEL);
      drain();
      expect_clamps("accumulator", 0, 1, 0);
      check_saturated(1, "accumulator clamp");
      apb_write(STATUS, STATUS_SATURATED);
      check_saturated(0, "cleared after the accumulator clamp");

      // readout alone: one noise frame scaled by 256 in bin 0 of beam 3
      apb_write(NOISE_SCALE + 12'(3 << 2), 32'hFFFF);
      mark_clamps();
      send_pulse(10 * N, 3, CLAMP_ORBIT, 1, N, 1, LEVEL);
      drain();
      expect_clamps("readout", 0, 0, 1);
      check_saturated(1, "readout clamp");
      latency = last_latency;

      // writes that leave it set
      apb_write(STATUS, 32'h0);
      check_saturated(1, "write of 0");
      apb_write(STATUS, ~STATUS_SATURATED);
      check_saturated(1, "write of 1 to every other bit");
      @(posedge apb_pclk);
      #2.7;
      reset_pulse(0, 1, RESET_CYCLES);
      access_after_release(0, CTRL, 0);
      check_saturated(1, "APB reset");

      // write of 1
      apb_write(STATUS, STATUS_SATURATED);
      check_saturated(0, "write of 1");
      idle(4 * N);
      check_saturated(0, "later read after the write of 1");

      // A register read and a register write are both performed at the edge
      // after the core sees the request, so a read and a write whose
      // requests are sampled at the same offset from a clamp are taken in
      // the same cycle. A read taken after the clamp returns 1, and a write
      // of 1 taken in the cycle of the clamp or before it leaves the bit
      // set, so at no offset can the read and the write both leave 0.
      apb_write(NOISE_SCALE + 12'(4 << 2), 32'hFFFF);
      for (int offset = -4; offset <= 14; offset++) begin
        for (int write = 0; write < 2; write++) begin
          int achieved;
          bit value;
          access_against_clamp(write, offset, latency, achieved, value);
          if (write) begin
            if (write_at.exists(achieved) && write_at[achieved] != value) begin
              fail($sformatf("write of 1 %0d cycles before a clamp: outcome not repeatable", achieved));
            end
            write_at[achieved] = value;
          end else begin
            if (read_at.exists(achieved) && read_at[achieved] != value) begin
              fail($sformatf("read %0d cycles before a clamp: outcome not repeatable", achieved));
            end
            read_at[achieved] = value;
          end
        end
      end
      check_access_sweep(read_at, write_at);

      // core reset
      send_pulse(10 * N, 3, CLAMP_ORBIT, 1, N, 1, LEVEL);
      drain();
      check_saturated(1, "before a core reset");
      @(posedge apb_pclk);
      #3.3;
      reset_pulse(1, 0, RESET_CYCLES);
      access_after_release(0, CTRL, 0);
      check_saturated(0, "after a core reset");

      // Write of 1 inside a readout whose every word is clamped. Twenty
      // noise frames of an impulse give each bin of each beam a sum above
      // 2^31 / 256.
      apb_write(CTRL, 32'h03);
      for (int b = 0; b < BEAMS; b++) begin
        apb_write(NOISE_SCALE + 12'(b << 2), 32'hFFFF);
      end
      mark_clamps();
      fork
        begin
          for (int b = 0; b < BEAMS; b++) begin
            send_pulse(b == 0 ? 10 * N : 2 * N, b, CLAMP_ORBIT, 1, 20 * N, b == BEAMS - 1, IMPULSE);
          end
        end
        begin
          while (!(collecting && words_seen >= WORDS / 4)) begin
            @(posedge core_clk);
          end
          issue = core_cycle;
          apb_write(STATUS, STATUS_SATURATED);
          done = core_cycle;
        end
      join
      drain();
      expect_clamps("run of clamped words", 0, 0, 1);
      $display("saturate: write of 1 taken between cycles %0d and %0d, %0d clamped words at the east pins from cycle %0d to %0d",
               issue, done, cell_clamps, first_clamp_cycle, last_clamp_cycle);
      if (cell_clamps != WORDS || first_clamp_cycle + STATUS_DELAY >= issue ||
          last_clamp_cycle - CELL_STAGES - 1 <= done) begin
        fail("the write of 1 does not fall inside the run of clamped words");
      end
      check_saturated(1, "write of 1 inside the run of clamped words");
      apb_write(STATUS, STATUS_SATURATED);
      check_saturated(0, "write of 1 after the run");

      // No word clamps in a readout that reads a large noise sum of beam 3
      // at a scale of 1.0 next to the zero noise of beam 0 at a scale of
      // 256, so the bit stays clear.
      apb_write(NOISE_SCALE + 12'(3 << 2), 32'h0100);
      mark_clamps();
      send_pulse(2 * N, 0, CLAMP_ORBIT, 1, N, 0, QUIET);
      send_pulse(2 * N, 3, CLAMP_ORBIT, 1, 20 * N, 0, IMPULSE);
      send_pulse(2 * N, 1, CLAMP_ORBIT, 0, N, 0, QUIET);
      send_pulse(2 * N, 1, CLAMP_ORBIT, 0, N, 1, QUIET);
      drain();
      expect_clamps("readout without a clamped word", 0, 0, 0);
      check_saturated(0, "readout without a clamped word");

      // A noise sum held at 2^31 - 1 and a scale of 0x8001 put the scaled
      // term just above 2^38, so the word clamps only if bit 38 of the term
      // reaches the subtraction. Without it the word would read -8,388,479.
      apb_write(NOISE_SCALE + 12'(5 << 2), 32'h8001);
      mark_clamps();
      send_pulse(10 * N, 5, CLAMP_ORBIT, 1, 3 * N, 1, LEVEL);
      drain();
      expect_clamps("noise sum at its limit", 0, 1, 1);
      check_saturated(1, "noise sum at its limit");
      apb_write(STATUS, STATUS_SATURATED);
      check_counters();
    endtask
  endclass


  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("apb_phase_ns=%f", apb_phase));
    void'($value$plusargs("apb_drift_ns=%f", apb_drift));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // The APB clock starts at an offset unrelated to the core period. With a
  // drift the APB period is stretched slightly, so its edges slide across
  // the core cycle during the run.
  initial begin
    #0.001;
    forever begin
      #(core_period / 2.0) core_clk = !core_clk;
    end
  end

  initial begin
    #(apb_phase);
    forever begin
      #((apb_period + apb_drift) / 2.0) apb_pclk = !apb_pclk;
    end
  end

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL %s: watchdog after %0.0f us", test_name, watchdog_us);
    $fatal(1, "watchdog");
  end

  initial begin
    base_config    = new;
    current_config = new;
    base_config.reset_registers();
    current_config.reset_registers();
  end

  // APB outputs as the master samples them at the rising edge. The block
  // changes them only at rising edges, so the copy taken at the falling
  // edge is the value at the next rising edge, free of the race between
  // the block's flops and this process at that edge.
  logic        apb_pready_seen  = 0;
  logic        apb_pslverr_seen = 0;
  logic [31:0] apb_prdata_seen  = 0;

  always @(negedge apb_pclk) begin
    apb_pready_seen  <= apb_pready;
    apb_pslverr_seen <= apb_pslverr;
    apb_prdata_seen  <= apb_prdata;
  end

  // The master drives 1 ns after each rising edge, so the block never
  // takes a new value at the edge that launched it. A queued transfer marked
  // back_to_back is set up at the edge right after the completing one,
  // without the idle cycle that the master otherwise leaves.
  initial begin
    bit chained = 0;
    forever begin
      dfb_tb_transfer request;
      int             issue;
      int             waits;
      int             core_mark;
      int             apb_mark;
      real            edge_time;
      bit             word_known;
      logic [31:0]    word;
      logic [31:0]    reset_word;

      if (!chained) begin
        @(posedge apb_pclk);
        #1;
      end
      chained = 0;
      if (apb_queue.size() == 0 || (!apb_presetn && !apb_queue[0].during_reset)) begin
        continue;
      end
      request    = apb_queue.pop_front();
      issue      = core_cycle;
      core_mark  = core_resets;
      apb_mark   = apb_resets;
      word_known = steps::read_words(request.address, word, reset_word);
      apb_psel    <= 1;
      apb_penable <= 0;
      apb_pwrite  <= request.write;
      apb_paddr   <= request.address;
      apb_pwdata  <= request.wdata;
      @(posedge apb_pclk);
      request.setup_time = $realtime;
      #1;
      request.setup_edge = core_edge_time > request.setup_time ? core_edge_cycle : core_edge_cycle + 1;
      if (apb_resets != apb_mark) begin
        request.disturbed = 1;
      end else begin
        apb_penable <= 1;
        waits = 1;
        forever begin
          @(posedge apb_pclk);
          edge_time = $realtime;
          #1;
          if (apb_resets != apb_mark || request.abandon) begin
            request.disturbed = 1;
            break;
          end
          if (apb_pready_seen) begin
            break;
          end
          waits++;
          if (waits > APB_TIMEOUT) begin
            steps::fail($sformatf("APB %s at 0x%03h never completed", request.write ? "write" : "read",
                           request.address));
            request.disturbed = 1;
            break;
          end
        end
      end
      if (!request.disturbed || apb_resets == apb_mark) begin
        apb_psel    <= 0;
        apb_penable <= 0;
      end
      if (!request.disturbed) begin
        request.rdata     = apb_prdata_seen;
        request.slverr    = apb_pslverr_seen;
        request.done_time = edge_time;
        request.cycles    = waits + 1;
        last_transfer_cycles = waits + 1;
        if (core_resets != core_mark && !request.write && !request.slverr && word_known) begin
          steps::check_cut_read(request, word, reset_word);
        end
        request.disturbed = core_resets != core_mark;
        if (!request.disturbed && !request.slverr && request.write) begin
          if (request.address == STATUS) begin
            steps::clear_status(request.wdata[5:0], issue, core_cycle);
          end else begin
            steps::log_write(request.address, request.wdata, issue, core_cycle);
          end
        end
      end
      if (request.write && (request.disturbed || request.slverr)) begin
        unsettled[request.address] = 1;
      end
      chained = apb_resets == apb_mark && apb_queue.size() > 0 && apb_queue[0].back_to_back;
      request.done = 1;
      ->apb_done;
    end
  end

  // West port driver. Inputs change at the falling edge, so a sample
  // driven while core_cycle reads c is taken at edge c. A pulse starts at
  // least gap idle cycles after the last sample.
  initial begin
    forever begin
      dfb_tb_pulse request;
      @(negedge core_clk);
      smp_valid  = 0;
      smp_intend = 0;
      if (pulse_queue.size() == 0) begin
        continue;
      end
      request = pulse_queue.pop_front();

      if (request.words.size() > 0) begin
        foreach (request.words[c]) begin
          logic [39:0] word;
          word = request.words[c];
          if (c > 0) begin
            @(negedge core_clk);
          end else begin
            case_base = core_cycle;
          end
          smp_valid  = word[36];
          smp_rxonly = word[37];
          smp_intend = word[38];
          smp_beam   = word[34:32];
          smp_orbit  = word[28:24];
          smp_i      = word[23:12];
          smp_q      = word[11:0];
        end
      end else begin
        planned_start = core_cycle > last_sample_cycle + request.gap + 1 ? core_cycle
                                                                          : last_sample_cycle + request.gap + 1;
        ->pulse_planned;
        while (core_cycle < planned_start) begin
          @(negedge core_clk);
        end
        pulse_start_log.push_back(core_cycle);
        foreach (request.sample_i[n]) begin
          if (n > 0) begin
            @(negedge core_clk);
          end
          smp_valid  = 1;
          smp_beam   = 3'(request.beam);
          smp_orbit  = 5'(request.orbit);
          smp_rxonly = request.rxonly;
          smp_intend = request.flag && n == request.flag_at;
          smp_i      = 12'(request.sample_i[n]);
          smp_q      = 12'(request.sample_q[n]);
        end
        last_sample_cycle = core_cycle;
        pulse_end_log.push_back(core_cycle);
      end
      request.done = 1;
      ->pulse_done;
    end
  end

  always @(posedge core_clk) begin
    steps::monitor_step();
    steps::frontend_step();
    core_cycle <= core_cycle + 1;
  end

  // time and number of the last core edge, for APB timing in the saturation
  // test
  always @(posedge core_clk) begin
    core_edge_step  = $realtime - core_edge_time;
    core_edge_time  = $realtime;
    core_edge_cycle = core_cycle;
  end

  always @(posedge core_clk) begin
    if (case_active && core_rst_n && cel_valid) begin
      logic [43:0] word;
      word = case_cells[case_index];
      if (case_index >= case_expect[0]) begin
        steps::fail($sformatf("case: cell word %0d beyond the %0d of the vectors", case_index, case_expect[0]));
      end else if (cel_beam != word[42:40] || cel_bin != word[37:32] || cel_data != word[31:0]) begin
        case_errors++;
        if (case_errors <= 4) begin
          steps::fail($sformatf("case: cell word %0d expected beam %0d bin %0d data 0x%08h, got beam %0d bin %0d data 0x%08h",
                         case_index, word[42:40], word[37:32], word[31:0], cel_beam, cel_bin, cel_data));
        end
      end
      case_index++;
    end
  end

  initial begin
    #0.01;
    steps::assert_resets(1, 1);
  end

  initial begin
    steps::prototype(0, 0.80, taps_hann);
    steps::prototype(1, 0.95, taps_blackman);
    #0.5;
    case (test_name)
      "workload":   begin watchdog_us = 600.0;  steps::test_workload();   end
      "cases":      begin watchdog_us = 1200.0; steps::test_cases();      end
      "flags":      begin watchdog_us = 900.0;  steps::test_flags();      end
      "config":     begin watchdog_us = 900.0;  steps::test_config();     end
      "coef":       begin watchdog_us = 900.0;  steps::test_coef();       end
      "registers":  begin watchdog_us = 900.0;  steps::test_registers();  end
      "core_reset": begin watchdog_us = 1200.0; steps::test_core_reset(); end
      "apb_reset":  begin watchdog_us = 600.0;  steps::test_apb_reset();  end
      "min_reset":  begin watchdog_us = 1200.0; steps::test_min_reset();  end
      "random":     begin watchdog_us = 900.0;  steps::test_random();     end
      "saturate":   begin watchdog_us = 1500.0; steps::test_saturate();   end
      default: begin
        steps::fail($sformatf("unknown test '%s'", test_name));
      end
    endcase
    steps::finish_run(test_name == "workload");
  end

endmodule

// ============================================================================
// Bench top of dfb, N = 64
// ============================================================================
module dfb_tb;

  localparam int N = 64;

  wire        core_clk;
  wire        core_rst_n;
  wire        smp_valid;
  wire [11:0] smp_i;
  wire [11:0] smp_q;
  wire [2:0]  smp_beam;
  wire [4:0]  smp_orbit;
  wire        smp_rxonly;
  wire        smp_intend;
  wire        cel_valid;
  wire [31:0] cel_data;
  wire [2:0]  cel_beam;
  wire [5:0]  cel_bin;
  wire        apb_pclk;
  wire        apb_presetn;
  wire        apb_psel;
  wire        apb_penable;
  wire        apb_pwrite;
  wire [11:0] apb_paddr;
  wire [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        scan_en;
  wire        test_mode;
  wire [7:0]  scan_in;
  wire [7:0]  scan_out;

  dfb dut (.*);

  dfb_tb_bench #(.N(N)) bench (.*);

endmodule
