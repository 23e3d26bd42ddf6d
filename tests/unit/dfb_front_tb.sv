// ============================================================================
// dfb_front_tb.sv : input, sequencer, mixer and filter testbench
// ============================================================================
`timescale 1ns / 1ps

module dfb_front_tb;
  import dfb_pkg::*;

  // channels of the units under test
  localparam int N     = 64;
  localparam int LOG2N = $clog2(N);

  parameter int SEED       = 1;
  parameter int PULSES     = 150;
  parameter int RESETS     = 1;
  parameter int BUSY_DELAY = 0;

  // clocks after the sample at the west pins
  localparam int FRAME_DONE_DELAY = 2;
  localparam int LOOKUP_DELAY     = 2;
  localparam int END_DELAY        = 3;
  localparam int READ_DELAY       = 5;
  localparam int PFB_DELAY        = 13;

  localparam int BUSY_CLOCKS = BEAMS * N + 6;
  localparam int MAX_PULSE   = 12 * N;

  // ==========================================================================
  // Clock, resets and design
  // ==========================================================================

  logic clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rst_n;
  logic srst_n;
  logic scan_en = 1'b0;

  initial begin
    forever #6.667 clk = ~clk;
  end

  dfb_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n_in   (core_rst_n),
    .test_mode  (1'b0),
    .rst_n_out  (rst_n),
    .srst_n_out (srst_n)
  );

  logic               smp_valid = 1'b0;
  logic signed [11:0] smp_i = '0;
  logic signed [11:0] smp_q = '0;
  logic [2:0]         smp_beam = '0;
  logic [4:0]         smp_orbit = '0;
  logic               smp_rxonly = 1'b0;
  logic               smp_intend = 1'b0;
  logic               ctrl_enable = 1'b0;
  logic               ctrl_coef_set = 1'b0;
  logic [3:0]         ctrl_det_shift = '0;
  logic               rd_busy;
  logic               coef_req = 1'b0;
  logic               coef_write = 1'b0;
  logic [7:0]         coef_addr = '0;
  logic [31:0]        coef_wdata = '0;
  logic               coef_done;
  logic [31:0]        coef_rdata;

  logic               in_valid;
  logic               in_start;
  logic               in_gap_ok;
  logic signed [11:0] in_i;
  logic signed [11:0] in_q;
  logic [2:0]         in_beam;
  logic [4:0]         in_orbit;
  logic               in_rxonly;
  logic               in_intend;

  logic               seq_valid;
  logic               seq_first;
  logic               seq_frame_done;
  logic [LOG2N-1:0]   seq_branch;
  logic [1:0]         seq_page;
  logic [1:0]         seq_depth;
  logic               seq_coef_set;
  logic [TAGW-1:0]    seq_tag;
  logic               seq_flag;
  logic               seq_flag_pair;
  logic               err_gap;
  logic               err_beam;
  logic               err_disabled;
  logic               err_partial;
  logic               err_overrun;

  logic               table_rd_en;
  logic [7:0]         table_rd_addr;
  logic [31:0]        table_rd_rdata;
  logic               table_rw_en = 1'b0;
  logic [7:0]         table_rw_addr = '0;
  logic [31:0]        table_rw_wdata = '0;
  logic [31:0]        table_rw_rdata;
  logic               lookup_next;
  logic [7:0]         lookup_addr;
  logic signed [15:0] mix_re;
  logic signed [15:0] mix_im;

  logic               hist_rw_en [3];
  logic               hist_rw_write [3];
  logic [7:0]         hist_rw_addr [3];
  logic [31:0]        hist_rw_wdata [3];
  logic [31:0]        hist_rw_rdata [3];
  logic               hist_rd_en [3];
  logic [7:0]         hist_rd_addr [3];
  logic [31:0]        hist_rd_rdata [3];
  logic               coef_rw_en;
  logic               coef_rw_write;
  logic [7:0]         coef_rw_addr;
  logic [31:0]        coef_rw_wdata;
  logic [31:0]        coef_rw_rdata;
  logic               coef_rd_en;
  logic [7:0]         coef_rd_addr;
  logic [31:0]        coef_rd_rdata;

  logic               pfb_valid;
  logic               pfb_first;
  logic               pfb_frame_done;
  logic [TAGW-1:0]    pfb_tag;
  logic signed [15:0] pfb_re;
  logic signed [15:0] pfb_im;

  dfb_in #(.N(N)) u_in (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_valid  (smp_valid),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .smp_beam   (smp_beam),
    .smp_orbit  (smp_orbit),
    .smp_rxonly (smp_rxonly),
    .smp_intend (smp_intend),
    .in_valid   (in_valid),
    .in_start   (in_start),
    .in_gap_ok  (in_gap_ok),
    .in_i       (in_i),
    .in_q       (in_q),
    .in_beam    (in_beam),
    .in_orbit   (in_orbit),
    .in_rxonly  (in_rxonly),
    .in_intend  (in_intend)
  );

  dfb_seq #(.N(N)) u_seq (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_start       (in_start),
    .in_gap_ok      (in_gap_ok),
    .in_beam        (in_beam),
    .in_rxonly      (in_rxonly),
    .in_intend      (in_intend),
    .ctrl_enable    (ctrl_enable),
    .ctrl_coef_set  (ctrl_coef_set),
    .ctrl_det_shift (ctrl_det_shift),
    .rd_busy        (rd_busy),
    .seq_valid      (seq_valid),
    .seq_first      (seq_first),
    .seq_frame_done (seq_frame_done),
    .seq_branch     (seq_branch),
    .seq_page       (seq_page),
    .seq_depth      (seq_depth),
    .seq_coef_set   (seq_coef_set),
    .seq_tag        (seq_tag),
    .seq_flag       (seq_flag),
    .seq_flag_pair  (seq_flag_pair),
    .err_gap        (err_gap),
    .err_beam       (err_beam),
    .err_disabled   (err_disabled),
    .err_partial    (err_partial),
    .err_overrun    (err_overrun)
  );

  dfb_mix u_mix (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_start       (in_start),
    .in_beam        (in_beam),
    .in_orbit       (in_orbit),
    .in_i           (in_i),
    .in_q           (in_q),
    .seq_valid      (seq_valid),
    .seq_first      (seq_first),
    .table_rd_en    (table_rd_en),
    .table_rd_addr  (table_rd_addr),
    .table_rd_rdata (table_rd_rdata),
    .lookup_next    (lookup_next),
    .lookup_addr    (lookup_addr),
    .mix_re         (mix_re),
    .mix_im         (mix_im)
  );

  dfb_pfb #(.N(N)) u_pfb (
    .clk            (clk),
    .rst_n          (rst_n),
    .srst_n         (srst_n),
    .scan_en        (scan_en),
    .seq_valid      (seq_valid),
    .seq_first      (seq_first),
    .seq_frame_done (seq_frame_done),
    .seq_branch     (seq_branch),
    .seq_page       (seq_page),
    .seq_depth      (seq_depth),
    .seq_coef_set   (seq_coef_set),
    .seq_tag        (seq_tag),
    .mix_re         (mix_re),
    .mix_im         (mix_im),
    .hist0_rw_en    (hist_rw_en[0]),
    .hist0_rw_write (hist_rw_write[0]),
    .hist0_rw_addr  (hist_rw_addr[0]),
    .hist0_rw_wdata (hist_rw_wdata[0]),
    .hist1_rw_en    (hist_rw_en[1]),
    .hist1_rw_write (hist_rw_write[1]),
    .hist1_rw_addr  (hist_rw_addr[1]),
    .hist1_rw_wdata (hist_rw_wdata[1]),
    .hist2_rw_en    (hist_rw_en[2]),
    .hist2_rw_write (hist_rw_write[2]),
    .hist2_rw_addr  (hist_rw_addr[2]),
    .hist2_rw_wdata (hist_rw_wdata[2]),
    .hist0_rd_en    (hist_rd_en[0]),
    .hist0_rd_addr  (hist_rd_addr[0]),
    .hist0_rd_rdata (hist_rd_rdata[0]),
    .hist1_rd_en    (hist_rd_en[1]),
    .hist1_rd_addr  (hist_rd_addr[1]),
    .hist1_rd_rdata (hist_rd_rdata[1]),
    .hist2_rd_en    (hist_rd_en[2]),
    .hist2_rd_addr  (hist_rd_addr[2]),
    .hist2_rd_rdata (hist_rd_rdata[2]),
    .coef_rw_en     (coef_rw_en),
    .coef_rw_write  (coef_rw_write),
    .coef_rw_addr   (coef_rw_addr),
    .coef_rw_wdata  (coef_rw_wdata),
    .coef_rw_rdata  (coef_rw_rdata),
    .coef_rd_en     (coef_rd_en),
    .coef_rd_addr   (coef_rd_addr),
    .coef_rd_rdata  (coef_rd_rdata),
    .coef_req       (coef_req),
    .coef_write     (coef_write),
    .coef_addr      (coef_addr),
    .coef_wdata     (coef_wdata),
    .coef_done      (coef_done),
    .coef_rdata     (coef_rdata),
    .pfb_valid      (pfb_valid),
    .pfb_first      (pfb_first),
    .pfb_frame_done (pfb_frame_done),
    .pfb_tag        (pfb_tag),
    .pfb_re         (pfb_re),
    .pfb_im         (pfb_im)
  );

  // memories
  dfb_sram_256x32 u_table (
    .clk      (clk),
    .rw_en    (table_rw_en),
    .rw_write (1'b1),
    .rw_addr  (table_rw_addr),
    .rw_wdata (table_rw_wdata),
    .rw_rdata (table_rw_rdata),
    .rd_en    (table_rd_en),
    .rd_addr  (table_rd_addr),
    .rd_rdata (table_rd_rdata)
  );

  for (genvar k = 0; k < 3; k++) begin : g_hist
    dfb_sram_256x32 u_hist (
      .clk      (clk),
      .rw_en    (hist_rw_en[k]),
      .rw_write (hist_rw_write[k]),
      .rw_addr  (hist_rw_addr[k]),
      .rw_wdata (hist_rw_wdata[k]),
      .rw_rdata (hist_rw_rdata[k]),
      .rd_en    (hist_rd_en[k]),
      .rd_addr  (hist_rd_addr[k]),
      .rd_rdata (hist_rd_rdata[k])
    );
  end

  dfb_sram_256x32 u_coef (
    .clk      (clk),
    .rw_en    (coef_rw_en),
    .rw_write (coef_rw_write),
    .rw_addr  (coef_rw_addr),
    .rw_wdata (coef_rw_wdata),
    .rw_rdata (coef_rw_rdata),
    .rd_en    (coef_rd_en),
    .rd_addr  (coef_rd_addr),
    .rd_rdata (coef_rd_rdata)
  );

  // The readout raises rd_busy BUSY_DELAY + 1 clocks after seq_flag and
  // holds it for one readout.
  int         busy_count = 0;
  logic [3:0] flag_history = '0;

  assign rd_busy = busy_count != 0;

  always_ff @(posedge clk) begin
    flag_history <= {flag_history[2:0], seq_flag};
    if (!rst_n) begin
      busy_count <= 0;
    end else if (BUSY_DELAY == 0 ? seq_flag : flag_history[BUSY_DELAY-1]) begin
      busy_count <= BUSY_CLOCKS;
    end else if (busy_count != 0) begin
      busy_count <= busy_count - 1;
    end
  end

  // ==========================================================================
  // Reference arithmetic
  // ==========================================================================

  int quarter [65];
  int table_word [256];
  int coef_word [256];

  initial begin
    for (int i = 0; i <= 64; i++) begin
      quarter[i] = $rtoi(32767.0 * $sin(2.0 * 3.14159265358979 * i / 256.0) + 0.5);
    end
  end

  function automatic int floor_shift(longint value, int shift);
    return int'(value >>> shift);
  endfunction

  function automatic int saturate(int value);
    return value > 32767 ? 32767 : (value < -32768 ? -32768 : value);
  endfunction

  function automatic int half(int word, int upper);
    return upper != 0 ? int'(signed'(word[31:16])) : int'(signed'(word[15:0]));
  endfunction

  function automatic void mix_sample(input int xi, input int xq, input int phase,
                                     output int yi, output int yq);
    int angle;
    int index;
    int cosine;
    int sine;
    angle = (phase >> 16) & 255;
    index = angle & 63;
    case (angle >> 6)
      0: begin cosine =  quarter[64 - index]; sine =  quarter[index];      end
      1: begin cosine = -quarter[index];      sine =  quarter[64 - index]; end
      2: begin cosine = -quarter[64 - index]; sine = -quarter[index];      end
      default: begin cosine = quarter[index]; sine = -quarter[64 - index]; end
    endcase
    yi = floor_shift(longint'(xi) * cosine + longint'(xq) * sine + 2048, 12);
    yq = floor_shift(longint'(xq) * cosine - longint'(xi) * sine + 2048, 12);
  endfunction

  // ==========================================================================
  // Expected outputs
  // ==========================================================================

  typedef struct {
    int cycle;
    int first;
    int frame_done;
    int tag;
    int re;
    int im;
  } pfb_event_t;

  typedef struct {
    int cycle;
    int value;
    bit any;
  } event_t;

  pfb_event_t expect_pfb [$];
  event_t     expect_frame [$];
  event_t     expect_flag [$];
  event_t     expect_lookup [$];
  event_t     expect_done [$];
  event_t     expect_gap [$];
  event_t     expect_beam [$];
  event_t     expect_disabled [$];
  event_t     expect_partial [$];
  event_t     expect_overrun [$];

  int cycle = 0;
  int failures = 0;
  int checks = 0;
  int resets = 0;
  int accesses = 0;
  int cancels = 0;
  int saturated = 0;
  int overruns = 0;

  task automatic fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic clear_expected();
    expect_pfb.delete();
    expect_frame.delete();
    expect_flag.delete();
    expect_lookup.delete();
    expect_done.delete();
    expect_gap.delete();
    expect_beam.delete();
    expect_disabled.delete();
    expect_partial.delete();
    expect_overrun.delete();
  endtask

  // one-cycle event against its queue
  task automatic check_event(ref event_t queue [$], input logic seen, input int value, input string name);
    while (queue.size() != 0 && queue[0].cycle < cycle) begin
      fail($sformatf("%s expected at %0d never came", name, queue[0].cycle));
      void'(queue.pop_front());
    end
    if (queue.size() != 0 && queue[0].cycle == cycle) begin
      checks++;
      if (!seen) begin
        fail($sformatf("%s missing", name));
      end else if (!queue[0].any && value != queue[0].value) begin
        fail($sformatf("%s carries %0h, expected %0h", name, value, queue[0].value));
      end
      void'(queue.pop_front());
    end else if (seen) begin
      fail($sformatf("%s unexpected", name));
    end
  endtask

  task automatic check_outputs();
    if ($isunknown({pfb_valid, pfb_first, pfb_frame_done, pfb_re, pfb_im, seq_frame_done, seq_flag,
                    lookup_next, coef_done, err_gap, err_beam, err_disabled, err_partial, err_overrun})
        || (pfb_frame_done === 1'b1 && $isunknown(pfb_tag))
        || (seq_flag === 1'b1 && $isunknown(seq_flag_pair))
        || (lookup_next === 1'b1 && $isunknown(lookup_addr))) begin
      fail("unknown output");
    end
    if (expect_pfb.size() != 0 && expect_pfb[0].cycle == cycle) begin
      checks++;
      if (pfb_valid !== 1'b1 || pfb_first !== expect_pfb[0].first[0] || pfb_frame_done !== expect_pfb[0].frame_done[0]
          || int'(pfb_re) != expect_pfb[0].re || int'(pfb_im) != expect_pfb[0].im
          || (pfb_frame_done && int'(pfb_tag) != expect_pfb[0].tag)) begin
        fail($sformatf("pfb %b %b %b %0h %0d %0d, expected %0d %0d %0h %0d %0d", pfb_valid, pfb_first,
                       pfb_frame_done, pfb_tag, pfb_re, pfb_im, expect_pfb[0].first,
                       expect_pfb[0].frame_done, expect_pfb[0].tag, expect_pfb[0].re, expect_pfb[0].im));
      end
      void'(expect_pfb.pop_front());
    end else if (pfb_valid || pfb_first || pfb_frame_done || pfb_re != 0 || pfb_im != 0) begin
      fail("pfb output while idle");
    end
    check_event(expect_frame, seq_frame_done, 0, "seq_frame_done");
    check_event(expect_flag, seq_flag, int'(seq_flag_pair), "seq_flag");
    check_event(expect_lookup, lookup_next, int'(lookup_addr), "lookup");
    check_event(expect_done, coef_done, int'(coef_rdata), "coef_done");
    check_event(expect_gap, err_gap, 0, "err_gap");
    check_event(expect_beam, err_beam, 0, "err_beam");
    check_event(expect_disabled, err_disabled, 0, "err_disabled");
    check_event(expect_partial, err_partial, 0, "err_partial");
    check_event(expect_overrun, err_overrun, 0, "err_overrun");
  endtask

  // ==========================================================================
  // Reference sequencing
  // ==========================================================================

  int  model_gap = 0;
  bit  in_pulse = 1'b0;
  bit  pulse_accepted;
  bit  pulse_flagged;
  int  pulse_length;
  int  pulse_frequency;
  int  filter_start;
  int  filter_tag;
  int  filter_set;
  bit  active_pair = 1'b0;
  int  flag_cycles [$];
  bit  accepted_at [int];
  int  mixed_re [MAX_PULSE];
  int  mixed_im [MAX_PULSE];
  int  pending_read [$];

  task automatic model_reset();
    model_gap = 0;
    in_pulse = 1'b0;
    active_pair = 1'b0;
    flag_cycles.delete();
    accepted_at.delete();
    pending_read.delete();
    clear_expected();
  endtask

  function automatic bit readout_busy(int at);
    foreach (flag_cycles[k]) begin
      if (at >= flag_cycles[k] && at <= flag_cycles[k] + BUSY_DELAY + BUSY_CLOCKS) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // pulse end, seen by the sequencer in the following cycle
  task automatic model_finish();
    int honour;
    honour = cycle + 1;
    if (pulse_accepted && pulse_length % N != 0) begin
      expect_partial.push_back('{cycle + END_DELAY - 1, 0, 1'b0});
    end
    if (pulse_flagged) begin
      if (readout_busy(honour)) begin
        expect_overrun.push_back('{cycle + END_DELAY - 1, 0, 1'b0});
        overruns++;
      end else begin
        expect_flag.push_back('{cycle + END_DELAY - 1, int'(active_pair), 1'b0});
        flag_cycles.push_back(honour + 1);
        active_pair = ~active_pair;
      end
    end
    in_pulse = 1'b0;
  endtask

  task automatic model_sample();
    int yi;
    int yq;
    int j;
    if (!in_pulse) begin
      bit gap_ok;
      in_pulse = 1'b1;
      pulse_length = 0;
      pulse_flagged = 1'b0;
      gap_ok = model_gap == 2 * N;
      pulse_accepted = gap_ok && smp_beam < 6 && ctrl_enable;
      if (!gap_ok) expect_gap.push_back('{cycle + 2, 0, 1'b0});
      if (smp_beam >= 6) expect_beam.push_back('{cycle + 2, 0, 1'b0});
      if (!ctrl_enable) expect_disabled.push_back('{cycle + 2, 0, 1'b0});
      expect_lookup.push_back('{cycle + LOOKUP_DELAY, int'({smp_beam, smp_orbit}), 1'b0});
      // Settings of an accepted pulse stay with its filter outputs, since a
      // dropped pulse can start before they have all been computed.
      if (pulse_accepted) begin
        filter_start = cycle;
        filter_tag = int'({smp_beam, smp_rxonly, active_pair, ctrl_det_shift});
        filter_set = int'(ctrl_coef_set);
      end
      pulse_frequency = table_word[{smp_beam, smp_orbit}] & 32'h00FF_FFFF;
    end
    j = pulse_length;
    pulse_length++;
    if (smp_intend) pulse_flagged = 1'b1;
    if (pulse_accepted) begin
      mix_sample(int'(smp_i), int'(smp_q), (j * pulse_frequency) & 32'h00FF_FFFF, yi, yq);
      mixed_re[j] = yi;
      mixed_im[j] = yq;
      accepted_at[cycle] = 1'b1;
      if (j % N == N - 1) expect_frame.push_back('{cycle + FRAME_DONE_DELAY, 0, 1'b0});
      pending_read.push_back(j);
    end
  endtask

  // filter output once the sample's coefficients are read
  task automatic model_filter();
    while (pending_read.size() != 0 && filter_start + pending_read[0] + READ_DELAY == cycle) begin
      int j;
      int frame;
      int branch;
      longint sum_re;
      longint sum_im;
      j = pending_read.pop_front();
      frame = j / N;
      branch = j % N;
      sum_re = 0;
      sum_im = 0;
      for (int k = 0; k <= 3 && k <= frame; k++) begin
        int c;
        c = half(coef_word[filter_set * 2 * N + (k / 2) * N + branch], k % 2);
        sum_re += longint'(c) * mixed_re[(frame - k) * N + branch];
        sum_im += longint'(c) * mixed_im[(frame - k) * N + branch];
      end
      expect_pfb.push_back('{filter_start + j + PFB_DELAY, int'(j == 0), int'(branch == N - 1), filter_tag,
                             saturate(floor_shift(sum_re + 16384, 15)),
                             saturate(floor_shift(sum_im + 16384, 15))});
      if (floor_shift(sum_re + 16384, 15) != expect_pfb[$].re) saturated++;
    end
  endtask

  task automatic model_cycle(bit in_reset);
    if (in_reset) begin
      model_reset();
      return;
    end
    if (smp_valid) begin
      model_sample();
    end else if (in_pulse) begin
      model_finish();
    end
    model_gap = smp_valid ? 0 : (model_gap == 2 * N ? model_gap : model_gap + 1);
  endtask

  // ==========================================================================
  // COEF access, as the register block makes it
  // ==========================================================================

  int  access_state = 0;
  int  access_cancel = 0;
  bit  access_served = 1'b0;
  int  access_requested;
  int  access_latency_max = 0;

  task automatic access_start(bit write, int address, int data, int cancel_after);
    coef_req = 1'b1;
    coef_write = write;
    coef_addr = address[7:0];
    coef_wdata = data;
    access_cancel = cancel_after == 0 ? -1 : cycle + cancel_after;
    access_served = 1'b0;
    access_requested = cycle;
    access_state = 1;
    accesses++;
    cancels += cancel_after != 0;
  endtask

  // The port goes to the access in the first cycle without a filter read,
  // and the word or the write lands two cycles after it is presented.
  task automatic access_issue();
    if (access_state == 1 && coef_req && srst_n && !access_served && !accepted_at.exists(cycle - READ_DELAY + 1)) begin
      access_served = 1'b1;
      if (coef_write) begin
        expect_done.push_back('{cycle + 3, 0, 1'b1});
        coef_word[coef_addr] = coef_wdata;
      end else begin
        expect_done.push_back('{cycle + 3, coef_word[coef_addr], 1'b0});
      end
      if (cycle + 3 - access_requested > access_latency_max) begin
        access_latency_max = cycle + 3 - access_requested;
      end
    end
  endtask

  // request and cancel, one access at a time
  task automatic access_cycle();
    case (access_state)
      1: begin
        if (coef_done) begin
          coef_req = 1'b0;
          access_state = 2;
        end else if (cycle == access_cancel) begin
          coef_req = 1'b0;
          access_state = access_served ? 3 : 2;
        end
      end
      3: begin
        if (coef_done || cycle > access_cancel + 8) access_state = 2;
      end
      default: begin
        access_state = 0;
      end
    endcase
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int gap_left = 0;
  int pulse_left = 0;
  int pulse_index = 0;
  int flag_at;
  int reset_left = 0;
  bit reset_ended = 1'b0;
  int pulses_planned = 0;
  bit program_done = 1'b0;
  int style;
  bit extra_flag;
  logic [2:0] beam;
  logic [4:0] orbit;
  logic       rxonly;

  function automatic int pick_gap();
    int r;
    r = $urandom_range(99);
    if (r < 8) return $urandom_range(1, 2 * N - 1);
    if (r < 14) return 2 * N - 1;
    if (r < 45) return 2 * N;
    return $urandom_range(2 * N, 6 * N);
  endfunction

  function automatic int pick_length();
    int r;
    r = $urandom_range(99);
    if (r < 35) return N * $urandom_range(1, 7);
    if (r < 50) return $urandom_range(1, 3 * N);
    if (r < 60) return N * $urandom_range(1, 6) + $urandom_range(1, N - 1);
    return N * $urandom_range(4, 10);
  endfunction

  task automatic drive_idle();
    smp_valid = 1'b0;
    smp_i = 12'($urandom);
    smp_q = 12'($urandom);
    smp_beam = 3'($urandom);
    smp_orbit = 5'($urandom);
    smp_rxonly = 1'($urandom);
    smp_intend = 1'b0;
  endtask

  task automatic drive_sample(int index);
    smp_valid = 1'b1;
    if (style == 0) begin
      smp_i = $urandom_range(1) != 0 ? 12'sd2047 : -12'sd2048;
      smp_q = $urandom_range(1) != 0 ? 12'sd2047 : -12'sd2048;
    end else begin
      smp_i = 12'($urandom);
      smp_q = 12'($urandom);
    end
    smp_beam = index == 0 || $urandom_range(1) != 0 ? beam : 3'($urandom);
    smp_orbit = index == 0 || $urandom_range(1) != 0 ? orbit : 5'($urandom);
    smp_rxonly = index == 0 || $urandom_range(1) != 0 ? rxonly : 1'($urandom);
    smp_intend = index == flag_at;
  endtask

  // next pulse of the random program, settings changed inside the gap
  task automatic plan_pulse();
    gap_left = pick_gap();
    pulse_left = pick_length();
    flag_at = $urandom_range(99) < 30 ? ($urandom_range(99) < 70 ? pulse_left - 1 : $urandom_range(pulse_left - 1)) : -1;
    extra_flag = flag_at >= 0 && $urandom_range(99) < 30;
    beam = $urandom_range(99) < 90 ? 3'($urandom_range(5)) : 3'($urandom_range(6, 7));
    orbit = 5'($urandom);
    rxonly = 1'($urandom);
    style = $urandom_range(99) < 15 ? 0 : 1;
    pulse_index = 0;
  endtask

  task automatic stimulus_cycle();
    // samples during a reset are ignored, and the rest of the pulse is
    // dropped for its short gap
    if (reset_left > 0) begin
      reset_left--;
      core_rst_n = reset_left == 0;
      reset_ended = reset_left == 0;
      if (pulse_left > 0 && $urandom_range(1) != 0) begin
        drive_sample(pulse_index);
        pulse_index++;
        pulse_left--;
      end else begin
        drive_idle();
      end
      return;
    end
    if (gap_left > 0) begin
      if (gap_left == N) begin
        if ($urandom_range(99) < 30) ctrl_coef_set = ~ctrl_coef_set;
        if ($urandom_range(99) < 30) ctrl_det_shift = 4'($urandom);
        ctrl_enable = $urandom_range(99) >= 7;
      end
      gap_left--;
      drive_idle();
      return;
    end
    if (pulse_left > 0) begin
      drive_sample(pulse_index);
      pulse_index++;
      pulse_left--;
      if (RESETS != 0 && $urandom_range(9999) < 5 && access_state == 0) begin
        reset_left = $urandom_range(99) < 50 ? 18 : 25;
        resets++;
        core_rst_n = 1'b0;
      end
      return;
    end
    // a second flag close behind, on a pulse dropped for its gap
    if (extra_flag) begin
      extra_flag = 1'b0;
      gap_left = $urandom_range(1, 3);
      pulse_left = $urandom_range(1, 3);
      flag_at = pulse_left - 1;
      pulse_index = 0;
      drive_idle();
      gap_left--;
      return;
    end
    if (pulses_planned == PULSES) begin
      program_done = 1'b1;
      drive_idle();
      return;
    end
    pulses_planned++;
    plan_pulse();
    drive_idle();
    gap_left--;
  endtask

  // ==========================================================================
  // Directed checks
  // ==========================================================================

  // The write side of COEF port 0 may change only at a rising clock edge,
  // so an asynchronous core reset never cuts a write short at the macro.
  time last_rise = 0;

  always @(posedge clk) begin
    last_rise = $time;
  end

  always @(coef_rw_en or coef_rw_write) begin
    if ($time != 0 && $time != last_rise) begin
      fail("COEF port 0 control changed between clock edges");
    end
  end

  // An unused state code must return to IDLE at the next clock.
  task automatic check_unused_state();
    @(negedge clk);
    force u_seq.state = type(u_seq.state)'(2'b11);
    @(negedge clk);
    release u_seq.state;
    @(negedge clk);
    checks++;
    if (u_seq.state != 2'b00) begin
      fail("unused sequencer state did not return to IDLE");
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int coefficient;
    int drain_until;
    void'($urandom(SEED));

    // table words, one in ten with a zero frequency
    for (int a = 0; a < 256; a++) begin
      table_word[a] = $urandom_range(9) == 0 ? ($urandom & 32'hFF00_0000) : $urandom;
    end

    // reset and table load through port 0
    repeat (4) @(negedge clk);
    core_rst_n = 1'b1;
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      table_rw_en = 1'b1;
      table_rw_addr = a[7:0];
      table_rw_wdata = table_word[a];
    end
    @(negedge clk);
    table_rw_en = 1'b0;

    // coefficient load through the COEF access, set 1 near full scale
    for (int a = 0; a < 256; a++) begin
      coefficient = $urandom;
      if (a >= 2 * N && a < 4 * N && $urandom_range(9) < 7) begin
        coefficient = {$urandom_range(1) != 0 ? 16'h7FFF : 16'h8000, $urandom_range(2) != 0 ? 16'h7FFF : 16'h8000};
      end
      @(negedge clk);
      access_start(1'b1, a, coefficient, 0);
      while (access_state != 0) begin
        check_outputs();
        access_cycle();
        access_issue();
        cycle++;
        @(negedge clk);
        if (cycle > access_requested + 16) begin
          $fatal(1, "COEF access %0d never completed", a);
        end
      end
    end
    check_unused_state();

    // random traffic
    ctrl_enable = 1'b1;
    gap_left = 2 * N + 5;
    // The reference filter runs before the access model, so a read
    // presented in the cycle that a COEF write is issued sees the old word.
    while (!program_done || access_state != 0 || cycle < drain_until) begin
      @(negedge clk);
      check_outputs();
      model_filter();
      access_cycle();
      if (access_state == 0 && reset_left == 0 && !program_done
          && (reset_ended || $urandom_range(99) < 2)) begin
        access_start(1'($urandom_range(1)), $urandom_range(255), $urandom,
                     $urandom_range(99) < 15 ? $urandom_range(1, 3 * N) : 0);
      end
      access_issue();
      reset_ended = 1'b0;
      stimulus_cycle();
      model_cycle(!rst_n || !core_rst_n);
      cycle++;
      if (!program_done) begin
        drain_until = cycle + 4 * PFB_DELAY;
      end
      if (cycle > PULSES * 20 * N + 100_000) begin
        $fatal(1, "run did not end");
      end
    end

    $display("FIGURE channels %0d", N);
    $display("FIGURE front_latency_clocks %0d", PFB_DELAY);
    $display("FIGURE coef_access_clocks_max %0d", access_latency_max);
    $display("pulses %0d, resets %0d, accesses %0d (%0d cancelled), overruns %0d, saturated %0d",
             pulses_planned, resets, accesses, cancels, overruns, saturated);
    $display("checks %0d, failures %0d", checks, failures);
    if (failures != 0 || checks == 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
