// ============================================================================
// dfb_sram_512x32.sv : 512x32 dual-port SRAM with read capture
// ============================================================================
module dfb_sram_512x32 (
  input  logic        clk,
  input  logic        rw_en,
  input  logic        rw_write,
  input  logic [8:0]  rw_addr,
  input  logic [31:0] rw_wdata,
  output logic [31:0] rw_rdata,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_rdata
);

  logic [31:0] macro_rw_dout;
  logic [31:0] macro_rd_dout;

  // macro
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~rw_en),
    .web0   (~rw_write),
    .wmask0 (4'b1111),
    .addr0  (rw_addr),
    .din0   (rw_wdata),
    .dout0  (macro_rw_dout),
    .clk1   (clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (macro_rd_dout)
  );

  // The macro drives its read data after the falling edge, so each port is
  // captured at the next rising edge with no logic in between.
  always_ff @(posedge clk) begin
    rw_rdata <= macro_rw_dout;
    rd_rdata <= macro_rd_dout;
  end

endmodule
