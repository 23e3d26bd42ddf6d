// ============================================================================
// dfb_det.sv : bin power detector
// ============================================================================
module dfb_det (
  input  logic               clk,
  input  logic        [3:0]  det_shift,
  input  logic signed [17:0] out_re,
  input  logic signed [17:0] out_im,
  output logic        [30:0] det_power,
  output logic               det_clamp
);

  localparam int SPLIT = 9;

  logic signed [26:0] re_high;
  logic signed [27:0] re_low;
  logic signed [26:0] im_high;
  logic signed [27:0] im_low;
  logic        [3:0]  shift_1;

  logic        [35:0] energy;
  logic        [3:0]  shift_2;

  logic signed [35:0] energy_sum;
  logic        [35:0] shifted;

  // partial squares
  always_ff @(posedge clk) begin
    re_high <= out_re * $signed(out_re[17:SPLIT]);
    re_low  <= out_re * $signed({1'b0, out_re[SPLIT-1:0]});
    im_high <= out_im * $signed(out_im[17:SPLIT]);
    im_low  <= out_im * $signed({1'b0, out_im[SPLIT-1:0]});
    shift_1 <= det_shift;
  end

  // The sum is below 2^36 and never negative, so 36 bits hold it exactly.
  assign energy_sum = (36'(re_high) <<< SPLIT)
                    + (36'(im_high) <<< SPLIT)
                    + 36'(re_low)
                    + 36'(im_low);

  always_ff @(posedge clk) begin
    energy  <= energy_sum;
    shift_2 <= shift_1;
  end

  // shift and saturate
  assign shifted   = energy >> shift_2;
  assign det_clamp = |shifted[35:31];

  always_ff @(posedge clk) begin
    if (det_clamp) begin
      det_power <= 31'h7FFF_FFFF;
    end else begin
      det_power <= shifted[30:0];
    end
  end

endmodule
