// ============================================================================
// dfb_apb.sv : APB3 slave and request handshake
// ============================================================================
module dfb_apb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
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

  logic core_running;
  logic core_in_reset;
  logic ack_seen;
  logic raise;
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
  // The synchronizer is cleared to "core in reset" by the APB reset port
  // itself, not by the synchronized reset, so it samples core_rst_n during
  // the two edges in which the slave leaves reset. The slave then never
  // raises req into a core that was released too late to see req low.
  dfb_sync2 u_core_reset (
    .clk   (clk),
    .rst_n (port_rst_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  assign core_in_reset = ~core_running;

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

  // edge that raises req
  // core_in_reset is high throughout the slave's own reset, so no edge of
  // that reset raises req or loads the request fields.
  assign raise = ~core_in_reset & ~ack_seen & ((state == IDLE && start && address_ok) || state == HOLD);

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
  // The fields load only on the edge that raises req and then hold until
  // the next request, so a core that is still acting on a request cut by
  // an APB reset reads the fields of that request.
  always_ff @(posedge clk) begin
    if (raise) begin
      req_addr  <= apb_paddr;
      req_write <= apb_pwrite;
      req_wdata <= apb_pwdata;
    end
  end

endmodule
