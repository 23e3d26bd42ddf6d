// ============================================================================
// dfb_acc.sv : signal and noise power accumulator
// ============================================================================
module dfb_acc
  import dfb_pkg::*;
#(
  parameter  int N          = 64,
  localparam int LOG2N      = $clog2(N),
  localparam int BANK_WIDTH = LOG2N + 3
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // spectrum from the FFT
  input  logic                   out_valid,
  input  logic                   out_first,
  input  logic [LOG2N-1:0]       out_bin,
  input  logic [2:0]             out_beam,
  input  logic                   out_rxonly,
  input  logic                   out_pair,
  input  logic [30:0]            det_power,
  input  logic                   det_clamp,

  // integration end
  input  logic                   seq_flag,
  input  logic                   seq_flag_pair,

  // readout access
  input  logic                   read_sig,
  input  logic                   read_noise,
  input  logic                   read_pair,
  input  logic [BANK_WIDTH-1:0]  read_addr,
  output logic [30:0]            acc_sum,
  output logic [1:0]             acc_pending,
  output logic [23:0]            acc_touched,
  output logic                   acc_clamp,

  // signal bank, pair 0
  output logic                   sig0_rw_en,
  output logic                   sig0_rw_write,
  output logic [BANK_WIDTH-1:0]  sig0_rw_addr,
  output logic [31:0]            sig0_rw_wdata,
  output logic                   sig0_rd_en,
  output logic [BANK_WIDTH-1:0]  sig0_rd_addr,
  input  logic [31:0]            sig0_rd_rdata,

  // signal bank, pair 1
  output logic                   sig1_rw_en,
  output logic                   sig1_rw_write,
  output logic [BANK_WIDTH-1:0]  sig1_rw_addr,
  output logic [31:0]            sig1_rw_wdata,
  output logic                   sig1_rd_en,
  output logic [BANK_WIDTH-1:0]  sig1_rd_addr,
  input  logic [31:0]            sig1_rd_rdata,

  // noise bank, pair 0
  output logic                   noise0_rw_en,
  output logic                   noise0_rw_write,
  output logic [BANK_WIDTH-1:0]  noise0_rw_addr,
  output logic [31:0]            noise0_rw_wdata,
  output logic                   noise0_rd_en,
  output logic [BANK_WIDTH-1:0]  noise0_rd_addr,
  input  logic [31:0]            noise0_rd_rdata,

  // noise bank, pair 1
  output logic                   noise1_rw_en,
  output logic                   noise1_rw_write,
  output logic [BANK_WIDTH-1:0]  noise1_rw_addr,
  output logic [31:0]            noise1_rw_wdata,
  output logic                   noise1_rd_en,
  output logic [BANK_WIDTH-1:0]  noise1_rd_addr,
  input  logic [31:0]            noise1_rd_rdata
);

  // ==========================================================================
  // First-touch flags
  // ==========================================================================

  // touched[pair][type][beam], type 0 signal and 1 noise
  logic [1:0][1:0][BEAMS-1:0] touched;
  logic [7:0]                 touched_row;
  logic                       arrival;
  logic                       first_touch;

  assign arrival     = out_valid && out_first;
  assign touched_row = 8'(touched[out_pair][out_rxonly]);
  assign first_touch = !touched_row[out_beam];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      touched <= '0;
    end else begin
      if (seq_flag) begin
        touched[!seq_flag_pair] <= '0;
      end
      if (arrival && out_beam < 3'(BEAMS)) begin
        touched[out_pair][out_rxonly][out_beam] <= 1'b1;
      end
    end
  end

  assign acc_touched = touched;

  // ==========================================================================
  // Read stages
  // ==========================================================================

  logic [BANK_WIDTH-1:0] bank_addr;
  logic                  spectrum_first;

  // Every bin of a spectrum follows the decision taken at its first bin.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_first <= 1'b0;
    end else if (arrival) begin
      spectrum_first <= first_touch;
    end
  end

  assign bank_addr = {out_beam, out_bin};

  logic                  valid_1;
  logic                  noise_1;
  logic                  pair_1;
  logic                  first_1;
  logic [BANK_WIDTH-1:0] addr_1;

  logic                  valid_2;
  logic                  noise_2;
  logic                  pair_2;
  logic                  first_2;
  logic [BANK_WIDTH-1:0] addr_2;

  logic                  valid_3;
  logic                  noise_3;
  logic                  pair_3;
  logic                  first_3;
  logic [BANK_WIDTH-1:0] addr_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_1 <= out_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    noise_1 <= out_rxonly;
    pair_1  <= out_pair;
    first_1 <= arrival ? first_touch : spectrum_first;
    addr_1  <= bank_addr;
    noise_2 <= noise_1;
    pair_2  <= pair_1;
    first_2 <= first_1;
    addr_2  <= addr_1;
    noise_3 <= noise_2;
    pair_3  <= pair_2;
    first_3 <= first_2;
    addr_3  <= addr_2;
  end

  // ==========================================================================
  // Bank read ports
  // ==========================================================================

  // Port 1 of a bank serves the accumulator while its pair is active and the
  // readout once the pair is finished, so the two never meet on one bank.
  logic [1:0][1:0]       acc_read;
  logic [1:0][1:0]       readout_read;
  logic [1:0][1:0]       port_en;
  logic [BANK_WIDTH-1:0] port_addr [2][2];

  always_comb begin
    for (int kind = 0; kind < 2; kind++) begin
      for (int pair = 0; pair < 2; pair++) begin
        acc_read[kind][pair] = out_valid && (out_rxonly == kind[0]) && (out_pair == pair[0]);
        readout_read[kind][pair] = (kind == 0 ? read_sig : read_noise) && (read_pair == pair[0]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_en <= '0;
    end else begin
      port_en <= acc_read | readout_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int kind = 0; kind < 2; kind++) begin
      for (int pair = 0; pair < 2; pair++) begin
        port_addr[kind][pair] <= acc_read[kind][pair] ? bank_addr : read_addr;
      end
    end
  end

  assign sig0_rd_en     = port_en[0][0];
  assign sig1_rd_en     = port_en[0][1];
  assign noise0_rd_en   = port_en[1][0];
  assign noise1_rd_en   = port_en[1][1];
  assign sig0_rd_addr   = port_addr[0][0];
  assign sig1_rd_addr   = port_addr[0][1];
  assign noise0_rd_addr = port_addr[1][0];
  assign noise1_rd_addr = port_addr[1][1];

  // ==========================================================================
  // Saturating add
  // ==========================================================================

  logic [31:0] old_word;
  logic [30:0] old_sum;
  logic [16:0] low_sum;

  logic                  valid_4;
  logic                  noise_4;
  logic                  pair_4;
  logic [BANK_WIDTH-1:0] addr_4;
  logic [16:0]           low_4;
  logic [14:0]           old_high_4;
  logic [14:0]           power_high_4;

  logic [15:0] high_sum;

  // old word
  always_comb begin
    case ({noise_3, pair_3})
      2'b00:   old_word = sig0_rd_rdata;
      2'b01:   old_word = sig1_rd_rdata;
      2'b10:   old_word = noise0_rd_rdata;
      default: old_word = noise1_rd_rdata;
    endcase
  end

  // The first spectrum writes its power, so no bank is ever cleared.
  assign old_sum = first_3 ? 31'd0 : old_word[30:0];
  assign low_sum = {1'b0, old_sum[15:0]} + {1'b0, det_power[15:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    noise_4      <= noise_3;
    pair_4       <= pair_3;
    addr_4       <= addr_3;
    low_4        <= low_sum;
    old_high_4   <= old_sum[30:16];
    power_high_4 <= det_power[30:16];
  end

  // upper half and limit
  assign high_sum = {1'b0, old_high_4} + {1'b0, power_high_4} + 16'(low_4[16]);

  // ==========================================================================
  // Bank write ports
  // ==========================================================================

  logic [1:0][1:0]       write_en;
  logic [BANK_WIDTH-1:0] write_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= '0;
    end else begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int pair = 0; pair < 2; pair++) begin
          write_en[kind][pair] <= valid_4 && (noise_4 == kind[0]) && (pair_4 == pair[0]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= addr_4;
    if (high_sum[15]) begin
      acc_sum <= 31'h7FFF_FFFF;
    end else begin
      acc_sum <= {high_sum[14:0], low_4[15:0]};
    end
  end

  // The detector decides its limit for a bin two cycles after the bin
  // arrives, so its clamp counts with valid_2, and the sum's with valid_4.
  assign acc_clamp = (valid_2 && det_clamp) || (valid_4 && high_sum[15]);

  assign sig0_rw_en      = write_en[0][0];
  assign sig1_rw_en      = write_en[0][1];
  assign noise0_rw_en    = write_en[1][0];
  assign noise1_rw_en    = write_en[1][1];
  assign sig0_rw_write   = 1'b1;
  assign sig1_rw_write   = 1'b1;
  assign noise0_rw_write = 1'b1;
  assign noise1_rw_write = 1'b1;
  assign sig0_rw_addr    = write_addr;
  assign sig1_rw_addr    = write_addr;
  assign noise0_rw_addr  = write_addr;
  assign noise1_rw_addr  = write_addr;
  assign sig0_rw_wdata   = {1'b0, acc_sum};
  assign sig1_rw_wdata   = {1'b0, acc_sum};
  assign noise0_rw_wdata = {1'b0, acc_sum};
  assign noise1_rw_wdata = {1'b0, acc_sum};

  // ==========================================================================
  // Pending spectra
  // ==========================================================================

  // A pair is pending while any of its bins is still ahead of the write port.
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      acc_pending[pair] = (out_valid && out_pair == pair[0])
                       || (valid_1 && pair_1 == pair[0])
                       || (valid_2 && pair_2 == pair[0])
                       || (valid_3 && pair_3 == pair[0])
                       || (valid_4 && pair_4 == pair[0]);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      port_owner : assert ((acc_read & readout_read) == '0)
        else $error("bank read port wanted by accumulator and readout");

      stored_limit : assert (!(valid_3 && !first_3 && old_word[31]))
        else $error("stored sum above 2^31 - 1 at address %0d", addr_3);

      beam_range : assert (!(arrival && out_beam >= 3'(BEAMS)))
        else $error("spectrum of beam %0d", out_beam);
    end
  end

endmodule
