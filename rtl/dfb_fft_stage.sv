// ============================================================================
// dfb_fft_stage.sv : radix-2 delay feedback FFT stage
// ============================================================================
module dfb_fft_stage #(
  parameter  int N     = 64,
  parameter  int STAGE = 0,
  localparam int LOG2N = $clog2(N)
) (
  input  logic                     clk,
  input  logic [LOG2N-STAGE-1:0]   position,
  input  logic signed [17:0]       in_re,
  input  logic signed [17:0]       in_im,
  output logic signed [17:0]       out_re,
  output logic signed [17:0]       out_im
);

  // feedback length, half the block
  localparam int SPAN        = N >> (STAGE + 1);
  localparam int INDEX_WIDTH = LOG2N - STAGE - 1;

  // second half of the block
  logic phase;

  assign phase = position[INDEX_WIDTH];

  // The quarter-turn twiddle is C = 0, S = 32767, so each part is x * 32767
  // rounded at 2^15. With x = h 2^15 + l that is x - h - (l > 2^14) for the
  // real part and -x + h + (l >= 2^14) for the imaginary part, one add each.
  function automatic logic [35:0] quarter_turn(input logic signed [17:0] re,
                                               input logic signed [17:0] im);
    logic signed [2:0]  re_high;
    logic signed [2:0]  im_high;
    logic signed [17:0] turned_re;
    logic signed [17:0] turned_im;
    re_high   = re[17:15];
    im_high   = im[17:15];
    turned_re = im - 18'(im_high) - 18'(im[14] & (im[13:0] != '0));
    turned_im = 18'(re_high) + 18'(re[14]) - re;
    return {turned_re, turned_im};
  endfunction

  // ==========================================================================
  // Butterfly
  // ==========================================================================
  logic signed [17:0] delay_re;
  logic signed [17:0] delay_im;
  logic signed [17:0] settled_re;
  logic signed [17:0] settled_im;
  logic signed [17:0] sum_re;
  logic signed [17:0] sum_im;
  logic signed [17:0] difference_re;
  logic signed [17:0] difference_im;
  logic signed [17:0] feed_re;
  logic signed [17:0] feed_im;

  // halved in 19 bits
  assign sum_re        = 18'((19'(delay_re) + 19'(in_re)) >>> 1);
  assign sum_im        = 18'((19'(delay_im) + 19'(in_im)) >>> 1);
  assign difference_re = 18'((19'(delay_re) - 19'(in_re)) >>> 1);
  assign difference_im = 18'((19'(delay_im) - 19'(in_im)) >>> 1);

  // first half fills the line, second half returns differences
  assign feed_re = phase ? difference_re : in_re;
  assign feed_im = phase ? difference_im : in_im;

  // stage output
  always_ff @(posedge clk) begin
    if (phase) begin
      out_re <= sum_re;
      out_im <= sum_im;
    end else begin
      out_re <= settled_re;
      out_im <= settled_im;
    end
  end

  // ==========================================================================
  // Feedback line
  // ==========================================================================
  if (SPAN >= 8) begin : g_rotate

    // twiddle lookup
    logic [INDEX_WIDTH-1:0] index;
    logic [LOG2N-2:0]       exponent;
    logic signed [15:0]     table_cosine;
    logic signed [15:0]     table_sine;

    assign index    = position[INDEX_WIDTH-1:0];
    assign exponent = (LOG2N-1)'(index) << STAGE;

    dfb_fft_twiddle #(.N(N)) u_twiddle (
      .exponent (exponent),
      .cosine   (table_cosine),
      .sine     (table_sine)
    );

    // multiplier operands
    logic signed [17:0] source_re;
    logic signed [17:0] source_im;
    logic signed [15:0] cosine;
    logic signed [15:0] sine;
    logic               rotate_source;

    always_ff @(posedge clk) begin
      source_re     <= feed_re;
      source_im     <= feed_im;
      cosine        <= table_cosine;
      sine          <= table_sine;
      rotate_source <= phase & (index != '0);
    end

    // products
    logic signed [33:0] re_cos;
    logic signed [33:0] im_sin;
    logic signed [33:0] im_cos;
    logic signed [33:0] re_sin;

    dfb_mult #(.A_WIDTH(18), .B_WIDTH(16)) u_re_cos (
      .clk     (clk),
      .a       (source_re),
      .b       (cosine),
      .product (re_cos)
    );

    dfb_mult #(.A_WIDTH(18), .B_WIDTH(16)) u_im_sin (
      .clk     (clk),
      .a       (source_im),
      .b       (sine),
      .product (im_sin)
    );

    dfb_mult #(.A_WIDTH(18), .B_WIDTH(16)) u_im_cos (
      .clk     (clk),
      .a       (source_im),
      .b       (cosine),
      .product (im_cos)
    );

    dfb_mult #(.A_WIDTH(18), .B_WIDTH(16)) u_re_sin (
      .clk     (clk),
      .a       (source_re),
      .b       (sine),
      .product (re_sin)
    );

    // bypass beside the multipliers
    logic signed [17:0] bypass_re [2];
    logic signed [17:0] bypass_im [2];
    logic               rotate [2];

    always_ff @(posedge clk) begin
      bypass_re[0] <= source_re;
      bypass_im[0] <= source_im;
      rotate[0]    <= rotate_source;
      bypass_re[1] <= bypass_re[0];
      bypass_im[1] <= bypass_im[0];
      rotate[1]    <= rotate[0];
    end

    // Rounding is split at bit 15 to keep each add within one stage. The low
    // part yields a carry of 0 to 2, which is added one register later.
    logic [33:0] re_sin_inverted;
    logic [1:0]  low_re;
    logic [1:0]  low_im;
    logic [17:0] high_re;
    logic [17:0] high_im;

    // subtraction as inverse plus one at bit 0
    assign re_sin_inverted = ~re_sin;

    assign low_re  = 2'((17'(re_cos[14:0]) + 17'(im_sin[14:0]) + 17'h4000) >> 15);
    assign low_im  = 2'((17'(im_cos[14:0]) + 17'(re_sin_inverted[14:0]) + 17'h4001) >> 15);
    assign high_re = 18'(re_cos[33:15] + im_sin[33:15]);
    assign high_im = 18'(im_cos[33:15] + re_sin_inverted[33:15]);

    // rounded value and pending carry
    logic signed [17:0] rounded_re;
    logic signed [17:0] rounded_im;
    logic [1:0]         carry_re;
    logic [1:0]         carry_im;

    always_ff @(posedge clk) begin
      if (rotate[1]) begin
        rounded_re <= high_re;
        rounded_im <= high_im;
        carry_re   <= low_re;
        carry_im   <= low_im;
      end else begin
        rounded_re <= bypass_re[1];
        rounded_im <= bypass_im[1];
        carry_re   <= 2'd0;
        carry_im   <= 2'd0;
      end
    end

    // shift register, carry added on entry
    logic signed [17:0] line_re [SPAN-4];
    logic signed [17:0] line_im [SPAN-4];

    always_ff @(posedge clk) begin
      line_re[0] <= rounded_re + 18'(carry_re);
      line_im[0] <= rounded_im + 18'(carry_im);
      for (int k = 1; k < SPAN - 4; k++) begin
        line_re[k] <= line_re[k-1];
        line_im[k] <= line_im[k-1];
      end
    end

    assign delay_re   = line_re[SPAN-5];
    assign delay_im   = line_im[SPAN-5];
    assign settled_re = delay_re;
    assign settled_im = delay_im;

  end else if (SPAN == 4) begin : g_eighth

    // Twiddles of n = 1, 2, 3 are (23170, 23170), (0, 32767) and
    // (-23170, 23170), so two products by 23170 serve n = 1 and 3, and
    // n = 2 is a quarter turn.
    logic signed [17:0] source_re;
    logic signed [17:0] source_im;
    logic [1:0]         turn_source;

    always_ff @(posedge clk) begin
      source_re   <= feed_re;
      source_im   <= feed_im;
      turn_source <= phase ? position[1:0] : 2'd0;
    end

    // products
    logic signed [33:0] re_scaled;
    logic signed [33:0] im_scaled;

    dfb_mult #(.A_WIDTH(18), .B_WIDTH(16)) u_re_scaled (
      .clk     (clk),
      .a       (source_re),
      .b       (16'sd23170),
      .product (re_scaled)
    );

    dfb_mult #(.A_WIDTH(18), .B_WIDTH(16)) u_im_scaled (
      .clk     (clk),
      .a       (source_im),
      .b       (16'sd23170),
      .product (im_scaled)
    );

    // bypass beside the multipliers, quarter turn on the way
    logic signed [17:0] bypass_re [2];
    logic signed [17:0] bypass_im [2];
    logic [1:0]         turn [2];

    always_ff @(posedge clk) begin
      bypass_re[0] <= source_re;
      bypass_im[0] <= source_im;
      turn[0]      <= turn_source;
      if (turn[0] == 2'd2) begin
        {bypass_re[1], bypass_im[1]} <= quarter_turn(bypass_re[0], bypass_im[0]);
      end else begin
        bypass_re[1] <= bypass_re[0];
        bypass_im[1] <= bypass_im[0];
      end
      turn[1]      <= turn[0];
    end

    // n = 1: (re + im, im - re), n = 3: (im - re, -im - re), all times 23170
    logic [33:0] re_term;
    logic [33:0] im_term;
    logic [33:0] re_negated;
    logic [1:0]  low_re;
    logic [1:0]  low_im;
    logic [17:0] high_re;
    logic [17:0] high_im;

    assign re_term    = turn[1][1] ? ~re_scaled : re_scaled;
    assign im_term    = turn[1][1] ? ~im_scaled : im_scaled;
    assign re_negated = ~re_scaled;

    assign low_re  = 2'((17'(im_scaled[14:0]) + 17'(re_term[14:0]) + 17'h4000 + 17'(turn[1][1])) >> 15);
    assign low_im  = 2'((17'(re_negated[14:0]) + 17'(im_term[14:0]) + 17'h4001 + 17'(turn[1][1])) >> 15);
    assign high_re = 18'(im_scaled[33:15] + re_term[33:15]);
    assign high_im = 18'(re_negated[33:15] + im_term[33:15]);

    // rounded value and pending carry
    logic signed [17:0] rounded_re;
    logic signed [17:0] rounded_im;
    logic [1:0]         carry_re;
    logic [1:0]         carry_im;

    always_ff @(posedge clk) begin
      if (turn[1][0]) begin
        rounded_re <= high_re;
        rounded_im <= high_im;
        carry_re   <= low_re;
        carry_im   <= low_im;
      end else begin
        rounded_re <= bypass_re[1];
        rounded_im <= bypass_im[1];
        carry_re   <= 2'd0;
        carry_im   <= 2'd0;
      end
    end

    // The line ends at the rounding register, so the carry is added on the
    // way out. In the second half the line holds samples with no carry.
    assign delay_re   = rounded_re;
    assign delay_im   = rounded_im;
    assign settled_re = rounded_re + 18'(carry_re);
    assign settled_im = rounded_im + 18'(carry_im);

  end else if (SPAN == 2) begin : g_quarter

    // second-half sample 1 turns by -j
    logic signed [17:0] source_re;
    logic signed [17:0] source_im;
    logic               rotate_source;

    always_ff @(posedge clk) begin
      source_re     <= feed_re;
      source_im     <= feed_im;
      rotate_source <= phase & position[0];
    end

    always_ff @(posedge clk) begin
      if (rotate_source) begin
        {delay_re, delay_im} <= quarter_turn(source_re, source_im);
      end else begin
        delay_re <= source_re;
        delay_im <= source_im;
      end
    end

    assign settled_re = delay_re;
    assign settled_im = delay_im;

  end else begin : g_plain

    // one-sample line
    always_ff @(posedge clk) begin
      delay_re <= feed_re;
      delay_im <= feed_im;
    end

    assign settled_re = delay_re;
    assign settled_im = delay_im;

  end

endmodule
