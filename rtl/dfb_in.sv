// ============================================================================
// dfb_in.sv : west sample port registers and gap counter
// ============================================================================
module dfb_in #(
  parameter int N = 64
) (
  input  logic               clk,
  input  logic               rst_n,

  // west samples
  input  logic               smp_valid,
  input  logic signed [11:0] smp_i,
  input  logic signed [11:0] smp_q,
  input  logic [2:0]         smp_beam,
  input  logic [4:0]         smp_orbit,
  input  logic               smp_rxonly,
  input  logic               smp_intend,

  // registered samples
  output logic               in_valid,
  output logic               in_start,
  output logic               in_gap_ok,
  output logic signed [11:0] in_i,
  output logic signed [11:0] in_q,
  output logic [2:0]         in_beam,
  output logic [4:0]         in_orbit,
  output logic               in_rxonly,
  output logic               in_intend
);

  localparam int GAP_MIN   = 2 * N;
  localparam int GAP_WIDTH = $clog2(GAP_MIN + 1);

  logic [GAP_WIDTH-1:0] gap_count;

  // gap counter
  // The count starts at zero out of reset, so a pulse that is already
  // running when the reset ends is dropped as a short gap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_count <= '0;
    end else if (smp_valid) begin
      gap_count <= '0;
    end else if (gap_count != GAP_WIDTH'(GAP_MIN)) begin
      gap_count <= gap_count + 1'b1;
    end
  end

  // framing flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid  <= 1'b0;
      in_start  <= 1'b0;
      in_gap_ok <= 1'b0;
      in_intend <= 1'b0;
    end else begin
      in_valid  <= smp_valid;
      in_start  <= smp_valid & ~in_valid;
      in_gap_ok <= gap_count == GAP_WIDTH'(GAP_MIN);
      in_intend <= smp_valid & smp_intend;
    end
  end

  // sample and header
  always_ff @(posedge clk) begin
    in_i      <= smp_i;
    in_q      <= smp_q;
    in_beam   <= smp_beam;
    in_orbit  <= smp_orbit;
    in_rxonly <= smp_rxonly;
  end

endmodule
