// ============================================================================
// dfb32_tb.sv : testbench top of the derivative dfb32, N = 32
// ============================================================================
`timescale 1ns / 1ps

module dfb32_tb;

  localparam int N = 32;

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

  dfb32 dut (.*);

  dfb_tb_bench #(.N(N)) bench (.*);

endmodule
