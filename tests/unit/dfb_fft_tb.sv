// ============================================================================
// dfb_fft_tb.sv : FFT unit testbench against reference spectra
// ============================================================================
`timescale 1ns / 1ps

module dfb_fft_tb;
  import dfb_pkg::*;

  // channels of the units under test
  localparam int N     = 64;
  localparam int LOG2N = $clog2(N);

  // first bin one register per stage after the last sample
  localparam int LATENCY       = LOG2N;
  localparam int LATENCY_LIMIT = 24;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic                   clk;
  logic                   rst_n;
  logic                   scan_en;
  logic                   in_valid;
  logic                   in_first;
  logic                   in_frame_done;
  logic [TAGW-1:0]        in_tag;
  logic signed [15:0]     in_re;
  logic signed [15:0]     in_im;
  logic                   out_valid;
  logic                   out_first;
  logic                   out_last;
  logic [LOG2N-1:0]       out_bin;
  logic [TAGW-1:0]        out_tag;
  logic signed [17:0]     out_re;
  logic signed [17:0]     out_im;

  dfb_fft #(.N(N)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_first      (in_first),
    .in_frame_done (in_frame_done),
    .in_tag        (in_tag),
    .in_re         (in_re),
    .in_im         (in_im),
    .out_valid     (out_valid),
    .out_first     (out_first),
    .out_last      (out_last),
    .out_bin       (out_bin),
    .out_tag       (out_tag),
    .out_re        (out_re),
    .out_im        (out_im)
  );

  // 75 MHz
  initial begin
    clk = 1'b0;
    forever #6.667 clk = ~clk;
  end

  // ==========================================================================
  // Reference files
  // ==========================================================================
  string      stimulus_file;
  string      expect_file;
  logic [63:0] expected [$];

  initial begin
    int   handle;
    logic [63:0] word;

    if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
      stimulus_file = "tests/cases/fft_stimulus.hex";
    end
    if (!$value$plusargs("expect=%s", expect_file)) begin
      expect_file = "tests/cases/fft_expect.hex";
    end

    handle = $fopen(expect_file, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", expect_file);
    end
    while ($fscanf(handle, "%h", word) == 1) begin
      expected.push_back(word);
    end
    $fclose(handle);
    if (expected.size() == 0 || expected.size() % N != 0) begin
      $fatal(1, "%s holds %0d bins, not whole spectra of %0d", expect_file, expected.size(), N);
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  logic stimulus_done;

  initial begin
    int          handle;
    logic [45:0] word;

    stimulus_done = 1'b0;
    scan_en       = 1'b0;
    rst_n         = 1'b1;
    in_valid      = 1'b0;
    in_first      = 1'b0;
    in_frame_done = 1'b0;
    in_tag        = '0;
    in_re         = '0;
    in_im         = '0;

    // reset edge at once, so no flop waits for a clock
    #1;
    rst_n = 1'b0;
    handle = $fopen(stimulus_file, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", stimulus_file);
    end

    // inputs change on the falling edge
    while ($fscanf(handle, "%h", word) == 1) begin
      @(negedge clk);
      scan_en       = word[45];
      rst_n         = !word[44];
      in_valid      = word[43];
      in_first      = word[42];
      in_frame_done = word[41];
      in_tag        = word[40:32];
      in_re         = word[31:16];
      in_im         = word[15:0];
    end
    $fclose(handle);

    @(negedge clk);
    in_valid = 1'b0;
    repeat (4 * N) @(negedge clk);
    stimulus_done = 1'b1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  int cycle;
  int done_count;
  int next_entry;
  int bin_count;
  int frames;
  int mismatches;
  int idle_cycles;
  int done_cycles [$];
  int latency;

  function automatic logic [LOG2N-1:0] reverse(input logic [LOG2N-1:0] value);
    for (int b = 0; b < LOG2N; b++) begin
      reverse[b] = value[LOG2N-1-b];
    end
  endfunction

  task automatic fail(input string message);
    mismatches++;
    if (mismatches <= 20) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  initial begin
    cycle       = 0;
    done_count  = 0;
    next_entry  = 0;
    bin_count   = 0;
    frames      = 0;
    mismatches  = 0;
    idle_cycles = 0;
    latency     = -1;
  end

  always @(posedge clk) begin
    logic [63:0] entry;

    cycle++;

    // a reset drops every spectrum not yet out
    if (!rst_n) begin
      if (out_valid) begin
        fail("out_valid during reset");
      end
      next_entry = done_count * N;
      bin_count  = 0;
      done_cycles.delete();
    end else begin

      // no unknown control, nor data while valid
      if ($isunknown({out_valid, out_first, out_last, out_bin, out_tag})) begin
        fail("unknown control output");
      end
      if (out_valid && $isunknown({out_re, out_im})) begin
        fail("unknown bin while valid");
      end

      // frame ends at the input
      if (in_valid && in_frame_done) begin
        done_count++;
        done_cycles.push_back(cycle);
      end

      // output bins
      if (out_valid) begin
        if (next_entry >= expected.size()) begin
          fail("bin beyond the expected spectra");
        end else begin
          entry = expected[next_entry];
          if (bin_count == 0) begin
            if (done_cycles.size() == 0) begin
              fail("spectrum without a complete frame");
            end else begin
              latency = cycle - done_cycles.pop_front();
              if (latency != LATENCY || latency > LATENCY_LIMIT) begin
                fail($sformatf("latency %0d, expected %0d", latency, LATENCY));
              end
            end
          end
          if (out_first != (bin_count == 0)) begin
            fail($sformatf("out_first %0d at index %0d", out_first, bin_count));
          end
          if (out_last != (bin_count == N - 1)) begin
            fail($sformatf("out_last %0d at index %0d", out_last, bin_count));
          end
          if (out_bin != entry[40 +: LOG2N] || out_bin != reverse(LOG2N'(bin_count))) begin
            fail($sformatf("out_bin %0d at index %0d", out_bin, bin_count));
          end
          if (out_tag != entry[48 +: TAGW]) begin
            fail($sformatf("out_tag %h, expected %h", out_tag, entry[48 +: TAGW]));
          end
          if (out_re != entry[35:18] || out_im != entry[17:0]) begin
            fail($sformatf("frame %0d channel %0d: %0d %0d, expected %0d %0d", frames, out_bin,
                           out_re, out_im, $signed(entry[35:18]), $signed(entry[17:0])));
          end
          next_entry++;
        end
        bin_count++;
        if (bin_count == N) begin
          bin_count = 0;
          frames++;
        end
      end else if (bin_count != 0) begin
        fail($sformatf("spectrum broken off at index %0d", bin_count));
        bin_count = 0;
      end

      // clock gate closes once the last frame has drained
      idle_cycles = in_valid ? 0 : idle_cycles + 1;
      if (idle_cycles > N + LATENCY + 1 && dut.gate_enable) begin
        fail("clock gate open while idle");
      end
    end
  end

  // scan enable opens the clock gate
  int scan_cycles;
  int scan_edges;

  initial begin
    scan_cycles = 0;
    scan_edges  = 0;
  end

  always @(posedge clk) begin
    if (scan_en) begin
      scan_cycles++;
    end
  end

  always @(posedge dut.gclk) begin
    if (scan_en) begin
      scan_edges++;
    end
  end

  // ==========================================================================
  // Summary
  // ==========================================================================
  initial begin
    wait (stimulus_done);
    if (next_entry != expected.size()) begin
      fail($sformatf("%0d of %0d expected bins seen", next_entry, expected.size()));
    end
    if (done_cycles.size() != 0) begin
      fail($sformatf("%0d complete frames without a spectrum", done_cycles.size()));
    end
    if (scan_cycles == 0 || scan_edges != scan_cycles) begin
      fail($sformatf("gated clock ran %0d of %0d scan cycles", scan_edges, scan_cycles));
    end
    $display("FIGURE channels %0d", N);
    $display("FIGURE fft_latency_clocks %0d", latency);
    $display("spectra %0d, bins %0d, mismatches %0d", frames, frames * N, mismatches);
    if (mismatches != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
