// ============================================================================
// dfb32.sv : 32-channel Doppler filter-bank processor top level
// ============================================================================
module dfb32 (
  // core clock and reset
  input  logic               core_clk,
  input  logic               core_rst_n,

  // west samples
  input  logic               smp_valid,
  input  logic signed [11:0] smp_i,
  input  logic signed [11:0] smp_q,
  input  logic [2:0]         smp_beam,
  input  logic [4:0]         smp_orbit,
  input  logic               smp_rxonly,
  input  logic               smp_intend,

  // east cells, cel_bin[5] always low
  output logic               cel_valid,
  output logic signed [31:0] cel_data,
  output logic [2:0]         cel_beam,
  output logic [5:0]         cel_bin,

  // APB
  input  logic               apb_pclk,
  input  logic               apb_presetn,
  input  logic               apb_psel,
  input  logic               apb_penable,
  input  logic               apb_pwrite,
  input  logic [11:0]        apb_paddr,
  input  logic [31:0]        apb_pwdata,
  output logic [31:0]        apb_prdata,
  output logic               apb_pready,
  output logic               apb_pslverr,

  // test
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic [7:0]         scan_in,
  output logic [7:0]         scan_out
);

  dfb #(.N(32)) u_dfb (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .smp_valid   (smp_valid),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .smp_beam    (smp_beam),
    .smp_orbit   (smp_orbit),
    .smp_rxonly  (smp_rxonly),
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
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
