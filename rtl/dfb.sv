// ============================================================================
// dfb.sv : Doppler filter-bank processor top level
// ============================================================================
module dfb
  import dfb_pkg::*;
#(
  parameter int N = 64
) (
  // core clock and reset
  input  logic               core_clk,
  input  logic               core_rst_n,

  // west samples
  input  logic               smp_valid,
  input  logic signed [11:0] smp_i,
  input  logic signed [11:0] smp_q,
  input  logic [2:0]         smp_beam,
  input  logic [4:0]         smp_orbit,
  input  logic               smp_rxonly,
  input  logic               smp_intend,

  // east cells
  output logic               cel_valid,
  output logic signed [31:0] cel_data,
  output logic [2:0]         cel_beam,
  output logic [5:0]         cel_bin,

  // APB
  input  logic               apb_pclk,
  input  logic               apb_presetn,
  input  logic               apb_psel,
  input  logic               apb_penable,
  input  logic               apb_pwrite,
  input  logic [11:0]        apb_paddr,
  input  logic [31:0]        apb_pwdata,
  output logic [31:0]        apb_prdata,
  output logic               apb_pready,
  output logic               apb_pslverr,

  // test
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic [7:0]         scan_in,
  output logic [7:0]         scan_out
);

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int LOG2N      = $clog2(N);
  localparam int BANK_WIDTH = LOG2N + 3;

  // Only 32 and 64 channels fit the memories, the twiddle table and cel_bin.
  if (N != 32 && N != 64) begin : g_channels
    $error("dfb: N = %0d, must be 32 or 64", N);
  end

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic rst_n;
  logic srst_n;
  logic apb_rst_n;
  logic apb_srst_n;

  dfb_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n_in   (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (rst_n),
    .srst_n_out (srst_n)
  );

  dfb_reset_sync u_apb_reset (
    .clk        (apb_pclk),
    .rst_n_in   (apb_presetn),
    .test_mode  (test_mode),
    .rst_n_out  (apb_rst_n),
    .srst_n_out (apb_srst_n)
  );

  // ==========================================================================
  // Nets between units
  // ==========================================================================

  // configuration and status
  logic        ctrl_enable;
  logic        ctrl_coef_set;
  logic [3:0]  ctrl_det_shift;
  logic [95:0] noise_scale;
  logic        err_gap;
  logic        err_beam;
  logic        err_disabled;
  logic        err_partial;
  logic        err_overrun;
  logic        rd_busy;
  logic        rd_done;
  logic        rd_clamp;

  // table lookup and coefficient access
  logic        lookup_next;
  logic [7:0]  lookup_addr;
  logic        coef_req;
  logic        coef_write;
  logic [7:0]  coef_addr;
  logic [31:0] coef_wdata;
  logic        coef_done;
  logic [31:0] coef_rdata;

  // APB crossing
  logic        req;
  logic [11:0] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;

  // filter to FFT
  logic                   pfb_valid;
  logic                   pfb_first;
  logic                   pfb_frame_done;
  logic [TAGW-1:0]        pfb_tag;
  logic signed [15:0]     pfb_re;
  logic signed [15:0]     pfb_im;

  // FFT to back end
  logic                   fft_valid;
  logic                   fft_first;
  logic                   fft_last;
  logic [LOG2N-1:0]       fft_bin;
  logic [TAGW-1:0]        fft_tag;
  logic signed [17:0]     fft_re;
  logic signed [17:0]     fft_im;

  // sequencer to back end
  logic                   seq_frame_done;
  logic                   seq_flag;
  logic                   seq_flag_pair;

  // ==========================================================================
  // SRAMs
  // ==========================================================================

  // tracking table
  logic        table_rw_en;
  logic        table_rw_write;
  logic [7:0]  table_rw_addr;
  logic [31:0] table_rw_wdata;
  logic [31:0] table_rw_rdata;
  logic        table_rd_en;
  logic [7:0]  table_rd_addr;
  logic [31:0] table_rd_rdata;

  dfb_sram_256x32 u_table (
    .clk      (core_clk),
    .rw_en    (table_rw_en),
    .rw_write (table_rw_write),
    .rw_addr  (table_rw_addr),
    .rw_wdata (table_rw_wdata),
    .rw_rdata (table_rw_rdata),
    .rd_en    (table_rd_en),
    .rd_addr  (table_rd_addr),
    .rd_rdata (table_rd_rdata)
  );

  // history banks
  logic        hist0_rw_en;
  logic        hist0_rw_write;
  logic [7:0]  hist0_rw_addr;
  logic [31:0] hist0_rw_wdata;
  logic [31:0] hist0_rw_rdata;
  logic        hist0_rd_en;
  logic [7:0]  hist0_rd_addr;
  logic [31:0] hist0_rd_rdata;
  logic        hist1_rw_en;
  logic        hist1_rw_write;
  logic [7:0]  hist1_rw_addr;
  logic [31:0] hist1_rw_wdata;
  logic [31:0] hist1_rw_rdata;
  logic        hist1_rd_en;
  logic [7:0]  hist1_rd_addr;
  logic [31:0] hist1_rd_rdata;
  logic        hist2_rw_en;
  logic        hist2_rw_write;
  logic [7:0]  hist2_rw_addr;
  logic [31:0] hist2_rw_wdata;
  logic [31:0] hist2_rw_rdata;
  logic        hist2_rd_en;
  logic [7:0]  hist2_rd_addr;
  logic [31:0] hist2_rd_rdata;

  dfb_sram_256x32 u_hist0 (
    .clk      (core_clk),
    .rw_en    (hist0_rw_en),
    .rw_write (hist0_rw_write),
    .rw_addr  (hist0_rw_addr),
    .rw_wdata (hist0_rw_wdata),
    .rw_rdata (hist0_rw_rdata),
    .rd_en    (hist0_rd_en),
    .rd_addr  (hist0_rd_addr),
    .rd_rdata (hist0_rd_rdata)
  );

  dfb_sram_256x32 u_hist1 (
    .clk      (core_clk),
    .rw_en    (hist1_rw_en),
    .rw_write (hist1_rw_write),
    .rw_addr  (hist1_rw_addr),
    .rw_wdata (hist1_rw_wdata),
    .rw_rdata (hist1_rw_rdata),
    .rd_en    (hist1_rd_en),
    .rd_addr  (hist1_rd_addr),
    .rd_rdata (hist1_rd_rdata)
  );

  dfb_sram_256x32 u_hist2 (
    .clk      (core_clk),
    .rw_en    (hist2_rw_en),
    .rw_write (hist2_rw_write),
    .rw_addr  (hist2_rw_addr),
    .rw_wdata (hist2_rw_wdata),
    .rw_rdata (hist2_rw_rdata),
    .rd_en    (hist2_rd_en),
    .rd_addr  (hist2_rd_addr),
    .rd_rdata (hist2_rd_rdata)
  );

  // coefficients
  logic        coef_rw_en;
  logic        coef_rw_write;
  logic [7:0]  coef_rw_addr;
  logic [31:0] coef_rw_wdata;
  logic [31:0] coef_rw_rdata;
  logic        coef_rd_en;
  logic [7:0]  coef_rd_addr;
  logic [31:0] coef_rd_rdata;

  dfb_sram_256x32 u_coef (
    .clk      (core_clk),
    .rw_en    (coef_rw_en),
    .rw_write (coef_rw_write),
    .rw_addr  (coef_rw_addr),
    .rw_wdata (coef_rw_wdata),
    .rw_rdata (coef_rw_rdata),
    .rd_en    (coef_rd_en),
    .rd_addr  (coef_rd_addr),
    .rd_rdata (coef_rd_rdata)
  );

  // Accumulator banks hold 8N words, in a 512-word part at N = 64 and a
  // 256-word part at N = 32. Each bank is written out in a generate block
  // named as its instance, macro and read capture included, because
  // synthesis adds a block's name to every flattened name below it. At
  // N = 64 the netlist then keeps the names of the released one, which
  // equivalence and sign-off match register by register.

  // signal banks
  logic                  sig0_rw_en;
  logic                  sig0_rw_write;
  logic [BANK_WIDTH-1:0] sig0_rw_addr;
  logic [31:0]           sig0_rw_wdata;
  logic                  sig0_rd_en;
  logic [BANK_WIDTH-1:0] sig0_rd_addr;
  logic [31:0]           sig0_rd_rdata;
  logic                  sig1_rw_en;
  logic                  sig1_rw_write;
  logic [BANK_WIDTH-1:0] sig1_rw_addr;
  logic [31:0]           sig1_rw_wdata;
  logic                  sig1_rd_en;
  logic [BANK_WIDTH-1:0] sig1_rd_addr;
  logic [31:0]           sig1_rd_rdata;

  if (N == 64) begin : u_sig0
    logic [31:0] macro_rd_dout;
    logic [31:0] rd_rdata;

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
      .clk0   (core_clk),
      .csb0   (~sig0_rw_en),
      .web0   (~sig0_rw_write),
      .wmask0 (4'b1111),
      .addr0  (sig0_rw_addr),
      .din0   (sig0_rw_wdata),
      .dout0  (),
      .clk1   (core_clk),
      .csb1   (~sig0_rd_en),
      .addr1  (sig0_rd_addr),
      .dout1  (macro_rd_dout)
    );

    always_ff @(posedge core_clk) begin
      rd_rdata <= macro_rd_dout;
    end

    assign sig0_rd_rdata = rd_rdata;
  end else begin : u_sig0
    logic [31:0] macro_rd_dout;
    logic [31:0] rd_rdata;

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
      .clk0   (core_clk),
      .csb0   (~sig0_rw_en),
      .web0   (~sig0_rw_write),
      .wmask0 (4'b1111),
      .addr0  (sig0_rw_addr),
      .din0   (sig0_rw_wdata),
      .dout0  (),
      .clk1   (core_clk),
      .csb1   (~sig0_rd_en),
      .addr1  (sig0_rd_addr),
      .dout1  (macro_rd_dout)
    );

    always_ff @(posedge core_clk) begin
      rd_rdata <= macro_rd_dout;
    end

    assign sig0_rd_rdata = rd_rdata;
  end

  if (N == 64) begin : u_sig1
    logic [31:0] macro_rd_dout;
    logic [31:0] rd_rdata;

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
      .clk0   (core_clk),
      .csb0   (~sig1_rw_en),
      .web0   (~sig1_rw_write),
      .wmask0 (4'b1111),
      .addr0  (sig1_rw_addr),
      .din0   (sig1_rw_wdata),
      .dout0  (),
      .clk1   (core_clk),
      .csb1   (~sig1_rd_en),
      .addr1  (sig1_rd_addr),
      .dout1  (macro_rd_dout)
    );

    always_ff @(posedge core_clk) begin
      rd_rdata <= macro_rd_dout;
    end

    assign sig1_rd_rdata = rd_rdata;
  end else begin : u_sig1
    logic [31:0] macro_rd_dout;
    logic [31:0] rd_rdata;

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
      .clk0   (core_clk),
      .csb0   (~sig1_rw_en),
      .web0   (~sig1_rw_write),
      .wmask0 (4'b1111),
      .addr0  (sig1_rw_addr),
      .din0   (sig1_rw_wdata),
      .dout0  (),
      .clk1   (core_clk),
      .csb1   (~sig1_rd_en),
      .addr1  (sig1_rd_addr),
      .dout1  (macro_rd_dout)
    );

    always_ff @(posedge core_clk) begin
      rd_rdata <= macro_rd_dout;
    end

    assign sig1_rd_rdata = rd_rdata;
  end

  // noise banks
  logic                  noise0_rw_en;
  logic                  noise0_rw_write;
  logic [BANK_WIDTH-1:0] noise0_rw_addr;
  logic [31:0]           noise0_rw_wdata;
  logic                  noise0_rd_en;
  logic [BANK_WIDTH-1:0] noise0_rd_addr;
  logic [31:0]           noise0_rd_rdata;
  logic                  noise1_rw_en;
  logic                  noise1_rw_write;
  logic [BANK_WIDTH-1:0] noise1_rw_addr;
  logic [31:0]           noise1_rw_wdata;
  logic                  noise1_rd_en;
  logic [BANK_WIDTH-1:0] noise1_rd_addr;
  logic [31:0]           noise1_rd_rdata;

  if (N == 64) begin : u_noise0
    logic [31:0] macro_rd_dout;
    logic [31:0] rd_rdata;

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
      .clk0   (core_clk),
      .csb0   (~noise0_rw_en),
      .web0   (~noise0_rw_write),
      .wmask0 (4'b1111),
      .addr0  (noise0_rw_addr),
      .din0   (noise0_rw_wdata),
      .dout0  (),
      .clk1   (core_clk),
      .csb1   (~noise0_rd_en),
      .addr1  (noise0_rd_addr),
      .dout1  (macro_rd_dout)
    );

    always_ff @(posedge core_clk) begin
      rd_rdata <= macro_rd_dout;
    end

    assign noise0_rd_rdata = rd_rdata;
  end else begin : u_noise0
    logic [31:0] macro_rd_dout;
    logic [31:0] rd_rdata;

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
      .clk0   (core_clk),
      .csb0   (~noise0_rw_en),
      .web0   (~noise0_rw_write),
      .wmask0 (4'b1111),
      .addr0  (noise0_rw_addr),
      .din0   (noise0_rw_wdata),
      .dout0  (),
      .clk1   (core_clk),
      .csb1   (~noise0_rd_en),
      .addr1  (noise0_rd_addr),
      .dout1  (macro_rd_dout)
    );

    always_ff @(posedge core_clk) begin
      rd_rdata <= macro_rd_dout;
    end

    assign noise0_rd_rdata = rd_rdata;
  end

  if (N == 64) begin : u_noise1
    logic [31:0] macro_rd_dout;
    logic [31:0] rd_rdata;

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
      .clk0   (core_clk),
      .csb0   (~noise1_rw_en),
      .web0   (~noise1_rw_write),
      .wmask0 (4'b1111),
      .addr0  (noise1_rw_addr),
      .din0   (noise1_rw_wdata),
      .dout0  (),
      .clk1   (core_clk),
      .csb1   (~noise1_rd_en),
      .addr1  (noise1_rd_addr),
      .dout1  (macro_rd_dout)
    );

    always_ff @(posedge core_clk) begin
      rd_rdata <= macro_rd_dout;
    end

    assign noise1_rd_rdata = rd_rdata;
  end else begin : u_noise1
    logic [31:0] macro_rd_dout;
    logic [31:0] rd_rdata;

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
      .clk0   (core_clk),
      .csb0   (~noise1_rw_en),
      .web0   (~noise1_rw_write),
      .wmask0 (4'b1111),
      .addr0  (noise1_rw_addr),
      .din0   (noise1_rw_wdata),
      .dout0  (),
      .clk1   (core_clk),
      .csb1   (~noise1_rd_en),
      .addr1  (noise1_rd_addr),
      .dout1  (macro_rd_dout)
    );

    always_ff @(posedge core_clk) begin
      rd_rdata <= macro_rd_dout;
    end

    assign noise1_rd_rdata = rd_rdata;
  end

  // ==========================================================================
  // Front end
  // ==========================================================================

  // input registers
  logic               in_valid;
  logic               in_start;
  logic               in_gap_ok;
  logic signed [11:0] in_i;
  logic signed [11:0] in_q;
  logic [2:0]         in_beam;
  logic [4:0]         in_orbit;
  logic               in_rxonly;
  logic               in_intend;

  // The west port registers take the fully synchronous reset, because
  // their pulse start and beam/orbit feed the TABLE write hold, and the
  // TABLE write side must not see a reset edge between clock edges.
  dfb_in #(.N(N)) u_in (
    .clk        (core_clk),
    .rst_n      (srst_n),
    .smp_valid  (smp_valid),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .smp_beam   (smp_beam),
    .smp_orbit  (smp_orbit),
    .smp_rxonly (smp_rxonly),
    .smp_intend (smp_intend),
    .in_valid   (in_valid),
    .in_start   (in_start),
    .in_gap_ok  (in_gap_ok),
    .in_i       (in_i),
    .in_q       (in_q),
    .in_beam    (in_beam),
    .in_orbit   (in_orbit),
    .in_rxonly  (in_rxonly),
    .in_intend  (in_intend)
  );

  // pulse sequencer
  logic               seq_valid;
  logic               seq_first;
  logic [LOG2N-1:0]   seq_branch;
  logic [1:0]         seq_page;
  logic [1:0]         seq_depth;
  logic               seq_coef_set;
  logic [TAGW-1:0]    seq_tag;

  dfb_seq #(.N(N)) u_seq (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_start       (in_start),
    .in_gap_ok      (in_gap_ok),
    .in_beam        (in_beam),
    .in_rxonly      (in_rxonly),
    .in_intend      (in_intend),
    .ctrl_enable    (ctrl_enable),
    .ctrl_coef_set  (ctrl_coef_set),
    .ctrl_det_shift (ctrl_det_shift),
    .rd_busy        (rd_busy),
    .seq_valid      (seq_valid),
    .seq_first      (seq_first),
    .seq_frame_done (seq_frame_done),
    .seq_branch     (seq_branch),
    .seq_page       (seq_page),
    .seq_depth      (seq_depth),
    .seq_coef_set   (seq_coef_set),
    .seq_tag        (seq_tag),
    .seq_flag       (seq_flag),
    .seq_flag_pair  (seq_flag_pair),
    .err_gap        (err_gap),
    .err_beam       (err_beam),
    .err_disabled   (err_disabled),
    .err_partial    (err_partial),
    .err_overrun    (err_overrun)
  );

  // tracking mixer
  logic signed [15:0] mix_re;
  logic signed [15:0] mix_im;

  dfb_mix u_mix (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_start       (in_start),
    .in_beam        (in_beam),
    .in_orbit       (in_orbit),
    .in_i           (in_i),
    .in_q           (in_q),
    .seq_valid      (seq_valid),
    .seq_first      (seq_first),
    .table_rd_en    (table_rd_en),
    .table_rd_addr  (table_rd_addr),
    .table_rd_rdata (table_rd_rdata),
    .lookup_next    (),
    .lookup_addr    (),
    .mix_re         (mix_re),
    .mix_im         (mix_im)
  );

  // The mixer presents its lookup one cycle after in_start, at the address
  // then held in dfb_in. The register block takes its warning from there,
  // because its TABLE write comes from flops and must be held a cycle early.
  assign lookup_next = in_start;
  assign lookup_addr = {in_beam, in_orbit};

  // polyphase filter
  dfb_pfb #(.N(N)) u_pfb (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .srst_n         (srst_n),
    .scan_en        (scan_en),
    .seq_valid      (seq_valid),
    .seq_first      (seq_first),
    .seq_frame_done (seq_frame_done),
    .seq_branch     (seq_branch),
    .seq_page       (seq_page),
    .seq_depth      (seq_depth),
    .seq_coef_set   (seq_coef_set),
    .seq_tag        (seq_tag),
    .mix_re         (mix_re),
    .mix_im         (mix_im),
    .coef_req       (coef_req),
    .coef_write     (coef_write),
    .coef_addr      (coef_addr),
    .coef_wdata     (coef_wdata),
    .coef_done      (coef_done),
    .coef_rdata     (coef_rdata),
    .hist0_rw_en    (hist0_rw_en),
    .hist0_rw_write (hist0_rw_write),
    .hist0_rw_addr  (hist0_rw_addr),
    .hist0_rw_wdata (hist0_rw_wdata),
    .hist1_rw_en    (hist1_rw_en),
    .hist1_rw_write (hist1_rw_write),
    .hist1_rw_addr  (hist1_rw_addr),
    .hist1_rw_wdata (hist1_rw_wdata),
    .hist2_rw_en    (hist2_rw_en),
    .hist2_rw_write (hist2_rw_write),
    .hist2_rw_addr  (hist2_rw_addr),
    .hist2_rw_wdata (hist2_rw_wdata),
    .hist0_rd_en    (hist0_rd_en),
    .hist0_rd_addr  (hist0_rd_addr),
    .hist0_rd_rdata (hist0_rd_rdata),
    .hist1_rd_en    (hist1_rd_en),
    .hist1_rd_addr  (hist1_rd_addr),
    .hist1_rd_rdata (hist1_rd_rdata),
    .hist2_rd_en    (hist2_rd_en),
    .hist2_rd_addr  (hist2_rd_addr),
    .hist2_rd_rdata (hist2_rd_rdata),
    .coef_rw_en     (coef_rw_en),
    .coef_rw_write  (coef_rw_write),
    .coef_rw_addr   (coef_rw_addr),
    .coef_rw_wdata  (coef_rw_wdata),
    .coef_rw_rdata  (coef_rw_rdata),
    .coef_rd_en     (coef_rd_en),
    .coef_rd_addr   (coef_rd_addr),
    .coef_rd_rdata  (coef_rd_rdata),
    .pfb_valid      (pfb_valid),
    .pfb_first      (pfb_first),
    .pfb_frame_done (pfb_frame_done),
    .pfb_tag        (pfb_tag),
    .pfb_re         (pfb_re),
    .pfb_im         (pfb_im)
  );

  // ==========================================================================
  // FFT
  // ==========================================================================
  dfb_fft #(.N(N)) u_fft (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (pfb_valid),
    .in_first      (pfb_first),
    .in_frame_done (pfb_frame_done),
    .in_tag        (pfb_tag),
    .in_re         (pfb_re),
    .in_im         (pfb_im),
    .out_valid     (fft_valid),
    .out_first     (fft_first),
    .out_last      (fft_last),
    .out_bin       (fft_bin),
    .out_tag       (fft_tag),
    .out_re        (fft_re),
    .out_im        (fft_im)
  );

  // ==========================================================================
  // Back end
  // ==========================================================================

  // detector
  logic [30:0] det_power;
  logic        det_clamp;

  dfb_det u_det (
    .clk       (core_clk),
    .det_shift (fft_tag[TAG_SHIFT+3:TAG_SHIFT]),
    .out_re    (fft_re),
    .out_im    (fft_im),
    .det_power (det_power),
    .det_clamp (det_clamp)
  );

  // accumulator
  logic                  read_sig;
  logic                  read_noise;
  logic                  read_pair;
  logic [BANK_WIDTH-1:0] read_addr;
  logic [30:0]           acc_sum;
  logic [1:0]            acc_pending;
  logic [23:0]           acc_touched;
  logic                  acc_clamp;

  dfb_acc #(.N(N)) u_acc (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .out_valid       (fft_valid),
    .out_first       (fft_first),
    .out_bin         (fft_bin),
    .out_beam        (fft_tag[TAG_BEAM+2:TAG_BEAM]),
    .out_rxonly      (fft_tag[TAG_RXONLY]),
    .out_pair        (fft_tag[TAG_PAIR]),
    .det_power       (det_power),
    .det_clamp       (det_clamp),
    .seq_flag        (seq_flag),
    .seq_flag_pair   (seq_flag_pair),
    .read_sig        (read_sig),
    .read_noise      (read_noise),
    .read_pair       (read_pair),
    .read_addr       (read_addr),
    .acc_sum         (acc_sum),
    .acc_pending     (acc_pending),
    .acc_touched     (acc_touched),
    .acc_clamp       (acc_clamp),
    .sig0_rw_en      (sig0_rw_en),
    .sig0_rw_write   (sig0_rw_write),
    .sig0_rw_addr    (sig0_rw_addr),
    .sig0_rw_wdata   (sig0_rw_wdata),
    .sig0_rd_en      (sig0_rd_en),
    .sig0_rd_addr    (sig0_rd_addr),
    .sig0_rd_rdata   (sig0_rd_rdata),
    .sig1_rw_en      (sig1_rw_en),
    .sig1_rw_write   (sig1_rw_write),
    .sig1_rw_addr    (sig1_rw_addr),
    .sig1_rw_wdata   (sig1_rw_wdata),
    .sig1_rd_en      (sig1_rd_en),
    .sig1_rd_addr    (sig1_rd_addr),
    .sig1_rd_rdata   (sig1_rd_rdata),
    .noise0_rw_en    (noise0_rw_en),
    .noise0_rw_write (noise0_rw_write),
    .noise0_rw_addr  (noise0_rw_addr),
    .noise0_rw_wdata (noise0_rw_wdata),
    .noise0_rd_en    (noise0_rd_en),
    .noise0_rd_addr  (noise0_rd_addr),
    .noise0_rd_rdata (noise0_rd_rdata),
    .noise1_rw_en    (noise1_rw_en),
    .noise1_rw_write (noise1_rw_write),
    .noise1_rw_addr  (noise1_rw_addr),
    .noise1_rw_wdata (noise1_rw_wdata),
    .noise1_rd_en    (noise1_rd_en),
    .noise1_rd_addr  (noise1_rd_addr),
    .noise1_rd_rdata (noise1_rd_rdata)
  );

  // readout
  dfb_rd #(.N(N)) u_rd (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .out_valid       (fft_valid),
    .out_first       (fft_first),
    .out_last        (fft_last),
    .out_bin         (fft_bin),
    .out_beam        (fft_tag[TAG_BEAM+2:TAG_BEAM]),
    .out_rxonly      (fft_tag[TAG_RXONLY]),
    .seq_frame_done  (seq_frame_done),
    .seq_flag        (seq_flag),
    .seq_flag_pair   (seq_flag_pair),
    .noise_scale     (noise_scale),
    .acc_sum         (acc_sum),
    .acc_pending     (acc_pending),
    .acc_touched     (acc_touched),
    .read_sig        (read_sig),
    .read_noise      (read_noise),
    .read_pair       (read_pair),
    .read_addr       (read_addr),
    .sig0_rd_rdata   (sig0_rd_rdata),
    .sig1_rd_rdata   (sig1_rd_rdata),
    .noise0_rd_rdata (noise0_rd_rdata),
    .noise1_rd_rdata (noise1_rd_rdata),
    .cel_valid       (cel_valid),
    .cel_data        (cel_data),
    .cel_beam        (cel_beam),
    .cel_bin         (cel_bin),
    .rd_busy         (rd_busy),
    .rd_done         (rd_done),
    .rd_clamp        (rd_clamp)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================
  dfb_apb u_apb (
    .clk         (apb_pclk),
    .rst_n       (apb_rst_n),
    .port_rst_n  (apb_presetn),
    .core_rst_n  (core_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req         (req),
    .req_addr    (req_addr),
    .req_write   (req_write),
    .req_wdata   (req_wdata),
    .ack         (ack),
    .ack_rdata   (ack_rdata)
  );

  dfb_regs #(.N(N)) u_regs (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .srst_n         (srst_n),
    .scan_en        (scan_en),
    .req            (req),
    .req_addr       (req_addr),
    .req_write      (req_write),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .ack_rdata      (ack_rdata),
    .ctrl_enable    (ctrl_enable),
    .ctrl_coef_set  (ctrl_coef_set),
    .ctrl_det_shift (ctrl_det_shift),
    .noise_scale    (noise_scale),
    .err_gap        (err_gap),
    .err_beam       (err_beam),
    .err_disabled   (err_disabled),
    .err_partial    (err_partial),
    .err_overrun    (err_overrun),
    .acc_clamp      (acc_clamp),
    .rd_clamp       (rd_clamp),
    .rd_busy        (rd_busy),
    .rd_done        (rd_done),
    .lookup_next    (lookup_next),
    .lookup_addr    (lookup_addr),
    .coef_req       (coef_req),
    .coef_write     (coef_write),
    .coef_addr      (coef_addr),
    .coef_wdata     (coef_wdata),
    .coef_done      (coef_done),
    .coef_rdata     (coef_rdata),
    .table_en       (table_rw_en),
    .table_write    (table_rw_write),
    .table_addr     (table_rw_addr),
    .table_wdata    (table_rw_wdata),
    .table_rdata    (table_rw_rdata)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after placement, so the outputs are tied low here.
  assign scan_out = 8'b0;

endmodule
