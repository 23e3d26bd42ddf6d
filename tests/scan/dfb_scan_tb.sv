// ============================================================================
// dfb_scan_tb.sv : scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module dfb_scan_tb;

  // Design name, chain lengths, flop outputs in shift order and inversions,
  // written from the netlist under test by tests/scan/scan_chains.py.
  `include "scan_chains.svh"

  localparam real PERIOD_NS = 50.0;
  localparam int  CYCLES    = 2 * LONGEST + 16;
  localparam int  LOADED_AT = LONGEST + 8;
  localparam int  LOADS     = 16;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic        tester_clk = 1'b0;
  logic        core_rst_n, apb_presetn;
  logic        scan_en, test_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  wire         cel_valid, apb_pready, apb_pslverr;
  wire  [31:0] cel_data, apb_prdata;
  wire  [2:0]  cel_beam;
  wire  [5:0]  cel_bin;

  `SCAN_DESIGN dut (
    .core_clk    (tester_clk),
    .core_rst_n  (core_rst_n),
    .smp_valid   (1'b0),
    .smp_i       (12'd0),
    .smp_q       (12'd0),
    .smp_beam    (3'd0),
    .smp_orbit   (5'd0),
    .smp_rxonly  (1'b0),
    .smp_intend  (1'b0),
    .cel_valid   (cel_valid),
    .cel_data    (cel_data),
    .cel_beam    (cel_beam),
    .cel_bin     (cel_bin),
    .apb_pclk    (tester_clk),
    .apb_presetn (apb_presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Both clocks come from the tester at 20 MHz in test mode.
  always #(PERIOD_NS / 2) tester_clk = ~tester_clk;

  // ==========================================================================
  // Shift
  // ==========================================================================
  bit stream [CHAINS][CYCLES];
  int errors = 0;

  // Flop p of chain k holds the bit driven p edges before the last one. The
  // contents are checked after several shifts, because a flop out of place
  // holds the right bit by chance half of the time.
  task automatic check_contents(int edge_count);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong = 0;
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        if (chain_q[chain][position] !== stream[chain][edge_count - position]) wrong++;
      end
      if (wrong > 0) begin
        $error("chain %0d: %0d of %0d flops hold the wrong bit after %0d shifts",
               chain, wrong, CHAIN_LENGTH[chain], edge_count + 1);
        errors++;
      end
    end
  endtask

  initial begin
    int mismatches [CHAINS];

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] < 1) $fatal(1, "chain %0d is empty", chain);
      $display("chain %0d: %0d flops", chain, CHAIN_LENGTH[chain]);
      for (int cycle = 0; cycle < CYCLES; cycle++) stream[chain][cycle] = 1'($urandom);
      mismatches[chain] = 0;
    end

    // test mode, resets released, shift enabled from the start
    test_mode   = 1'b1;
    scan_en     = 1'b1;
    core_rst_n  = 1'b1;
    apb_presetn = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream[chain][0];

    // Inputs change and outputs are sampled at the falling edge, half a
    // period away from the capturing edge.
    for (int edge_count = 0; edge_count < CYCLES; edge_count++) begin
      @(negedge tester_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first = edge_count - CHAIN_LENGTH[chain] + 1;
        if (first >= 0 && scan_out[chain] !== (stream[chain][first] ^ OUT_INVERTED[chain])) begin
          if (mismatches[chain] < 4)
            $display("chain %0d: scan_out %b after %0d shifts, expected %b", chain,
                     scan_out[chain], edge_count + 1, stream[chain][first] ^ OUT_INVERTED[chain]);
          mismatches[chain]++;
        end
      end
      if (edge_count >= LOADED_AT && edge_count < LOADED_AT + LOADS) check_contents(edge_count);
      if (edge_count + 1 < CYCLES)
        for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream[chain][edge_count + 1];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] > 0) begin
        $error("chain %0d: %0d of %0d bits at scan_out differ", chain, mismatches[chain],
               CYCLES - CHAIN_LENGTH[chain] + 1);
        errors++;
      end
    end

    if (errors == 0) $display("SCAN PASS: %0d chains, %0d shifts", CHAINS, CYCLES);
    else $display("SCAN FAIL: %0d errors", errors);
    $finish;
  end

endmodule
