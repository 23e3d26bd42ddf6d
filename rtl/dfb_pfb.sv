// ============================================================================
// dfb_pfb.sv : four-tap polyphase filter with history banks
// ============================================================================
module dfb_pfb
  import dfb_pkg::*;
#(
  parameter  int N     = 64,
  localparam int LOG2N = $clog2(N)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                srst_n,
  input  logic                scan_en,

  // from dfb_seq
  input  logic                seq_valid,
  input  logic                seq_first,
  input  logic                seq_frame_done,
  input  logic [LOG2N-1:0]    seq_branch,
  input  logic [1:0]          seq_page,
  input  logic [1:0]          seq_depth,
  input  logic                seq_coef_set,
  input  logic [TAGW-1:0]     seq_tag,

  // from dfb_mix
  input  logic signed [15:0]  mix_re,
  input  logic signed [15:0]  mix_im,

  // u_hist0..2 port 0, written together
  output logic                hist0_rw_en,
  output logic                hist0_rw_write,
  output logic [7:0]          hist0_rw_addr,
  output logic [31:0]         hist0_rw_wdata,
  output logic                hist1_rw_en,
  output logic                hist1_rw_write,
  output logic [7:0]          hist1_rw_addr,
  output logic [31:0]         hist1_rw_wdata,
  output logic                hist2_rw_en,
  output logic                hist2_rw_write,
  output logic [7:0]          hist2_rw_addr,
  output logic [31:0]         hist2_rw_wdata,

  // u_hist0..2 port 1, taps 1 to 3
  output logic                hist0_rd_en,
  output logic [7:0]          hist0_rd_addr,
  input  logic [31:0]         hist0_rd_rdata,
  output logic                hist1_rd_en,
  output logic [7:0]          hist1_rd_addr,
  input  logic [31:0]         hist1_rd_rdata,
  output logic                hist2_rd_en,
  output logic [7:0]          hist2_rd_addr,
  input  logic [31:0]         hist2_rd_rdata,

  // u_coef port 0, taps 0 and 1, shared with COEF accesses
  output logic                coef_rw_en,
  output logic                coef_rw_write,
  output logic [7:0]          coef_rw_addr,
  output logic [31:0]         coef_rw_wdata,
  input  logic [31:0]         coef_rw_rdata,

  // u_coef port 1, taps 2 and 3
  output logic                coef_rd_en,
  output logic [7:0]          coef_rd_addr,
  input  logic [31:0]         coef_rd_rdata,

  // COEF access from dfb_regs
  input  logic                coef_req,
  input  logic                coef_write,
  input  logic [7:0]          coef_addr,
  input  logic [31:0]         coef_wdata,
  output logic                coef_done,
  output logic [31:0]         coef_rdata,

  // to dfb_fft
  output logic                pfb_valid,
  output logic                pfb_first,
  output logic                pfb_frame_done,
  output logic [TAGW-1:0]     pfb_tag,
  output logic signed [15:0]  pfb_re,
  output logic signed [15:0]  pfb_im
);

  // Stage numbers count from the sequencer output (stage 1). The mixer
  // delivers its sample in stage 6. A read presented in one cycle is in the
  // capture flop two cycles later, so reads are set up in stage 3 and their
  // words arrive with the sample.
  localparam int MIX_STAGE  = 6;
  localparam int READ_STAGE = MIX_STAGE - 3;
  localparam int LAST_STAGE = MIX_STAGE + 6;

  localparam logic signed [33:0] ROUND_HALF = 34'sd16384;

  logic gclk;

  // framing per stage
  logic [LAST_STAGE-1:2] valid;
  logic [LAST_STAGE-1:2] first;
  logic [LAST_STAGE-1:2] frame_done;

  // frame position, stages 2 to 6
  logic [LOG2N-1:0]     branch   [MIX_STAGE:2];
  logic [1:0]           page     [MIX_STAGE:2];
  logic [1:0]           depth    [READ_STAGE:2];
  logic [3:1]           tap_on   [MIX_STAGE:READ_STAGE+1];

  // coefficient port 0 arbitration
  logic                 filter_select;
  logic                 filter_read;
  logic                 access_issue;
  logic                 access_served;
  logic                 access_issued;
  logic                 access_pending;

  // taps in stage 6 and operands in stage 7
  logic [31:0]          history     [4];
  logic signed [15:0]   coefficient [4];
  logic signed [15:0]   operand_coefficient [4];
  logic signed [15:0]   operand_re  [4];
  logic signed [15:0]   operand_im  [4];

  // products and sums
  logic signed [31:0]   product_re  [4];
  logic signed [31:0]   product_im  [4];
  logic signed [33:0]   sum_low_re;
  logic signed [33:0]   sum_low_im;
  logic signed [33:0]   sum_high_re;
  logic signed [33:0]   sum_high_im;
  logic signed [18:0]   scaled_re;
  logic signed [18:0]   scaled_im;

  // ==========================================================================
  // Framing and clock gate
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid      <= '0;
      first      <= '0;
      frame_done <= '0;
    end else begin
      valid      <= {valid[LAST_STAGE-2:2], seq_valid};
      first      <= {first[LAST_STAGE-2:2], seq_first};
      frame_done <= {frame_done[LAST_STAGE-2:2], seq_frame_done};
    end
  end

  dfb_clock_gate u_gate (
    .clk         (clk),
    .enable      (seq_valid | (|valid[LAST_STAGE-2:2])),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk) begin
    branch[2] <= seq_branch;
    page[2]   <= seq_page;
    depth[2]  <= seq_depth;
    for (int s = 3; s <= MIX_STAGE; s++) begin
      branch[s] <= branch[s-1];
      page[s]   <= page[s-1];
    end
    for (int s = 3; s <= READ_STAGE; s++) begin
      depth[s] <= depth[s-1];
    end
  end

  // ==========================================================================
  // History and coefficient reads
  // ==========================================================================
  // Tap k of frame f reads page (f - k) mod 4 from u_hist(k-1). Every tap
  // is read, and a tap that reaches before the pulse's first frame is
  // cleared after the read port, so no sample of an earlier pulse enters.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist0_rd_en <= 1'b0;
      hist1_rd_en <= 1'b0;
      hist2_rd_en <= 1'b0;
      coef_rd_en  <= 1'b0;
      for (int s = READ_STAGE + 1; s <= MIX_STAGE; s++) begin
        tap_on[s] <= '0;
      end
    end else begin
      hist0_rd_en <= valid[READ_STAGE];
      hist1_rd_en <= valid[READ_STAGE];
      hist2_rd_en <= valid[READ_STAGE];
      coef_rd_en  <= valid[READ_STAGE];
      tap_on[READ_STAGE+1] <= {depth[READ_STAGE] == 2'd3,
                               depth[READ_STAGE] >= 2'd2,
                               depth[READ_STAGE] >= 2'd1};
      for (int s = READ_STAGE + 2; s <= MIX_STAGE; s++) begin
        tap_on[s] <= tap_on[s-1];
      end
    end
  end

  always_ff @(posedge gclk) begin
    hist0_rd_addr <= 8'({page[READ_STAGE] - 2'd1, branch[READ_STAGE]});
    hist1_rd_addr <= 8'({page[READ_STAGE] - 2'd2, branch[READ_STAGE]});
    hist2_rd_addr <= 8'({page[READ_STAGE] - 2'd3, branch[READ_STAGE]});
    coef_rd_addr  <= 8'({seq_coef_set, 1'b1, branch[READ_STAGE]});
  end

  // ==========================================================================
  // Coefficient port 0
  // ==========================================================================
  // The filter reads taps 0 and 1 here in every cycle of a pulse. A COEF
  // access takes the port in any cycle without a filter read and is served
  // once per request.
  //
  // These flops and the filter's own select copy are reset by srst_n only,
  // so an asynchronous core reset never cuts a write short at the macro
  // pins. The select follows valid[READ_STAGE-1], which that reset clears
  // at once, so a pending COEF access can still be issued at an edge
  // before srst_n falls.

  assign filter_read  = filter_select;
  assign access_issue = coef_req & ~access_served & ~filter_read;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      filter_select  <= 1'b0;
      coef_rw_en     <= 1'b0;
      coef_rw_write  <= 1'b0;
      access_issued  <= 1'b0;
      access_pending <= 1'b0;
      access_served  <= 1'b0;
      coef_done      <= 1'b0;
    end else begin
      filter_select  <= valid[READ_STAGE-1];
      coef_rw_en     <= filter_read | access_issue;
      coef_rw_write  <= access_issue & coef_write;
      access_issued  <= access_issue;
      access_pending <= access_issued;
      access_served  <= coef_req & (access_served | access_issue);
      coef_done      <= access_pending;
    end
  end

  always_ff @(posedge clk) begin
    coef_rw_addr  <= filter_read ? 8'({seq_coef_set, 1'b0, branch[READ_STAGE]}) : coef_addr;
    coef_rw_wdata <= coef_wdata;
  end

  assign coef_rdata = coef_rw_rdata;

  // ==========================================================================
  // History write
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist0_rw_en <= 1'b0;
    end else begin
      hist0_rw_en <= valid[MIX_STAGE];
    end
  end

  always_ff @(posedge gclk) begin
    hist0_rw_addr  <= 8'({page[MIX_STAGE], branch[MIX_STAGE]});
    hist0_rw_wdata <= {mix_re, mix_im};
  end

  assign hist0_rw_write = 1'b1;
  assign hist1_rw_en    = hist0_rw_en;
  assign hist1_rw_write = hist0_rw_write;
  assign hist1_rw_addr  = hist0_rw_addr;
  assign hist1_rw_wdata = hist0_rw_wdata;
  assign hist2_rw_en    = hist0_rw_en;
  assign hist2_rw_write = hist0_rw_write;
  assign hist2_rw_addr  = hist0_rw_addr;
  assign hist2_rw_wdata = hist0_rw_wdata;

  // ==========================================================================
  // Stage 6: taps
  // ==========================================================================
  // taps before the first frame

  assign history[0] = {mix_re, mix_im};
  assign history[1] = hist0_rd_rdata & {32{tap_on[MIX_STAGE][1]}};
  assign history[2] = hist1_rd_rdata & {32{tap_on[MIX_STAGE][2]}};
  assign history[3] = hist2_rd_rdata & {32{tap_on[MIX_STAGE][3]}};

  assign coefficient[0] = coef_rw_rdata[15:0];
  assign coefficient[1] = coef_rw_rdata[31:16];
  assign coefficient[2] = coef_rd_rdata[15:0];
  assign coefficient[3] = coef_rd_rdata[31:16];

  // ==========================================================================
  // Stage 7: operands
  // ==========================================================================
  // The read words cross the macro channels to the multipliers, so they are
  // registered beside the multipliers before the partial products.

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 4; k++) begin
      operand_coefficient[k] <= coefficient[k];
      operand_re[k]          <= history[k][31:16];
      operand_im[k]          <= history[k][15:0];
    end
  end

  // ==========================================================================
  // Stages 8 and 9: products
  // ==========================================================================

  for (genvar k = 0; k < 4; k++) begin : g_tap
    dfb_mult #(.A_WIDTH(16), .B_WIDTH(16)) u_mult_re (
      .clk     (gclk),
      .a       (operand_coefficient[k]),
      .b       (operand_re[k]),
      .product (product_re[k])
    );

    dfb_mult #(.A_WIDTH(16), .B_WIDTH(16)) u_mult_im (
      .clk     (gclk),
      .a       (operand_coefficient[k]),
      .b       (operand_im[k]),
      .product (product_im[k])
    );
  end

  // ==========================================================================
  // Stages 10 and 11: tap sum with rounding
  // ==========================================================================

  always_ff @(posedge gclk) begin
    sum_low_re  <= 34'(product_re[0]) + 34'(product_re[1]) + ROUND_HALF;
    sum_low_im  <= 34'(product_im[0]) + 34'(product_im[1]) + ROUND_HALF;
    sum_high_re <= 34'(product_re[2]) + 34'(product_re[3]);
    sum_high_im <= 34'(product_im[2]) + 34'(product_im[3]);
  end

  always_ff @(posedge gclk) begin
    scaled_re <= 19'((sum_low_re + sum_high_re) >>> 15);
    scaled_im <= 19'((sum_low_im + sum_high_im) >>> 15);
  end

  // ==========================================================================
  // Stage 12: saturation and output
  // ==========================================================================
  // The output registers run on the free clock, so they return to zero
  // after the last sample and read as zero before the first pulse.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pfb_valid      <= 1'b0;
      pfb_first      <= 1'b0;
      pfb_frame_done <= 1'b0;
      pfb_tag        <= '0;
    end else begin
      pfb_valid      <= valid[LAST_STAGE-1];
      pfb_first      <= first[LAST_STAGE-1];
      pfb_frame_done <= frame_done[LAST_STAGE-1];
      pfb_tag        <= seq_tag;
    end
  end

  always_ff @(posedge clk) begin
    pfb_re <= valid[LAST_STAGE-1] ? saturate(scaled_re) : '0;
    pfb_im <= valid[LAST_STAGE-1] ? saturate(scaled_im) : '0;
  end

  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -19'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

endmodule
