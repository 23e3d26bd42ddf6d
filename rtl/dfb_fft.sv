// ============================================================================
// dfb_fft.sv : streaming radix-2 delay feedback FFT
// ============================================================================
module dfb_fft
  import dfb_pkg::*;
#(
  parameter  int N     = 64,
  localparam int LOG2N = $clog2(N)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // frames in natural order
  input  logic                     in_valid,
  input  logic                     in_first,
  input  logic                     in_frame_done,
  input  logic [TAGW-1:0]          in_tag,
  input  logic signed [15:0]       in_re,
  input  logic signed [15:0]       in_im,

  // spectra in bit-reversed order
  output logic                     out_valid,
  output logic                     out_first,
  output logic                     out_last,
  output logic [LOG2N-1:0]         out_bin,
  output logic [TAGW-1:0]          out_tag,
  output logic signed [17:0]       out_re,
  output logic signed [17:0]       out_im
);

  // one register per stage from last sample to first bin
  localparam int LATENCY = LOG2N;

  // ==========================================================================
  // Frame control
  // ==========================================================================
  logic                 frame_start;
  logic                 frame_done;
  logic [LATENCY-2:0]   done_delay;
  logic [TAGW-1:0]      done_tag;
  logic [LOG2N-1:0]     out_index;

  assign frame_start = in_valid & in_first;
  assign frame_done  = in_valid & in_frame_done;

  // frame ends on their way to the output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_delay <= '0;
    end else begin
      done_delay <= {done_delay[LATENCY-3:0], frame_done};
    end
  end

  // tag of the frame in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_tag <= '0;
    end else if (frame_done) begin
      done_tag <= in_tag;
    end
  end

  // output framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
      out_index <= '0;
      out_tag   <= '0;
    end else if (done_delay[LATENCY-2]) begin
      out_valid <= 1'b1;
      out_first <= 1'b1;
      out_last  <= 1'b0;
      out_index <= '0;
      out_tag   <= done_tag;
    end else if (out_valid) begin
      out_valid <= !out_last;
      out_first <= 1'b0;
      out_last  <= (out_index == LOG2N'(N - 2));
      out_index <= out_index + 1'b1;
    end
  end

  // channel of each output index
  for (genvar b = 0; b < LOG2N; b++) begin : g_bin
    assign out_bin[b] = out_index[LOG2N-1-b];
  end

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  logic gate_enable;
  logic gclk;

  // open from the first sample until the last bin has left
  assign gate_enable = in_valid | (|done_delay) | out_valid;

  dfb_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Sample positions
  // ==========================================================================
  logic [LOG2N-1:0] count;
  logic [LOG2N-1:0] position [LOG2N];

  assign position[0] = frame_start ? '0 : count;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= position[0] + 1'b1;
    end
  end

  // each stage sees its input one clock after the previous stage
  for (genvar s = 1; s < LOG2N; s++) begin : g_position
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        position[s] <= '0;
      end else begin
        position[s] <= position[s-1];
      end
    end
  end

  // ==========================================================================
  // Stages
  // ==========================================================================
  logic signed [17:0] stage_re [LOG2N+1];
  logic signed [17:0] stage_im [LOG2N+1];

  assign stage_re[0] = 18'(in_re);
  assign stage_im[0] = 18'(in_im);

  for (genvar s = 0; s < LOG2N; s++) begin : g_stage
    dfb_fft_stage #(.N(N), .STAGE(s)) u_stage (
      .clk      (gclk),
      .position (position[s][LOG2N-1-s:0]),
      .in_re    (stage_re[s]),
      .in_im    (stage_im[s]),
      .out_re   (stage_re[s+1]),
      .out_im   (stage_im[s+1])
    );
  end

  assign out_re = stage_re[LOG2N];
  assign out_im = stage_im[LOG2N];

endmodule
