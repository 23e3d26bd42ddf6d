// ============================================================================
// dfb_mix.sv : tracking mixer with NCO and table lookup
// ============================================================================
module dfb_mix
  import dfb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // from dfb_in
  input  logic               in_valid,
  input  logic               in_start,
  input  logic [2:0]         in_beam,
  input  logic [4:0]         in_orbit,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,

  // from dfb_seq
  input  logic               seq_valid,
  input  logic               seq_first,

  // u_table port 1
  output logic               table_rd_en,
  output logic [7:0]         table_rd_addr,
  input  logic [31:0]        table_rd_rdata,

  // TABLE write hazard
  output logic               lookup_next,
  output logic [7:0]         lookup_addr,

  // mixed sample
  output logic signed [15:0] mix_re,
  output logic signed [15:0] mix_im
);

  localparam int PRODUCT_WIDTH = 29;
  localparam int SUM_WIDTH     = PRODUCT_WIDTH + 1;
  localparam logic signed [SUM_WIDTH-1:0] ROUND_HALF = SUM_WIDTH'(2048);

  logic               gclk;
  logic [5:2]         valid;
  logic               lookup_wait;
  logic               lookup_return;
  logic               first_stage2;

  logic [23:0]        frequency;
  logic [23:0]        step;
  logic [23:0]        phase;
  logic [7:0]         angle;
  logic signed [11:0] stage1_i;
  logic signed [11:0] stage1_q;
  logic signed [11:0] stage2_i;
  logic signed [11:0] stage2_q;

  logic [1:0]         quadrant;
  logic [14:0]        sine_entry;
  logic [14:0]        cosine_entry;
  logic signed [12:0] rotated_u;
  logic signed [12:0] rotated_v;
  logic signed [15:0] sine_stage3;
  logic signed [15:0] cosine_stage3;
  logic signed [12:0] u_stage3;
  logic signed [12:0] v_stage3;

  logic signed [PRODUCT_WIDTH-1:0] u_cosine;
  logic signed [PRODUCT_WIDTH-1:0] v_sine;
  logic signed [PRODUCT_WIDTH-1:0] v_cosine;
  logic signed [PRODUCT_WIDTH-1:0] u_sine;

  // ==========================================================================
  // Control and clock gate
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid  <= '0;
      first_stage2 <= 1'b0;
    end else begin
      valid  <= {valid[4:2], seq_valid};
      first_stage2 <= seq_first;
    end
  end

  dfb_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid | seq_valid | (|valid)),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Table lookup
  // ==========================================================================
  // Every pulse start is looked up, accepted or not, because the decision
  // is made in the same cycle. The lookup is presented one cycle after
  // in_start, so in_start warns of it one cycle ahead.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_rd_en   <= 1'b0;
      lookup_wait   <= 1'b0;
      lookup_return <= 1'b0;
    end else begin
      table_rd_en   <= in_start;
      lookup_wait   <= table_rd_en;
      lookup_return <= lookup_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (in_start) begin
      table_rd_addr <= {in_beam, in_orbit};
    end
  end

  assign lookup_next = table_rd_en;
  assign lookup_addr = table_rd_addr;

  // ==========================================================================
  // Stages 1 and 2: sample and NCO phase
  // ==========================================================================
  // The table word arrives while sample 1 is in stage 2 and sample 2 in
  // stage 1. Sample 1 therefore keeps phase zero in its register and takes
  // its angle from the read port in stage 2, and sample 2 adds twice the
  // word. From then on the register adds the held word.

  assign step = lookup_return ? {table_rd_rdata[22:0], 1'b0} : frequency;

  always_ff @(posedge gclk) begin
    stage1_i <= in_i;
    stage1_q <= in_q;
  end

  always_ff @(posedge gclk) begin
    if (lookup_return) begin
      frequency <= table_rd_rdata[23:0];
    end
    phase     <= (seq_first || first_stage2) ? '0 : phase + step;
    stage2_i <= stage1_i;
    stage2_q <= stage1_q;
  end

  // ==========================================================================
  // Stage 3: sine table and quadrant rotation
  // ==========================================================================
  // The quadrant turns the sample by a multiple of 90 degrees, so the
  // products use the quarter-wave entries as they stand: re = u cos + v sin,
  // im = v cos - u sin.

  assign angle    = lookup_return ? table_rd_rdata[23:16] : phase[23:16];
  assign quadrant = angle[7:6];

  dfb_mix_sine u_quarter_wave (
    .index  (angle[5:0]),
    .sine   (sine_entry),
    .cosine (cosine_entry)
  );

  always_comb begin
    case (quadrant)
      2'd0: begin
        rotated_u = 13'(stage2_i);
        rotated_v = 13'(stage2_q);
      end
      2'd1: begin
        rotated_u = 13'(stage2_q);
        rotated_v = -13'(stage2_i);
      end
      2'd2: begin
        rotated_u = -13'(stage2_i);
        rotated_v = -13'(stage2_q);
      end
      2'd3: begin
        rotated_u = -13'(stage2_q);
        rotated_v = 13'(stage2_i);
      end
    endcase
  end

  always_ff @(posedge gclk) begin
    sine_stage3   <= {1'b0, sine_entry};
    cosine_stage3 <= {1'b0, cosine_entry};
    u_stage3      <= rotated_u;
    v_stage3      <= rotated_v;
  end

  // ==========================================================================
  // Stages 4 and 5: products
  // ==========================================================================

  dfb_mult #(.A_WIDTH(13), .B_WIDTH(16)) u_mult_u_cosine (
    .clk     (gclk),
    .a       (u_stage3),
    .b       (cosine_stage3),
    .product (u_cosine)
  );

  dfb_mult #(.A_WIDTH(13), .B_WIDTH(16)) u_mult_v_sine (
    .clk     (gclk),
    .a       (v_stage3),
    .b       (sine_stage3),
    .product (v_sine)
  );

  dfb_mult #(.A_WIDTH(13), .B_WIDTH(16)) u_mult_v_cosine (
    .clk     (gclk),
    .a       (v_stage3),
    .b       (cosine_stage3),
    .product (v_cosine)
  );

  dfb_mult #(.A_WIDTH(13), .B_WIDTH(16)) u_mult_u_sine (
    .clk     (gclk),
    .a       (u_stage3),
    .b       (sine_stage3),
    .product (u_sine)
  );

  // ==========================================================================
  // Stage 6: sum and rounding
  // ==========================================================================

  always_ff @(posedge gclk) begin
    mix_re <= 16'((SUM_WIDTH'(u_cosine) + SUM_WIDTH'(v_sine) + ROUND_HALF) >>> 12);
    mix_im <= 16'((SUM_WIDTH'(v_cosine) - SUM_WIDTH'(u_sine) + ROUND_HALF) >>> 12);
  end

endmodule
