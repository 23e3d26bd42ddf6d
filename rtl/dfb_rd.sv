// ============================================================================
// dfb_rd.sv : cell readout with noise subtraction
// ============================================================================
module dfb_rd
  import dfb_pkg::*;
#(
  parameter  int N          = 64,
  localparam int LOG2N      = $clog2(N),
  localparam int BANK_WIDTH = LOG2N + 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // spectrum arrivals
  input  logic                   out_valid,
  input  logic                   out_first,
  input  logic                   out_last,
  input  logic [LOG2N-1:0]       out_bin,
  input  logic [2:0]             out_beam,
  input  logic                   out_rxonly,

  // sequencer
  input  logic                   seq_frame_done,
  input  logic                   seq_flag,
  input  logic                   seq_flag_pair,
  input  logic [95:0]            noise_scale,

  // accumulator
  input  logic [30:0]            acc_sum,
  input  logic [1:0]             acc_pending,
  input  logic [23:0]            acc_touched,
  output logic                   read_sig,
  output logic                   read_noise,
  output logic                   read_pair,
  output logic [BANK_WIDTH-1:0]  read_addr,

  // bank read data
  input  logic [31:0]            sig0_rd_rdata,
  input  logic [31:0]            sig1_rd_rdata,
  input  logic [31:0]            noise0_rd_rdata,
  input  logic [31:0]            noise1_rd_rdata,

  // cells
  output logic                   cel_valid,
  output logic [31:0]            cel_data,
  output logic [2:0]             cel_beam,
  output logic [5:0]             cel_bin,
  output logic                   rd_busy,
  output logic                   rd_done,
  output logic                   rd_clamp
);

  // ==========================================================================
  // Readout clock
  // ==========================================================================

  logic gated_clk;

  dfb_clock_gate u_gate (
    .clk         (clk),
    .enable      (seq_flag || rd_busy),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  // ==========================================================================
  // Spectra in flight
  // ==========================================================================

  logic       arrival;
  logic [2:0] in_flight;
  logic [2:0] cut_count;

  assign arrival   = out_valid && out_first;
  assign cut_count = in_flight + 3'(seq_frame_done) - 3'(arrival);

  // A spectrum counts from its frame at the sequencer until its first bin
  // reaches the accumulator. A first bin in the flag cycle has reached it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= cut_count;
    end
  end

  // ==========================================================================
  // Readout control
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    WAIT = 2'd1,
    CUT  = 2'd2,
    READ = 2'd3
  } state_t;

  state_t           state;
  logic             finished_pair;
  logic [2:0]       countdown;
  logic [2:0]       skip_beam;
  logic [2:0]       beam_count;
  logic [LOG2N-1:0] position;

  logic             cut_start;
  logic             cut_bin;
  logic             cutting;
  logic             cut_valid_1;
  logic             cut_last_1;
  logic             cut_valid_2;
  logic             cut_last_2;
  logic [LOG2N-1:0] cut_bin_1;
  logic [LOG2N-1:0] cut_bin_2;
  logic [2:0]       cut_beam;
  logic             cut_noise;

  logic             request_cut;
  logic             request_read;
  logic [2:0]       last_beam;
  logic [2:0]       next_beam;
  logic [LOG2N-1:0] channel;

  // cut-through spectrum
  assign cut_start = state == CUT && arrival && countdown == 3'd1;
  assign cut_bin   = out_valid && (cut_start || cutting);

  // beam order
  assign last_beam = (skip_beam == 3'd5) ? 3'd4 : 3'd5;
  assign next_beam = (beam_count + 3'd1 == skip_beam) ? beam_count + 3'd2 : beam_count + 3'd1;

  always_comb begin
    for (int bit_index = 0; bit_index < LOG2N; bit_index++) begin
      channel[bit_index] = position[LOG2N-1-bit_index];
    end
  end

  // requests
  assign request_cut  = cut_valid_2;
  assign request_read = state == READ || (state == WAIT && !acc_pending[finished_pair]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      finished_pair <= 1'b0;
      countdown     <= '0;
      skip_beam     <= '0;
      beam_count    <= '0;
      position      <= '0;
      cutting       <= 1'b0;
      cut_valid_1   <= 1'b0;
      cut_last_1    <= 1'b0;
      cut_valid_2   <= 1'b0;
      cut_last_2    <= 1'b0;
    end else begin
      cutting     <= cut_bin && !out_last;
      cut_valid_1 <= cut_bin;
      cut_last_1  <= cut_bin && out_last;
      cut_valid_2 <= cut_valid_1;
      cut_last_2  <= cut_last_1;

      if (arrival && countdown != 3'd0) begin
        countdown <= countdown - 3'd1;
      end

      case (state)
        IDLE: begin
          if (seq_flag) begin
            finished_pair <= seq_flag_pair;
            countdown     <= cut_count;
            skip_beam     <= 3'd7;
            beam_count    <= 3'd0;
            position      <= '0;
            state         <= (cut_count != 3'd0) ? CUT : WAIT;
          end
        end
        CUT: begin
          if (cut_start) begin
            skip_beam  <= out_beam;
            beam_count <= (out_beam == 3'd0) ? 3'd1 : 3'd0;
          end
          if (cut_valid_2 && cut_last_2) begin
            state <= READ;
          end
        end
        default: begin
          if (request_read) begin
            position <= position + 1'b1;
            state    <= READ;
            if (&position) begin
              beam_count <= next_beam;
              if (beam_count == last_beam) begin
                state <= IDLE;
              end
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    cut_bin_1 <= out_bin;
    cut_bin_2 <= cut_bin_1;
    if (cut_start) begin
      cut_beam  <= out_beam;
      cut_noise <= out_rxonly;
    end
  end

  // The cut-through bin reads the other bank type, while the readout proper
  // reads both.
  assign read_sig   = request_read || (request_cut && cut_noise);
  assign read_noise = request_read || (request_cut && !cut_noise);
  assign read_pair  = finished_pair;
  assign read_addr  = request_cut ? {cut_beam, cut_bin_2} : {beam_count, channel};

  // ==========================================================================
  // Word pipeline
  // ==========================================================================

  logic             word_valid;
  logic             word_last;
  logic [2:0]       word_beam;
  logic [LOG2N-1:0] word_bin;

  assign word_valid = request_cut || request_read;
  assign word_last  = request_read && (&position) && beam_count == last_beam;
  assign word_beam  = request_cut ? cut_beam : beam_count;
  assign word_bin   = request_cut ? cut_bin_2 : channel;

  // stages 1 to 3 wait for the bank read
  logic [3:1]       stage_valid;
  logic [3:1]       stage_last;
  logic [3:1]       stage_cut;
  logic [2:0]       stage_beam [1:3];
  logic [LOG2N-1:0] stage_bin  [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_last  <= '0;
      stage_cut   <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], word_valid};
      stage_last  <= {stage_last[2:1], word_valid && word_last};
      stage_cut   <= {stage_cut[2:1], request_cut};
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_beam[1] <= word_beam;
    stage_bin[1]  <= word_bin;
    stage_beam[2] <= stage_beam[1];
    stage_bin[2]  <= stage_bin[1];
    stage_beam[3] <= stage_beam[2];
    stage_bin[3]  <= stage_bin[2];
  end

  // ==========================================================================
  // Operands
  // ==========================================================================

  logic [15:0] scale [BEAMS];
  logic [15:0] beam_scale;
  logic [7:0]  signal_row;
  logic [7:0]  noise_row;
  logic [30:0] signal_word;
  logic [30:0] noise_word;
  logic        signal_touched;
  logic        noise_touched;
  logic        signal_from_bank;
  logic        noise_from_bank;

  // noise scale at readout start
  always_ff @(posedge gated_clk) begin
    if (seq_flag) begin
      for (int beam = 0; beam < BEAMS; beam++) begin
        scale[beam] <= noise_scale[16*beam +: 16];
      end
    end
  end

  always_comb begin
    beam_scale = '0;
    for (int beam = 0; beam < BEAMS; beam++) begin
      if (stage_beam[3] == 3'(beam)) begin
        beam_scale = scale[beam];
      end
    end
  end

  // untouched banks read as zero
  assign signal_row     = 8'(acc_touched[12*finished_pair +: BEAMS]);
  assign noise_row      = 8'(acc_touched[12*finished_pair + BEAMS +: BEAMS]);
  assign signal_touched = signal_row[stage_beam[3]];
  assign noise_touched  = noise_row[stage_beam[3]];

  assign signal_from_bank = stage_valid[3] && signal_touched && !(stage_cut[3] && !cut_noise);
  assign noise_from_bank  = stage_valid[3] && noise_touched && !(stage_cut[3] && cut_noise);

  always_comb begin
    if (stage_cut[3] && !cut_noise) begin
      signal_word = acc_sum;
    end else if (!signal_touched) begin
      signal_word = '0;
    end else if (finished_pair) begin
      signal_word = sig1_rd_rdata[30:0];
    end else begin
      signal_word = sig0_rd_rdata[30:0];
    end

    if (stage_cut[3] && cut_noise) begin
      noise_word = acc_sum;
    end else if (!noise_touched) begin
      noise_word = '0;
    end else if (finished_pair) begin
      noise_word = noise1_rd_rdata[30:0];
    end else begin
      noise_word = noise0_rd_rdata[30:0];
    end
  end

  // ==========================================================================
  // Noise subtraction
  // ==========================================================================

  logic [4:0]       pipe_valid;
  logic [4:0]       pipe_last;
  logic [2:0]       pipe_beam [5];
  logic [LOG2N-1:0] pipe_bin  [5];
  logic [30:0]      pipe_signal [5];

  logic [30:0]      operand_noise;
  logic [15:0]      operand_scale;
  logic [15:0]      partial_0;
  logic [23:0]      partial_1;
  logic [23:0]      partial_2;
  logic [22:0]      partial_3;
  logic [24:0]      sum_low;
  logic [30:0]      sum_high;
  logic [38:0]      scaled;
  logic [24:0]      difference_low;
  logic [14:0]      scaled_high;

  logic [16:0]      difference_high;
  logic             word_clamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      pipe_last  <= '0;
    end else begin
      pipe_valid <= {pipe_valid[3:0], stage_valid[3]};
      pipe_last  <= {pipe_last[3:0], stage_last[3]};
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int stage = 1; stage < 5; stage++) begin
      pipe_beam[stage]   <= pipe_beam[stage-1];
      pipe_bin[stage]    <= pipe_bin[stage-1];
      pipe_signal[stage] <= pipe_signal[stage-1];
    end

    // operands
    pipe_beam[0]   <= stage_beam[3];
    pipe_bin[0]    <= stage_bin[3];
    pipe_signal[0] <= signal_word;
    operand_noise  <= noise_word;
    operand_scale  <= beam_scale;

    // byte products, the lowest already over 256
    partial_0 <= 16'((24'(operand_scale) * 24'(operand_noise[7:0])) >> 8);
    partial_1 <= operand_scale * operand_noise[15:8];
    partial_2 <= operand_scale * operand_noise[23:16];
    partial_3 <= operand_scale * operand_noise[30:24];

    // pair sums
    sum_low  <= 25'(partial_1) + 25'(partial_0);
    sum_high <= 31'(partial_2) + (31'(partial_3) << 8);

    // product over 256
    scaled <= {sum_high + 31'(sum_low[24:8]), sum_low[7:0]};

    // low half of the difference
    difference_low <= {1'b0, pipe_signal[3][23:0]} - {1'b0, scaled[23:0]};
    scaled_high    <= scaled[38:24];
  end

  // high half of the difference
  assign difference_high = 17'(pipe_signal[4][30:24]) - 17'(scaled_high) - 17'(difference_low[24]);

  // ==========================================================================
  // Cells
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cel_valid <= 1'b0;
      rd_done   <= 1'b0;
      rd_busy   <= 1'b0;
    end else begin
      cel_valid <= pipe_valid[4];
      rd_done   <= pipe_valid[4] && pipe_last[4];
      if (seq_flag) begin
        rd_busy <= 1'b1;
      end else if (rd_done) begin
        rd_busy <= 1'b0;
      end
    end
  end

  // The echo sum is below 2^31 and the scaled noise is never negative, so
  // only the negative limit can be reached.
  assign word_clamp = difference_high[16] && !(&difference_high[15:7]);
  assign rd_clamp   = pipe_valid[4] && word_clamp;

  always_ff @(posedge gated_clk) begin
    cel_beam <= pipe_beam[4];
    cel_bin  <= 6'(pipe_bin[4]);
    if (word_clamp) begin
      cel_data <= 32'h8000_0000;
    end else begin
      cel_data <= {difference_high[7:0], difference_low[23:0]};
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      flag_idle : assert (!(seq_flag && rd_busy))
        else $error("integration end honoured during a readout");

      cut_unbroken : assert (!(cutting && !out_valid))
        else $error("cut-through spectrum broken off");

      signal_limit : assert (!(signal_from_bank && (finished_pair ? sig1_rd_rdata[31] : sig0_rd_rdata[31])))
        else $error("signal sum above 2^31 - 1");

      noise_limit : assert (!(noise_from_bank && (finished_pair ? noise1_rd_rdata[31] : noise0_rd_rdata[31])))
        else $error("noise sum above 2^31 - 1");

      frame_count : assert (!(arrival && cut_count == 3'd7))
        else $error("spectrum reached the accumulator without a frame");
    end
  end

endmodule
