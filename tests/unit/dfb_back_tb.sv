// ============================================================================
// dfb_back_tb.sv : detector, accumulator and readout testbench
// ============================================================================
`timescale 1ns/1ps

module dfb_back_tb;
  import dfb_pkg::*;

  // channels of the units under test
  localparam int N     = 64;
  localparam int LOG2N = $clog2(N);

  // front-end timing, in clocks after the sample at the west pins
  parameter int FRAME_DONE_DELAY = 2;
  parameter int FLAG_DELAY       = 3;
  parameter int FFT_DELAY        = 37;
  parameter int SEED             = 1;
  parameter int RANDOM_RUNS      = 40;

  localparam int LATENCY_LIMIT = 96;

  // unit latencies: first bin to cut-through word, flag to first word, and
  // last bin of a pending spectrum to first word
  localparam int CUT_CLOCKS     = 11;
  localparam int FLAG_CLOCKS    = 10;
  localparam int PENDING_CLOCKS = 14;
  localparam int WORDS         = BEAMS * N;

  // ==========================================================================
  // Clock and design
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #5 clk = !clk;

  logic                    out_valid = 1'b0;
  logic                    out_first = 1'b0;
  logic                    out_last = 1'b0;
  logic [LOG2N-1:0]        out_bin = '0;
  logic [TAGW-1:0]         out_tag = '0;
  logic signed [17:0]      out_re = '0;
  logic signed [17:0]      out_im = '0;
  logic                    seq_frame_done = 1'b0;
  logic                    seq_flag = 1'b0;
  logic                    seq_flag_pair = 1'b0;
  logic [95:0]             noise_scale = {6{16'h0100}};

  logic [30:0]             det_power;
  logic                    read_sig;
  logic                    read_noise;
  logic                    read_pair;
  logic [8:0]              read_addr;
  logic [30:0]             acc_sum;
  logic [1:0]              acc_pending;
  logic [23:0]             acc_touched;
  logic                    cel_valid;
  logic [31:0]             cel_data;
  logic [2:0]              cel_beam;
  logic [5:0]              cel_bin;
  logic                    rd_busy;
  logic                    rd_done;

  // bank ports, index 0 sig0, 1 sig1, 2 noise0, 3 noise1
  logic                    rw_en    [4];
  logic                    rw_write [4];
  logic [8:0]              rw_addr  [4];
  logic [31:0]             rw_wdata [4];
  logic [31:0]             rw_rdata [4];
  logic                    rd_en    [4];
  logic [8:0]              rd_addr  [4];
  logic [31:0]             rd_rdata [4];

  dfb_det u_det (
    .clk       (clk),
    .det_shift (out_tag[TAG_SHIFT +: 4]),
    .out_re    (out_re),
    .out_im    (out_im),
    .det_power (det_power)
  );

  dfb_acc #(.N(N)) u_acc (
    .clk             (clk),
    .rst_n           (rst_n),
    .out_valid       (out_valid),
    .out_first       (out_first),
    .out_bin         (out_bin),
    .out_beam        (out_tag[TAG_BEAM +: 3]),
    .out_rxonly      (out_tag[TAG_RXONLY]),
    .out_pair        (out_tag[TAG_PAIR]),
    .det_power       (det_power),
    .seq_flag        (seq_flag),
    .seq_flag_pair   (seq_flag_pair),
    .read_sig        (read_sig),
    .read_noise      (read_noise),
    .read_pair       (read_pair),
    .read_addr       (read_addr),
    .acc_sum         (acc_sum),
    .acc_pending     (acc_pending),
    .acc_touched     (acc_touched),
    .sig0_rw_en      (rw_en[0]),
    .sig0_rw_write   (rw_write[0]),
    .sig0_rw_addr    (rw_addr[0]),
    .sig0_rw_wdata   (rw_wdata[0]),
    .sig0_rd_en      (rd_en[0]),
    .sig0_rd_addr    (rd_addr[0]),
    .sig0_rd_rdata   (rd_rdata[0]),
    .sig1_rw_en      (rw_en[1]),
    .sig1_rw_write   (rw_write[1]),
    .sig1_rw_addr    (rw_addr[1]),
    .sig1_rw_wdata   (rw_wdata[1]),
    .sig1_rd_en      (rd_en[1]),
    .sig1_rd_addr    (rd_addr[1]),
    .sig1_rd_rdata   (rd_rdata[1]),
    .noise0_rw_en    (rw_en[2]),
    .noise0_rw_write (rw_write[2]),
    .noise0_rw_addr  (rw_addr[2]),
    .noise0_rw_wdata (rw_wdata[2]),
    .noise0_rd_en    (rd_en[2]),
    .noise0_rd_addr  (rd_addr[2]),
    .noise0_rd_rdata (rd_rdata[2]),
    .noise1_rw_en    (rw_en[3]),
    .noise1_rw_write (rw_write[3]),
    .noise1_rw_addr  (rw_addr[3]),
    .noise1_rw_wdata (rw_wdata[3]),
    .noise1_rd_en    (rd_en[3]),
    .noise1_rd_addr  (rd_addr[3]),
    .noise1_rd_rdata (rd_rdata[3])
  );

  dfb_rd #(.N(N)) u_rd (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .out_valid       (out_valid),
    .out_first       (out_first),
    .out_last        (out_last),
    .out_bin         (out_bin),
    .out_beam        (out_tag[TAG_BEAM +: 3]),
    .out_rxonly      (out_tag[TAG_RXONLY]),
    .seq_frame_done  (seq_frame_done),
    .seq_flag        (seq_flag),
    .seq_flag_pair   (seq_flag_pair),
    .noise_scale     (noise_scale),
    .acc_sum         (acc_sum),
    .acc_pending     (acc_pending),
    .acc_touched     (acc_touched),
    .read_sig        (read_sig),
    .read_noise      (read_noise),
    .read_pair       (read_pair),
    .read_addr       (read_addr),
    .sig0_rd_rdata   (rd_rdata[0]),
    .sig1_rd_rdata   (rd_rdata[1]),
    .noise0_rd_rdata (rd_rdata[2]),
    .noise1_rd_rdata (rd_rdata[3]),
    .cel_valid       (cel_valid),
    .cel_data        (cel_data),
    .cel_beam        (cel_beam),
    .cel_bin         (cel_bin),
    .rd_busy         (rd_busy),
    .rd_done         (rd_done)
  );

  // banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    dfb_sram_512x32 u_bank (
      .clk      (clk),
      .rw_en    (rw_en[bank]),
      .rw_write (rw_write[bank]),
      .rw_addr  (rw_addr[bank]),
      .rw_wdata (rw_wdata[bank]),
      .rw_rdata (rw_rdata[bank]),
      .rd_en    (rd_en[bank]),
      .rd_addr  (rd_addr[bank]),
      .rd_rdata (rd_rdata[bank])
    );
  end

  // ==========================================================================
  // Reference model
  // ==========================================================================

  class spectrum_record;
    int                 frame_done_cycle;
    int                 first_cycle;
    int                 beam;
    int                 rxonly;
    int                 pair;
    int                 shift;
    logic signed [17:0] re [N];
    logic signed [17:0] im [N];
  endclass

  class readout_record;
    int     pair;
    int     cut;
    int     cut_beam;
    int     flag_cycle;
    int     west_cycle;
    int     first_word_cycle;
    longint scale [BEAMS];
  endclass

  longint          bank_sum [2][2][BEAMS][N];
  bit              touched  [2][2][BEAMS];
  int              active_pair;
  int              last_bin_cycle [2];

  spectrum_record  spectra[$];
  int              frame_done_cycles[$];
  int              flag_cycles[$];
  int              flag_west_cycles[$];
  readout_record   readouts[$];

  function automatic int bit_reverse(int value);
    int result = 0;
    for (int bit_index = 0; bit_index < LOG2N; bit_index++) begin
      result[LOG2N-1-bit_index] = value[bit_index];
    end
    return result;
  endfunction

  function automatic longint bin_power(logic signed [17:0] re, logic signed [17:0] im, int shift);
    longint energy = longint'(re) * longint'(re) + longint'(im) * longint'(im);
    energy = energy >> shift;
    return (energy > 64'h7FFF_FFFF) ? 64'h7FFF_FFFF : energy;
  endfunction

  task automatic model_accumulate(spectrum_record record);
    for (int position = 0; position < N; position++) begin
      int     channel = bit_reverse(position);
      longint power = bin_power(record.re[position], record.im[position], record.shift);
      if (!touched[record.pair][record.rxonly][record.beam]) begin
        bank_sum[record.pair][record.rxonly][record.beam][channel] = power;
      end else begin
        longint total = bank_sum[record.pair][record.rxonly][record.beam][channel] + power;
        bank_sum[record.pair][record.rxonly][record.beam][channel] = (total > 64'h7FFF_FFFF) ? 64'h7FFF_FFFF : total;
      end
    end
    touched[record.pair][record.rxonly][record.beam] = 1'b1;
    last_bin_cycle[record.pair] = record.first_cycle + N - 1;
  endtask

  function automatic longint cell_word(readout_record record, int beam, int channel);
    longint signal = touched[record.pair][0][beam] ? bank_sum[record.pair][0][beam][channel] : 0;
    longint noise  = touched[record.pair][1][beam] ? bank_sum[record.pair][1][beam][channel] : 0;
    longint word   = signal - ((record.scale[beam] * noise) >>> 8);
    if (word > 64'sh7FFF_FFFF) begin
      word = 64'sh7FFF_FFFF;
    end
    if (word < -64'sh8000_0000) begin
      word = -64'sh8000_0000;
    end
    return word;
  endfunction

  // ==========================================================================
  // Test program
  // ==========================================================================

  typedef enum int {PULSE, RESET, SCALE, IDLE_TIME} action_kind_t;

  // data modes
  localparam int DATA_RANDOM  = 0;
  localparam int DATA_FULL    = 1;
  localparam int DATA_MAXIMUM = 2;
  localparam int DATA_SMALL   = 3;

  typedef struct {
    action_kind_t kind;
    int           gap;
    int           beam;
    int           rxonly;
    int           length;
    int           intend;
    int           dropped;
    int           shift;
    int           data;
    logic [95:0]  scale;
  } action_t;

  action_t actions[$];

  function automatic void add_pulse(int gap, int beam, int rxonly, int length, int intend,
                                    int shift, int data, int dropped = 0);
    action_t action;
    action.kind    = PULSE;
    action.gap     = gap;
    action.beam    = beam;
    action.rxonly  = rxonly;
    action.length  = length;
    action.intend  = intend;
    action.dropped = dropped;
    action.shift   = shift;
    action.data    = data;
    action.scale   = '0;
    actions.push_back(action);
  endfunction

  function automatic void add_other(action_kind_t kind, int gap, logic [95:0] scale = '0);
    action_t action;
    action.kind    = kind;
    action.gap     = gap;
    action.beam    = 0;
    action.rxonly  = 0;
    action.length  = 0;
    action.intend  = 0;
    action.dropped = 0;
    action.shift   = 0;
    action.data    = 0;
    action.scale   = scale;
    actions.push_back(action);
  endfunction

  // ==========================================================================
  // West side and sequencer stand-in
  // ==========================================================================

  int      cycle = 0;
  int      errors = 0;
  int      cells_checked = 0;
  int      readouts_done = 0;
  int      cut_readouts = 0;
  int      wait_readouts = 0;
  int      overruns = 0;
  int      worst_latency = 0;
  int      worst_cut_latency = 0;
  int      worst_wait_latency = 0;
  int      saturated_cells = 0;
  int      negative_cells = 0;
  int      limited_cells = 0;
  int      untouched_beams = 0;
  int      most_in_flight = 0;

  action_t current;
  bit      in_pulse = 1'b0;
  int      sample_index;
  int      gap_left = 0;
  bit      have_action = 1'b0;
  int      reset_left = 0;
  bit      program_done = 1'b0;

  function automatic logic signed [17:0] sample_value(int data);
    case (data)
      DATA_FULL:    return 18'($urandom);
      DATA_MAXIMUM: return -18'sd131072;
      DATA_SMALL:   return 18'($signed($urandom_range(0, 127)) - 64);
      default:      return 18'($signed($urandom_range(0, 92698)) - 46349);
    endcase
  endfunction

  task automatic start_frame(int frame_cycle);
    spectrum_record record = new();
    record.frame_done_cycle = frame_cycle + FRAME_DONE_DELAY;
    record.first_cycle      = frame_cycle + FFT_DELAY;
    record.beam             = current.beam;
    record.rxonly           = current.rxonly;
    record.pair             = active_pair;
    record.shift            = current.shift;
    for (int position = 0; position < N; position++) begin
      record.re[position] = sample_value(current.data);
      record.im[position] = sample_value(current.data);
    end
    spectra.push_back(record);
    frame_done_cycles.push_back(record.frame_done_cycle);
  endtask

  task automatic clear_front_end();
    spectra.delete();
    frame_done_cycles.delete();
    flag_cycles.delete();
    flag_west_cycles.delete();
    readouts.delete();
    in_pulse = 1'b0;
    active_pair = 0;
    last_bin_cycle[0] = -100;
    last_bin_cycle[1] = -100;
    for (int pair = 0; pair < 2; pair++) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int beam = 0; beam < BEAMS; beam++) begin
          touched[pair][kind][beam] = 1'b0;
        end
      end
    end
  endtask

  // west samples
  task automatic west_step();
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n = 1'b1;
      end
      return;
    end
    if (in_pulse) begin
      if (!current.dropped && current.beam < BEAMS && (sample_index + 1) % N == 0) begin
        start_frame(cycle);
      end
      if (sample_index == current.length - 1) begin
        in_pulse = 1'b0;
        if (current.intend) begin
          flag_cycles.push_back(cycle + FLAG_DELAY);
          flag_west_cycles.push_back(cycle);
        end
      end
      sample_index++;
      return;
    end
    if (!have_action) begin
      if (actions.size() == 0) begin
        program_done = 1'b1;
        return;
      end
      current     = actions.pop_front();
      gap_left    = current.gap;
      have_action = 1'b1;
    end
    if (gap_left > 0) begin
      gap_left--;
      return;
    end
    have_action = 1'b0;
    case (current.kind)
      PULSE: begin
        in_pulse     = 1'b1;
        sample_index = 0;
        west_step();
      end
      RESET: begin
        rst_n      = 1'b0;
        reset_left = 18;
        clear_front_end();
      end
      SCALE: begin
        noise_scale = current.scale;
      end
      default: begin
      end
    endcase
  endtask

  // FFT output and sequencer events
  task automatic drive_step();
    out_valid      = 1'b0;
    out_first      = 1'b0;
    out_last       = 1'b0;
    out_bin        = '0;
    out_re         = '0;
    out_im         = '0;
    seq_frame_done = 1'b0;
    seq_flag       = 1'b0;

    if (frame_done_cycles.size() > 0 && frame_done_cycles[0] == cycle) begin
      seq_frame_done = 1'b1;
      void'(frame_done_cycles.pop_front());
    end

    if (spectra.size() > 0 && cycle >= spectra[0].first_cycle) begin
      spectrum_record record = spectra[0];
      int position = cycle - record.first_cycle;
      out_valid = 1'b1;
      out_first = position == 0;
      out_last  = position == N - 1;
      out_bin   = LOG2N'(bit_reverse(position));
      out_tag   = {3'(record.beam), 1'(record.rxonly), 1'(record.pair), 4'(record.shift)};
      out_re    = record.re[position];
      out_im    = record.im[position];
      if (position == 0) begin
        model_accumulate(record);
      end
      if (position == N - 1) begin
        void'(spectra.pop_front());
      end
    end

    if (flag_cycles.size() > 0 && flag_cycles[0] == cycle) begin
      int west = flag_west_cycles.pop_front();
      void'(flag_cycles.pop_front());
      if (rd_busy) begin
        overruns++;
      end else begin
        readout_record record = new();
        int in_flight = 0;
        record.pair       = active_pair;
        record.flag_cycle = cycle;
        record.west_cycle = west;
        record.cut        = 0;
        for (int beam = 0; beam < BEAMS; beam++) begin
          record.scale[beam] = longint'(noise_scale[16*beam +: 16]);
        end
        record.first_word_cycle = cycle + FLAG_CLOCKS;
        if (last_bin_cycle[active_pair] + PENDING_CLOCKS > record.first_word_cycle) begin
          record.first_word_cycle = last_bin_cycle[active_pair] + PENDING_CLOCKS;
        end
        foreach (spectra[index]) begin
          if (spectra[index].frame_done_cycle <= cycle && spectra[index].first_cycle > cycle) begin
            in_flight++;
            record.cut              = 1;
            record.cut_beam         = spectra[index].beam;
            record.first_word_cycle = spectra[index].first_cycle + CUT_CLOCKS;
          end
        end
        if (in_flight > most_in_flight) most_in_flight = in_flight;
        seq_flag      = 1'b1;
        seq_flag_pair = 1'(active_pair);
        active_pair   = 1 - active_pair;
        for (int kind = 0; kind < 2; kind++) begin
          for (int beam = 0; beam < BEAMS; beam++) begin
            touched[active_pair][kind][beam] = 1'b0;
          end
        end
        readouts.push_back(record);
      end
    end
  endtask

  // ==========================================================================
  // Cell checks
  // ==========================================================================

  int     word_index = 0;
  longint expected [WORDS];
  int     expected_beam [WORDS];
  int     expected_bin [WORDS];
  bit     busy_expected = 1'b0;
  bit     done_before = 1'b0;

  task automatic build_expected(readout_record record);
    int order [BEAMS];
    int count = 0;
    if (record.cut) begin
      order[count++] = record.cut_beam;
    end
    for (int beam = 0; beam < BEAMS; beam++) begin
      if (!(record.cut && beam == record.cut_beam)) begin
        order[count++] = beam;
      end
    end
    for (int slot = 0; slot < BEAMS; slot++) begin
      if (!touched[record.pair][0][order[slot]] && !touched[record.pair][1][order[slot]]) begin
        untouched_beams++;
      end
      for (int position = 0; position < N; position++) begin
        int channel = bit_reverse(position);
        expected[slot*N + position]      = cell_word(record, order[slot], channel);
        expected_beam[slot*N + position] = order[slot];
        expected_bin[slot*N + position]  = channel;
      end
    end
  endtask

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic check_step();
    if (!rst_n) begin
      word_index    = 0;
      busy_expected = 1'b0;
      done_before   = 1'b0;
      if (cel_valid || rd_busy || rd_done) begin
        fail("outputs active in reset");
      end
      return;
    end

    // busy from the cycle after the flag to the last word
    if (seq_flag) begin
      busy_expected = 1'b1;
    end else if (done_before) begin
      busy_expected = 1'b0;
    end
    done_before = rd_done;

    if ($isunknown({cel_valid, rd_busy, rd_done, read_sig, read_noise, read_pair})
        || $isunknown({rw_en[0], rw_en[1], rw_en[2], rw_en[3], rd_en[0], rd_en[1], rd_en[2], rd_en[3]})) begin
      fail("control output unknown");
    end

    if (rd_busy != busy_expected) begin
      fail($sformatf("rd_busy %0d, expected %0d", rd_busy, busy_expected));
    end

    if (word_index > 0 && !cel_valid) begin
      fail($sformatf("cel_valid dropped after word %0d", word_index));
      word_index = 0;
      void'(readouts.pop_front());
    end

    if (cel_valid) begin
      if (readouts.size() == 0) begin
        fail("cell word with no readout");
      end else begin
        readout_record record = readouts[0];
        if (word_index == 0) begin
          int latency = cycle - record.west_cycle;
          build_expected(record);
          if (latency > worst_latency) worst_latency = latency;
          if (record.cut) begin
            cut_readouts++;
            if (latency > worst_cut_latency) worst_cut_latency = latency;
          end else begin
            wait_readouts++;
            if (latency > worst_wait_latency) worst_wait_latency = latency;
          end
          if (latency > LATENCY_LIMIT) begin
            fail($sformatf("first cell %0d clocks after the flagged sample", latency));
          end
          if (cycle != record.first_word_cycle) begin
            fail($sformatf("first cell in cycle %0d, expected %0d", cycle, record.first_word_cycle));
          end
        end
        if (cel_data !== 32'(expected[word_index]) || cel_beam != 3'(expected_beam[word_index])
            || cel_bin != 6'(expected_bin[word_index])) begin
          fail($sformatf("word %0d: beam %0d bin %0d data %h, expected beam %0d bin %0d data %h",
                         word_index, cel_beam, cel_bin, cel_data, expected_beam[word_index],
                         expected_bin[word_index], 32'(expected[word_index])));
        end
        if (expected[word_index] == 64'sh7FFF_FFFF) saturated_cells++;
        if (expected[word_index] < 0) negative_cells++;
        if (expected[word_index] == -64'sh8000_0000) limited_cells++;
        cells_checked++;
        if (rd_done != (word_index == WORDS - 1)) begin
          fail($sformatf("rd_done %0d at word %0d", rd_done, word_index));
        end
        word_index++;
        if (word_index == WORDS) begin
          word_index = 0;
          readouts_done++;
          void'(readouts.pop_front());
        end
      end
    end else if (rd_done) begin
      fail("rd_done without a cell word");
    end

  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    check_step();
    west_step();
    drive_step();
  end

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  localparam int GAP = 2 * N;
  localparam int REST = 10 * N;

  function automatic logic [95:0] scales(int s0, int s1, int s2, int s3, int s4, int s5);
    return {16'(s5), 16'(s4), 16'(s3), 16'(s2), 16'(s1), 16'(s0)};
  endfunction

  task automatic directed_program();
    // echo and noise, cut-through on an echo
    add_pulse(GAP, 2, 0, 3*N, 0, 4, DATA_RANDOM);
    add_pulse(GAP, 2, 1, 2*N, 0, 4, DATA_RANDOM);
    add_pulse(GAP, 0, 0, N, 0, 2, DATA_RANDOM);
    add_pulse(GAP, 4, 1, N, 0, 6, DATA_RANDOM);
    add_pulse(GAP, 5, 0, 2*N, 1, 3, DATA_RANDOM);

    // partial flagged pulses
    add_pulse(REST, 1, 0, 2*N, 0, 4, DATA_RANDOM);
    add_pulse(GAP, 3, 0, 2*N + 1, 1, 4, DATA_RANDOM);
    add_pulse(REST, 3, 1, 2*N, 0, 4, DATA_RANDOM);
    add_pulse(GAP, 3, 0, N + 37, 1, 4, DATA_RANDOM);
    add_pulse(REST, 0, 0, N, 0, 4, DATA_RANDOM);
    add_pulse(GAP, 2, 1, N + 38, 1, 4, DATA_RANDOM);
    add_pulse(REST, 5, 0, 3*N + N - 1, 1, 4, DATA_RANDOM);

    // first bin of the last spectrum one cycle after and in the flag cycle
    add_pulse(REST, 2, 0, N, 0, 4, DATA_RANDOM);
    add_pulse(GAP, 4, 0, N + FFT_DELAY - FLAG_DELAY - 1, 1, 4, DATA_RANDOM);
    add_pulse(REST, 2, 1, N, 0, 4, DATA_RANDOM);
    add_pulse(GAP, 4, 0, N + FFT_DELAY - FLAG_DELAY, 1, 4, DATA_RANDOM);

    // dropped and beam 7 flagged pulses
    add_pulse(REST, 1, 0, 2*N, 0, 4, DATA_RANDOM);
    add_pulse(GAP, 1, 0, 2*N, 1, 4, DATA_RANDOM, 1);
    add_pulse(REST, 2, 1, N, 0, 4, DATA_RANDOM);
    add_pulse(GAP, 7, 0, 2*N, 1, 4, DATA_RANDOM);

    // flagged pulse dropped for a short gap while the last spectrum is summed
    add_pulse(REST, 5, 1, 2*N, 0, 4, DATA_RANDOM);
    add_pulse(FFT_DELAY, 0, 0, 1, 1, 4, DATA_RANDOM, 1);

    // flagged receive-only pulse, then a short flagged partial pulse
    add_pulse(REST, 4, 0, 2*N, 0, 5, DATA_RANDOM);
    add_pulse(GAP, 4, 1, 2*N, 1, 5, DATA_RANDOM);
    add_pulse(REST, 0, 0, N - 1, 1, 5, DATA_RANDOM);

    // saturation of sums, detector limit and negative cells
    add_other(SCALE, REST, scales(16'hFFFF, 16'h0100, 16'h0080, 16'hFFFF, 16'h0000, 16'h0200));
    add_pulse(REST, 1, 0, 3*N, 0, 0, DATA_FULL);
    add_pulse(GAP, 3, 1, 2*N, 0, 0, DATA_MAXIMUM);
    add_pulse(GAP, 3, 0, N, 0, 2, DATA_SMALL);
    add_pulse(GAP, 0, 1, N, 0, 0, DATA_FULL);
    add_pulse(GAP, 0, 0, N, 0, 8, DATA_RANDOM);
    add_pulse(GAP, 1, 1, N, 1, 4, DATA_RANDOM);

    // flags close together: the second is an overrun
    add_pulse(REST, 2, 0, N, 1, 4, DATA_RANDOM);
    add_pulse(GAP, 2, 0, N, 1, 4, DATA_RANDOM);
    add_pulse(4*N, 5, 1, N, 0, 4, DATA_RANDOM);
    add_pulse(8*N, 5, 0, N, 1, 4, DATA_RANDOM);

    // noise scale written right after the flag and during the readout
    add_pulse(REST, 1, 1, N, 0, 4, DATA_RANDOM);
    add_pulse(GAP, 1, 0, N, 1, 4, DATA_RANDOM);
    add_other(SCALE, FLAG_DELAY - 1, scales(16'h0300, 16'h0001, 16'h0100, 16'h0100, 16'h0100, 16'h0100));
    add_other(SCALE, 0, scales(16'h0040, 16'h0040, 16'h0040, 16'h0040, 16'h0040, 16'h0040));
    add_other(SCALE, 3*N, scales(16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000));

    // core reset during a readout, then a fresh integration in pair 0
    add_pulse(REST, 3, 0, 2*N, 0, 4, DATA_RANDOM);
    add_pulse(GAP, 3, 0, 2*N, 1, 4, DATA_RANDOM);
    add_other(RESET, 2*N);
    add_other(SCALE, 2, scales(16'h0100, 16'h0180, 16'h0100, 16'h0100, 16'h0100, 16'h0100));
    add_pulse(GAP, 1, 1, N, 0, 4, DATA_RANDOM);
    add_pulse(GAP, 1, 0, N, 1, 4, DATA_RANDOM);

    // core reset while spectra are in flight
    add_pulse(REST, 4, 0, 3*N, 1, 4, DATA_RANDOM);
    add_other(RESET, 0);
    add_pulse(GAP, 4, 0, N, 1, 4, DATA_RANDOM);
    add_other(IDLE_TIME, REST);
  endtask

  task automatic random_program();
    for (int run = 0; run < RANDOM_RUNS; run++) begin
      int pulses = $urandom_range(1, 5);
      if ($urandom_range(0, 3) == 0) begin
        add_other(SCALE, 0, {$urandom, $urandom, $urandom});
      end
      for (int pulse = 0; pulse < pulses; pulse++) begin
        int beam    = ($urandom_range(0, 19) == 0) ? 7 : $urandom_range(0, 5);
        int rxonly  = ($urandom_range(0, 2) == 0);
        int frames  = $urandom_range(0, 3);
        int extra   = ($urandom_range(0, 2) == 0) ? $urandom_range(1, N - 1) : 0;
        int length  = frames * N + extra;
        int data    = $urandom_range(0, 9) == 0 ? DATA_FULL : DATA_RANDOM;
        int gap     = ($urandom_range(0, 3) == 0) ? GAP : GAP + $urandom_range(0, 4*N);
        if (length == 0) length = 1;
        add_pulse(gap, beam, rxonly, length, pulse == pulses - 1, $urandom_range(0, 15), data,
                  $urandom_range(0, 15) == 0);
      end
    end
    add_other(IDLE_TIME, REST);
  endtask

  initial begin
    void'($urandom(SEED));
    clear_front_end();
    directed_program();
    random_program();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait (program_done);
    repeat (20) @(negedge clk);
    if (readouts.size() != 0 || word_index != 0) begin
      fail("readout left unfinished");
    end
    $display("FIGURE channels %0d", N);
    $display("FIGURE readouts %0d (cut-through %0d, waiting %0d), overruns %0d, most in flight %0d",
             readouts_done, cut_readouts, wait_readouts, overruns, most_in_flight);
    $display("FIGURE cells_checked %0d (saturated %0d, negative %0d, negative limit %0d, untouched beams %0d)",
             cells_checked, saturated_cells, negative_cells, limited_cells, untouched_beams);
    $display("FIGURE intend_latency_clocks %0d (cut-through %0d, waiting %0d)", worst_latency,
             worst_cut_latency, worst_wait_latency);
    if (errors != 0) begin
      $fatal(1, "FAIL dfb_back_tb: %0d errors", errors);
    end
    $display("PASS dfb_back_tb");
    $finish;
  end

endmodule
