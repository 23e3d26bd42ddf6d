// ============================================================================
// dfb_apb.sv : APB3 slave and request handshake
// ============================================================================
module dfb_apb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // core request
  output logic        req,
  output logic [11:0] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata
);

  typedef enum logic [1:0] {
    IDLE      = 2'b00,
    HOLD      = 2'b01,
    WAIT      = 2'b10,
    COMPLETE  = 2'b11
  } state_t;

  state_t state;

  logic core_in_reset;
  logic ack_seen;
  logic setup;
  logic late_access;
  logic start;
  logic word_aligned;
  logic register_hit;
  logic address_ok;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  // core reset state
  // The reset level is synchronized inverted, so an APB reset leaves the
  // core counted as running. A transfer that starts while the core is in
  // fact held in reset is refused two cycles later, when the level arrives.
  dfb_sync2 u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (~core_rst_n),
    .q     (core_in_reset)
  );

  // acknowledge
  dfb_sync2 u_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // ==========================================================================
  // Address decode
  // ==========================================================================

  // A transfer whose setup cycle fell while the reset synchronizer was still
  // releasing is first seen in its access cycle, so that phase starts one too.
  assign setup        = apb_psel & ~apb_penable;
  assign late_access  = apb_psel & apb_penable;
  assign start        = setup | late_access;
  assign word_aligned = apb_paddr[1:0] == 2'b00;

  always_comb begin
    case (apb_paddr[9:2])
      8'd0, 8'd1, 8'd2:                      register_hit = 1'b1;
      8'd4, 8'd5, 8'd6, 8'd7, 8'd8, 8'd9:    register_hit = 1'b1;
      8'd12:                                 register_hit = 1'b1;
      default:                               register_hit = 1'b0;
    endcase
  end

  // region decode
  always_comb begin
    case (apb_paddr[11:10])
      2'b00:   address_ok = word_aligned & register_hit;
      2'b01:   address_ok = word_aligned;
      2'b10:   address_ok = word_aligned;
      default: address_ok = 1'b0;
    endcase
  end

  // ==========================================================================
  // Transfer state machine
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      req         <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            if (!address_ok || core_in_reset) begin
              state       <= COMPLETE;
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata  <= '0;
            end else if (ack_seen) begin
              state <= HOLD;
            end else begin
              state <= WAIT;
              req   <= 1'b1;
            end
          end
        end

        HOLD: begin
          if (core_in_reset) begin
            state       <= COMPLETE;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
          end else if (!ack_seen) begin
            state <= WAIT;
            req   <= 1'b1;
          end
        end

        WAIT: begin
          if (core_in_reset) begin
            state       <= COMPLETE;
            req         <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
          end else if (ack_seen) begin
            state       <= COMPLETE;
            req         <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b0;
            apb_prdata  <= ack_rdata;
          end
        end

        default: begin
          state       <= IDLE;
          apb_pready  <= 1'b0;
          apb_pslverr <= 1'b0;
        end
      endcase
    end
  end

  // request fields
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      req_addr  <= apb_paddr;
      req_write <= apb_pwrite;
      req_wdata <= apb_pwdata;
    end
  end

endmodule
