// ============================================================================
// dfb_regs.sv : control registers and memory access
// ============================================================================
module dfb_regs
  import dfb_pkg::*;
#(
  parameter int N = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        srst_n,
  input  logic        scan_en,

  // request from the APB domain
  input  logic        req,
  input  logic [11:0] req_addr,
  input  logic        req_write,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,

  // settings
  output logic        ctrl_enable,
  output logic        ctrl_coef_set,
  output logic [3:0]  ctrl_det_shift,
  output logic [95:0] noise_scale,

  // status events
  input  logic        err_gap,
  input  logic        err_beam,
  input  logic        err_disabled,
  input  logic        err_partial,
  input  logic        err_overrun,
  input  logic        acc_clamp,
  input  logic        rd_clamp,
  input  logic        rd_busy,
  input  logic        rd_done,

  // table lookup warning
  input  logic        lookup_next,
  input  logic [7:0]  lookup_addr,

  // coefficient access through the filter
  output logic        coef_req,
  output logic        coef_write,
  output logic [7:0]  coef_addr,
  output logic [31:0] coef_wdata,
  input  logic        coef_done,
  input  logic [31:0] coef_rdata,

  // u_table port 0
  output logic        table_en,
  output logic        table_write,
  output logic [7:0]  table_addr,
  output logic [31:0] table_wdata,
  input  logic [31:0] table_rdata
);

  localparam logic [15:0] SCALE_RESET = 16'h0100;

  // register offsets, in words
  localparam logic [7:0] CTRL_WORD         = 8'd0;
  localparam logic [7:0] STATUS_WORD       = 8'd1;
  localparam logic [7:0] INTEGRATIONS_WORD = 8'd2;
  localparam logic [7:0] NOISE_SCALE_WORD  = 8'd4;
  localparam logic [7:0] PARAMS_WORD       = 8'd12;

  // ==========================================================================
  // Request synchronizer
  // ==========================================================================
  // The low level of req is synchronized, so the synchronizer reads req as
  // high out of reset and the core waits to see it low before it acts.
  // The synchronizer and the handshake clear on srst_n, which changes only
  // at clock edges, because both feed the TABLE and COEF write side.

  logic req_low;
  logic req_seen;

  dfb_sync2 u_req (
    .clk   (clk),
    .rst_n (srst_n),
    .d     (~req),
    .q     (req_low)
  );

  assign req_seen = ~req_low;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic       register_space;
  logic       table_space;
  logic       coef_space;
  logic [7:0] word;
  logic       ctrl_hit;
  logic       status_hit;
  logic       integrations_hit;
  logic       params_hit;
  logic [5:0] noise_hit;

  assign register_space   = req_addr[11:10] == 2'b00;
  assign table_space      = req_addr[11:10] == 2'b01;
  assign coef_space       = req_addr[11:10] == 2'b10;
  assign word             = req_addr[9:2];
  assign ctrl_hit         = word == CTRL_WORD;
  assign status_hit       = word == STATUS_WORD;
  assign integrations_hit = word == INTEGRATIONS_WORD;
  assign params_hit       = word == PARAMS_WORD;

  always_comb begin
    for (int beam = 0; beam < BEAMS; beam++) begin
      noise_hit[beam] = word == NOISE_SCALE_WORD + 8'(beam);
    end
  end

  // ==========================================================================
  // Handshake state machine
  // ==========================================================================

  typedef enum logic [1:0] {
    WAIT_LOW = 2'b00,
    IDLE     = 2'b01,
    ACCESS   = 2'b10,
    ACKED    = 2'b11
  } handshake_t;

  typedef enum logic [2:0] {
    MEMORY_IDLE    = 3'd0,
    TABLE_HOLD     = 3'd1,
    TABLE_ISSUE    = 3'd2,
    TABLE_WAIT     = 3'd3,
    TABLE_READ     = 3'd4,
    COEF_WAIT      = 3'd5
  } memory_t;

  handshake_t  handshake;
  memory_t     memory;
  logic        memory_done;
  logic [31:0] memory_rdata;
  logic        register_access;
  logic        memory_start;
  logic        register_write;
  logic [31:0] register_rdata;

  assign register_access = handshake == IDLE && req_seen && register_space;
  assign memory_start    = handshake == IDLE && req_seen && !register_space && memory == MEMORY_IDLE;
  assign register_write  = register_access && req_write;

  always_ff @(posedge clk or negedge srst_n) begin
    if (!srst_n) begin
      handshake <= WAIT_LOW;
      ack       <= 1'b0;
    end else begin
      case (handshake)
        WAIT_LOW: begin
          if (!req_seen) begin
            handshake <= IDLE;
          end
        end

        IDLE: begin
          if (register_access) begin
            handshake <= ACKED;
            ack       <= 1'b1;
          end else if (memory_start) begin
            handshake <= ACCESS;
          end
        end

        ACCESS: begin
          if (!req_seen) begin
            handshake <= IDLE;
          end else if (memory_done) begin
            handshake <= ACKED;
            ack       <= 1'b1;
          end
        end

        default: begin
          if (!req_seen) begin
            handshake <= IDLE;
            ack       <= 1'b0;
          end
        end
      endcase
    end
  end

  // read data
  // The word is not reset. The slave can see an ack raised just before a
  // core reset and take the word after the reset has cleared ack, so the
  // word must stay until the next read replaces it.
  always_ff @(posedge clk) begin
    if (register_access && !req_write) begin
      ack_rdata <= register_rdata;
    end else if (handshake == ACCESS && req_seen && memory_done && !req_write) begin
      ack_rdata <= memory_rdata;
    end
  end

  // ==========================================================================
  // Memory access
  // ==========================================================================
  // These flops drive u_table port 0 and the coefficient request, so they
  // take the synchronous reset. An asynchronous reset could move an SRAM
  // select or write enable between clock edges and corrupt a word.

  logic table_hazard;
  logic table_go;

  assign table_hazard = req_write && lookup_next && lookup_addr == word;
  assign table_go     = !table_hazard;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      memory      <= MEMORY_IDLE;
      table_en    <= 1'b0;
      table_write <= 1'b0;
      coef_req    <= 1'b0;
      memory_done <= 1'b0;
    end else begin
      memory_done <= 1'b0;
      case (memory)
        MEMORY_IDLE: begin
          if (memory_start && table_space) begin
            if (table_go) begin
              memory      <= TABLE_ISSUE;
              table_en    <= 1'b1;
              table_write <= req_write;
            end else begin
              memory <= TABLE_HOLD;
            end
          end else if (memory_start && coef_space) begin
            memory   <= COEF_WAIT;
            coef_req <= 1'b1;
          end
        end

        TABLE_HOLD: begin
          if (!req_seen) begin
            memory <= MEMORY_IDLE;
          end else if (table_go) begin
            memory      <= TABLE_ISSUE;
            table_en    <= 1'b1;
            table_write <= req_write;
          end
        end

        TABLE_ISSUE: begin
          memory      <= TABLE_WAIT;
          table_en    <= 1'b0;
          table_write <= 1'b0;
        end

        TABLE_WAIT: begin
          memory <= TABLE_READ;
        end

        TABLE_READ: begin
          memory      <= MEMORY_IDLE;
          memory_done <= 1'b1;
        end

        COEF_WAIT: begin
          if (coef_done) begin
            memory      <= MEMORY_IDLE;
            coef_req    <= 1'b0;
            memory_done <= 1'b1;
          end else if (!req_seen) begin
            memory   <= MEMORY_IDLE;
            coef_req <= 1'b0;
          end
        end

        default: begin
          memory      <= MEMORY_IDLE;
          table_en    <= 1'b0;
          table_write <= 1'b0;
          coef_req    <= 1'b0;
        end
      endcase
    end
  end

  // access fields, stable while the access is held
  always_ff @(posedge clk) begin
    if (memory_start) begin
      table_addr  <= word;
      table_wdata <= req_wdata;
      coef_write  <= req_write;
      coef_addr   <= word;
      coef_wdata  <= req_wdata;
    end
  end

  // read word
  always_ff @(posedge clk) begin
    if (memory == TABLE_READ) begin
      memory_rdata <= table_rdata;
    end else if (memory == COEF_WAIT && coef_done) begin
      memory_rdata <= coef_rdata;
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================
  // Each bank runs on its own gated clock, opened by a write to it. The
  // gates are also open during reset, so the banks take their reset values
  // even in a two-state simulation that starts with the reset already low.

  logic ctrl_clock;

  dfb_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      ((register_write && ctrl_hit) || !rst_n),
    .test_enable (scan_en),
    .gclk        (ctrl_clock)
  );

  always_ff @(posedge ctrl_clock or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable    <= 1'b0;
      ctrl_coef_set  <= 1'b0;
      ctrl_det_shift <= '0;
    end else begin
      ctrl_enable    <= req_wdata[0];
      ctrl_coef_set  <= req_wdata[1];
      ctrl_det_shift <= req_wdata[7:4];
    end
  end

  for (genvar beam = 0; beam < BEAMS; beam++) begin : g_noise
    logic        scale_clock;
    logic [15:0] scale;

    dfb_clock_gate u_gate (
      .clk         (clk),
      .enable      ((register_write && noise_hit[beam]) || !rst_n),
      .test_enable (scan_en),
      .gclk        (scale_clock)
    );

    always_ff @(posedge scale_clock or negedge rst_n) begin
      if (!rst_n) begin
        scale <= SCALE_RESET;
      end else begin
        scale <= req_wdata[15:0];
      end
    end

    assign noise_scale[16*beam +: 16] = scale;
  end

  // ==========================================================================
  // Status and counter
  // ==========================================================================

  logic [5:0]  status_events;
  logic [5:0]  status_sticky;
  logic [5:0]  status_clear;
  logic [31:0] integrations;

  assign status_events = {acc_clamp || rd_clamp, err_overrun, err_partial, err_disabled, err_beam, err_gap};
  assign status_clear  = (register_write && status_hit) ? req_wdata[5:0] : 6'b0;

  // A new event wins over a clear in the same cycle, so none is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_sticky <= '0;
    end else begin
      status_sticky <= (status_sticky & ~status_clear) | status_events;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrations <= '0;
    end else if (rd_done) begin
      integrations <= integrations + 1'b1;
    end
  end

  // ==========================================================================
  // Read mux
  // ==========================================================================

  always_comb begin
    register_rdata = '0;
    if (ctrl_hit) begin
      register_rdata[0]   = ctrl_enable;
      register_rdata[1]   = ctrl_coef_set;
      register_rdata[7:4] = ctrl_det_shift;
    end
    if (status_hit) begin
      register_rdata[5:0] = status_sticky;
      register_rdata[8]   = rd_busy;
    end
    if (integrations_hit) begin
      register_rdata = integrations;
    end
    for (int beam = 0; beam < BEAMS; beam++) begin
      if (noise_hit[beam]) begin
        register_rdata[15:0] = noise_scale[16*beam +: 16];
      end
    end
    if (params_hit) begin
      register_rdata[7:0] = 8'(N);
    end
  end

endmodule
