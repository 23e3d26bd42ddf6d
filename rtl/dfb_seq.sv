// ============================================================================
// dfb_seq.sv : pulse sequencer with registered outputs
// ============================================================================
module dfb_seq
  import dfb_pkg::*;
#(
  parameter  int N     = 64,
  localparam int LOG2N = $clog2(N)
) (
  input  logic            clk,
  input  logic            rst_n,

  // from dfb_in
  input  logic            in_valid,
  input  logic            in_start,
  input  logic            in_gap_ok,
  input  logic [2:0]      in_beam,
  input  logic            in_rxonly,
  input  logic            in_intend,

  // settings and readout state
  input  logic            ctrl_enable,
  input  logic            ctrl_coef_set,
  input  logic [3:0]      ctrl_det_shift,
  input  logic            rd_busy,

  // accepted samples
  output logic            seq_valid,
  output logic            seq_first,
  output logic            seq_frame_done,
  output logic [LOG2N-1:0] seq_branch,
  output logic [1:0]      seq_page,
  output logic [1:0]      seq_depth,
  output logic            seq_coef_set,
  output logic [TAGW-1:0] seq_tag,

  // integration end
  output logic            seq_flag,
  output logic            seq_flag_pair,

  // error pulses
  output logic            err_gap,
  output logic            err_beam,
  output logic            err_disabled,
  output logic            err_partial,
  output logic            err_overrun
);

  // ==========================================================================
  // State machine
  // ==========================================================================
  // Registered-output style of the reference document State Machine Design,
  // section 10.5: every output is a flop and the unused code returns to IDLE.

  typedef enum logic [1:0] {
    IDLE   = 2'b00,
    ACCEPT = 2'b01,
    DROP   = 2'b10
  } state_t;

  state_t state;
  state_t state_next;

  logic start;
  logic finish;
  logic short_gap;
  logic bad_beam;
  logic accept;
  logic take;
  logic last_branch;
  logic flag_seen;
  logic honour;
  logic busy;
  logic flag_wait;
  logic active_pair;

  logic [LOG2N-1:0] branch_next;
  logic [1:0]       page_next;
  logic [1:0]       depth_next;

  // pulse edges and checks
  assign start     = in_valid & in_start;
  assign finish    = ~in_valid & (state != IDLE);
  assign short_gap = ~in_gap_ok;
  assign bad_beam  = in_beam[2] & in_beam[1];
  assign accept    = start & ~short_gap & ~bad_beam & ctrl_enable;

  // next state
  always_comb begin
    case (state)
      IDLE:    state_next = start ? (accept ? ACCEPT : DROP) : IDLE;
      ACCEPT:  state_next = start ? (accept ? ACCEPT : DROP) : (in_valid ? ACCEPT : IDLE);
      DROP:    state_next = start ? (accept ? ACCEPT : DROP) : (in_valid ? DROP : IDLE);
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // ==========================================================================
  // Frame position
  // ==========================================================================

  assign take        = state_next == ACCEPT && in_valid;
  assign last_branch = seq_branch == LOG2N'(N - 1);

  always_comb begin
    if (start) begin
      branch_next = '0;
      page_next   = '0;
      depth_next  = '0;
    end else begin
      branch_next = seq_branch + 1'b1;
      page_next   = last_branch ? seq_page + 1'b1 : seq_page;
      depth_next  = (last_branch && seq_depth != 2'd3) ? seq_depth + 1'b1 : seq_depth;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_valid      <= 1'b0;
      seq_first      <= 1'b0;
      seq_frame_done <= 1'b0;
      seq_branch     <= '0;
      seq_page       <= '0;
      seq_depth      <= '0;
    end else begin
      seq_valid      <= take;
      seq_first      <= accept;
      seq_frame_done <= take && branch_next == LOG2N'(N - 1);
      if (take) begin
        seq_branch <= branch_next;
        seq_page   <= page_next;
        seq_depth  <= depth_next;
      end
    end
  end

  // ==========================================================================
  // Pulse settings and tag
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_coef_set <= 1'b0;
      seq_tag      <= '0;
    end else if (accept) begin
      seq_coef_set           <= ctrl_coef_set;
      seq_tag[TAG_BEAM+:3]   <= in_beam;
      seq_tag[TAG_RXONLY]    <= in_rxonly;
      seq_tag[TAG_PAIR]      <= active_pair;
      seq_tag[TAG_SHIFT+:4]  <= ctrl_det_shift;
    end
  end

  // ==========================================================================
  // Integration end
  // ==========================================================================
  // An honoured flag counts as busy until rd_busy is seen high, because
  // the readout raises rd_busy only some cycles after seq_flag.

  assign honour = finish & flag_seen;
  assign busy   = rd_busy | flag_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_seen <= 1'b0;
    end else if (finish) begin
      flag_seen <= 1'b0;
    end else if (in_valid && in_intend) begin
      flag_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_pair   <= 1'b0;
      flag_wait     <= 1'b0;
      seq_flag      <= 1'b0;
      seq_flag_pair <= 1'b0;
    end else begin
      seq_flag      <= honour & ~busy;
      seq_flag_pair <= active_pair;
      if (honour && !busy) begin
        active_pair <= ~active_pair;
        flag_wait   <= 1'b1;
      end else if (rd_busy) begin
        flag_wait   <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Error pulses
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_gap      <= 1'b0;
      err_beam     <= 1'b0;
      err_disabled <= 1'b0;
      err_partial  <= 1'b0;
      err_overrun  <= 1'b0;
    end else begin
      err_gap      <= start & short_gap;
      err_beam     <= start & bad_beam;
      err_disabled <= start & ~ctrl_enable;
      err_partial  <= finish && state == ACCEPT && !last_branch;
      err_overrun  <= honour & busy;
    end
  end

endmodule
