// ============================================================================
// dfb_xcheck_tb.sv : unknown control outputs after reset, netlist
// ============================================================================

`timescale 1ns/1ps

module dfb_xcheck_tb;

  localparam real CORE_PERIOD_NS = 13.333;
  localparam real APB_PERIOD_NS  = 40.0;
  localparam int  RESET_APB      = 10;
  localparam int  WATCH_CORE     = 200;
  localparam int  READOUT_WAIT   = 2000;
  localparam int  APB_TIMEOUT    = 64;
  localparam      PARAMS_ADDR    = 12'h030;
  localparam      CTRL_ADDR      = 12'h000;
  localparam      STATUS_ADDR    = 12'h004;
  localparam      COUNT_ADDR     = 12'h008;
  localparam      SCALE_ADDR     = 12'h010;
  localparam      TABLE_ADDR     = 12'h400;
  localparam      COEF_ADDR      = 12'h800;
  localparam int  MACROS         = 9;
  localparam string MACRO_NAME [MACROS] = '{"u_table", "u_hist0", "u_hist1", "u_hist2", "u_coef",
                                             "u_sig0", "u_sig1", "u_noise0", "u_noise1"};

  // Design name and the csb0, csb1 and web0 pins of every SRAM, MACRO_NAME
  // order from bit 0 up, written from the netlist under test by
  // tests/xsim/xcheck_design.py.
  `include "xcheck_design.svh"

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic        core_clk = 1'b0, apb_pclk = 1'b0;
  logic        core_rst_n, apb_presetn;
  logic        apb_psel, apb_penable, apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic        smp_valid, smp_intend;
  logic [11:0] smp_i, smp_q;

  wire         cel_valid, apb_pready, apb_pslverr;
  wire  [31:0] cel_data, apb_prdata;
  wire  [2:0]  cel_beam;
  wire  [5:0]  cel_bin;
  wire  [7:0]  scan_out;

  `XCHECK_DESIGN dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .smp_valid   (smp_valid),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .smp_beam    (3'd0),
    .smp_orbit   (5'd0),
    .smp_rxonly  (1'b0),
    .smp_intend  (smp_intend),
    .cel_valid   (cel_valid),
    .cel_data    (cel_data),
    .cel_beam    (cel_beam),
    .cel_bin     (cel_bin),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // The APB clock starts 7 ns late, so the two clocks never share an edge.
  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  initial begin
    #7;
    forever #(APB_PERIOD_NS / 2) apb_pclk = ~apb_pclk;
  end

  // ==========================================================================
  // Watch
  // ==========================================================================
  bit watching = 1'b0;
  int unknowns = 0;
  int failures = 0;
  int words    = 0;
  int unknown_words = 0;

  task automatic report(string what, logic value);
    if (unknowns < 20) $display("%0.1f ns: %s is %b", $realtime, what, value);
    unknowns++;
  endtask

  // Pins are sampled just before the edge that the SRAMs and the outputs'
  // receivers capture with.
  always @(posedge core_clk) if (watching) begin
    if ($isunknown(cel_valid)) report("cel_valid", cel_valid);
    if (cel_valid === 1'b1) begin
      words++;
      if ($isunknown({cel_data, cel_beam, cel_bin})) begin
        if (unknown_words < 5) $display("%0.1f ns: cel word %h beam %b bin %b", $realtime, cel_data, cel_beam, cel_bin);
        unknown_words++;
      end
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      if ($isunknown(csb0[macro])) report({MACRO_NAME[macro], " csb0"}, csb0[macro]);
      if ($isunknown(csb1[macro])) report({MACRO_NAME[macro], " csb1"}, csb1[macro]);
      if ($isunknown(web0[macro])) report({MACRO_NAME[macro], " web0"}, web0[macro]);
    end
  end

  always @(posedge apb_pclk) if (watching) begin
    if ($isunknown(apb_pready))  report("apb_pready", apb_pready);
    if ($isunknown(apb_pslverr)) report("apb_pslverr", apb_pslverr);
  end

  // ==========================================================================
  // APB
  // ==========================================================================
  task automatic apb_transfer(input logic write, input logic [11:0] addr,
                              input logic [31:0] wdata, output logic [31:0] rdata);
    int cycles = 0;
    @(negedge apb_pclk);
    apb_psel   = 1'b1;
    apb_pwrite = write;
    apb_paddr  = addr;
    apb_pwdata = wdata;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    do begin
      @(posedge apb_pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < APB_TIMEOUT);
    rdata = apb_prdata;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
      $error("APB transfer at %h: pready %b, pslverr %b", addr, apb_pready, apb_pslverr);
      failures++;
    end
    @(negedge apb_pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] rdata;
    apb_transfer(1'b0, addr, '0, rdata);
    if (rdata !== expected) begin
      $error("%s reads %h, expected %h", name, rdata, expected);
      failures++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    logic [31:0] rdata;
    int channels;

    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    smp_valid   = 1'b0;
    smp_intend  = 1'b0;
    smp_i       = '0;
    smp_q       = '0;

    // Both resets are held for ten APB cycles from power-up, the APB reset
    // released first.
    core_rst_n  = 1'b0;
    apb_presetn = 1'b0;
    repeat (RESET_APB) @(posedge apb_pclk);
    #3 apb_presetn = 1'b1;
    repeat (3) @(posedge core_clk);
    #2 core_rst_n = 1'b1;
    watching = 1'b1;

    // registers
    repeat (40) @(posedge core_clk);
    apb_transfer(1'b0, PARAMS_ADDR, '0, rdata);
    $display("PARAMS reads %h", rdata);
    channels = int'(rdata[7:0]);
    if ($isunknown(rdata) || channels == 0) begin
      $error("PARAMS read gave %h", rdata);
      failures++;
    end
    // Every register holds its reset value, so no configuration or count
    // is left unknown either.
    read_expect(CTRL_ADDR, 32'h0000_0000, "CTRL");
    read_expect(STATUS_ADDR, 32'h0000_0000, "STATUS");
    read_expect(COUNT_ADDR, 32'h0000_0000, "INTEGRATIONS");
    for (int beam = 0; beam < 6; beam++)
      read_expect(SCALE_ADDR + 12'(4 * beam), 32'h0000_0100, $sformatf("NOISE_SCALE%0d", beam));

    apb_transfer(1'b1, CTRL_ADDR, 32'h0000_0001, rdata);
    apb_transfer(1'b0, CTRL_ADDR, '0, rdata);
    if (rdata !== 32'h0000_0001) begin
      $error("CTRL reads %h after a write of 1", rdata);
      failures++;
    end

    // The NCO entry of beam 0, orbit 0 and the filter taps of set 0 are
    // written, so that the samples reach the banks with known values.
    apb_transfer(1'b1, TABLE_ADDR, 32'h0001_0000, rdata);
    for (int word = 0; word < 2 * channels; word++)
      apb_transfer(1'b1, COEF_ADDR + 12'(4 * word), {16'($urandom), 16'($urandom)}, rdata);

    // One flagged pulse of two frames after the minimum gap starts a
    // readout, so the SRAM pins and cel_valid are watched in use as well.
    repeat (2 * channels + 8) @(negedge core_clk);
    for (int sample = 0; sample < 2 * channels; sample++) begin
      smp_valid  = 1'b1;
      smp_intend = sample == 2 * channels - 1;
      smp_i      = 12'($urandom);
      smp_q      = 12'($urandom);
      @(negedge core_clk);
    end
    smp_valid  = 1'b0;
    smp_intend = 1'b0;

    for (int cycle = 0; cycle < READOUT_WAIT && words < 6 * channels; cycle++) @(posedge core_clk);
    repeat (WATCH_CORE) @(posedge core_clk);
    $display("readout: %0d cel words", words);
    if (words != 6 * channels) begin
      $error("the readout gave %0d words, not %0d", words, 6 * channels);
      failures++;
    end
    if (unknown_words > 0) begin
      $error("%0d cel words with unknown bits", unknown_words);
      failures++;
    end
    read_expect(STATUS_ADDR, 32'h0000_0000, "STATUS after the readout");
    read_expect(COUNT_ADDR, 32'h0000_0001, "INTEGRATIONS after the readout");

    if (unknowns > 0) $error("%0d unknown control values after reset", unknowns);
    if (unknowns == 0 && failures == 0)
      $display("XCHECK PASS: no unknown control value up to %0.0f ns", $realtime);
    else $display("XCHECK FAIL: %0d unknown values, %0d other failures", unknowns, failures);
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "watchdog: the run did not end");
  end

endmodule
