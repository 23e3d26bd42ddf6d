// ============================================================================
// dfb_apb_tb.sv : APB slave and register block testbench
// ============================================================================
`timescale 1ns / 1ps

module dfb_apb_tb;
  import dfb_pkg::*;

  // channels of the units under test
  localparam int N     = 64;
  localparam int LOG2N = $clog2(N);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  // The APB half period wanders by up to 0.3 ns, so the phase between the
  // two clocks drifts through every value during the run. With
  // clocks_locked set, the APB clock is divided from the core clock by 3
  // instead, and each rising APB edge falls on a rising core edge.

  localparam realtime CORE_HALF   = 6.6665ns;
  localparam realtime APB_HALF    = 20ns;
  localparam realtime RESET_TIME  = 240ns;

  logic core_clk    = 1'b0;
  logic apb_pclk    = 1'b0;
  logic core_rst_n  = 1'b0;
  logic apb_presetn = 1'b0;
  logic scan_en     = 1'b0;
  logic test_mode   = 1'b0;

  bit      clocks_locked  = 1'b0;
  realtime last_core_edge = 0;

  initial begin
    forever begin
      #(CORE_HALF);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #3.1ns;
    forever begin
      if (clocks_locked) begin
        repeat (3) @(core_clk);
        if (!apb_pclk && !core_clk) begin
          @(core_clk);
        end
      end else begin
        #(APB_HALF + 1ps * $urandom_range(0, 600) - 300ps);
      end
      apb_pclk = ~apb_pclk;
    end
  end

  always @(posedge core_clk) begin
    last_core_edge = $realtime;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        rst_n;
  logic        srst_n;
  logic        apb_rst_n;
  logic        apb_srst_n;

  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        req;
  logic [11:0] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;

  logic        ctrl_enable;
  logic        ctrl_coef_set;
  logic [3:0]  ctrl_det_shift;
  logic [95:0] noise_scale;

  logic        err_gap      = 1'b0;
  logic        err_beam     = 1'b0;
  logic        err_disabled = 1'b0;
  logic        err_partial  = 1'b0;
  logic        err_overrun  = 1'b0;
  logic        acc_clamp    = 1'b0;
  logic        rd_clamp     = 1'b0;
  logic        rd_busy      = 1'b0;
  logic        rd_done      = 1'b0;

  logic        lookup_next  = 1'b0;
  logic [7:0]  lookup_addr  = '0;

  logic        coef_req;
  logic        coef_write;
  logic [7:0]  coef_addr;
  logic [31:0] coef_wdata;
  logic        coef_done    = 1'b0;
  logic [31:0] coef_rdata   = '0;

  logic        table_en;
  logic        table_write;
  logic [7:0]  table_addr;
  logic [31:0] table_wdata;
  logic [31:0] table_rdata;
  logic        table_rd_en   = 1'b0;
  logic [7:0]  table_rd_addr = '0;
  logic [31:0] table_rd_rdata;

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
    .table_en       (table_en),
    .table_write    (table_write),
    .table_addr     (table_addr),
    .table_wdata    (table_wdata),
    .table_rdata    (table_rdata)
  );

  dfb_sram_256x32 u_table (
    .clk      (core_clk),
    .rw_en    (table_en),
    .rw_write (table_write),
    .rw_addr  (table_addr),
    .rw_wdata (table_wdata),
    .rw_rdata (table_rdata),
    .rd_en    (table_rd_en),
    .rd_addr  (table_rd_addr),
    .rd_rdata (table_rd_rdata)
  );

  // ==========================================================================
  // Checking
  // ==========================================================================

  int failures = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $display("%t FAIL %s", $realtime, message);
    end
  endtask

  // ==========================================================================
  // Table lookups
  // ==========================================================================
  // Lookups come as the mixer makes them: never in two cycles running, on
  // port 1 one cycle after lookup_next. Half of them aim at the word being
  // accessed, to meet the write hold. The SRAM model stops the run if the
  // two ports meet on one address.

  logic [31:0] table_shadow [256];
  logic [255:0] table_known   = '0;
  int           lookup_rate   = 0;
  int           table_writes  = 0;
  int           lookup_checks = 0;
  int           write_holds   = 0;
  logic         check_pending [2] = '{1'b0, 1'b0};
  logic [31:0]  check_word    [2];

  always @(posedge core_clk) begin
    if (!lookup_next && $urandom_range(0, 99) < lookup_rate) begin
      lookup_next <= 1'b1;
      lookup_addr <= ($urandom_range(0, 1) == 1) ? req_addr[9:2] : 8'($urandom_range(0, 255));
    end else begin
      lookup_next <= 1'b0;
    end
    table_rd_en   <= lookup_next;
    table_rd_addr <= lookup_addr;
  end

  always @(posedge core_clk) begin
    if (table_en && table_write) begin
      table_shadow[table_addr] <= table_wdata;
      table_known[table_addr]  <= 1'b1;
      table_writes++;
    end
    check_pending[0] <= table_rd_en && table_known[table_rd_addr];
    check_word[0]    <= table_shadow[table_rd_addr];
    check_pending[1] <= check_pending[0];
    check_word[1]    <= check_word[0];
    if (check_pending[1]) begin
      lookup_checks++;
      check(table_rd_rdata == check_word[1], $sformatf("lookup gave %h, expected %h", table_rd_rdata, check_word[1]));
    end
    if (rst_n && u_regs.memory == 3'd1) begin
      write_holds++;
    end
  end

  // ==========================================================================
  // Coefficient port of the filter
  // ==========================================================================
  // Stand-in for the filter side: an access is served once per request in a
  // cycle without a filter read, and coef_done follows after one to four
  // cycles, carrying the read word.

  logic [31:0] coef_memory [256];
  logic        filter_busy    = 1'b0;
  int          busy_rate      = 0;
  logic        coef_served    = 1'b0;
  int          coef_countdown = 0;
  logic [31:0] coef_word      = '0;
  int          coef_writes    = 0;

  always @(posedge core_clk) begin
    filter_busy <= $urandom_range(0, 99) < busy_rate;
    coef_done   <= 1'b0;
    if (!srst_n) begin
      coef_served    <= 1'b0;
      coef_countdown <= 0;
    end else begin
      if (coef_req && !coef_served && !filter_busy) begin
        coef_served    <= 1'b1;
        coef_countdown <= $urandom_range(1, 4);
        coef_word      <= coef_memory[coef_addr];
        if (coef_write) begin
          coef_memory[coef_addr] <= coef_wdata;
          coef_writes++;
        end
      end else if (!coef_req) begin
        coef_served <= 1'b0;
      end
      if (coef_countdown == 1) begin
        coef_done  <= 1'b1;
        coef_rdata <= coef_word;
      end
      if (coef_countdown != 0) begin
        coef_countdown <= coef_countdown - 1;
      end
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================
  // Called just after a rising APB edge, it returns just after the edge that
  // ends the transfer, so calls in a row run back to back. An APB reset
  // drops the transfer, as the bus master would.

  localparam int TIMEOUT = 2000;

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error, output int cycles);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge apb_pclk);
    #1ns;
    apb_penable = 1'b1;
    cycles      = 1;
    forever begin
      @(negedge apb_pclk);
      if (apb_pready || cycles > TIMEOUT || !apb_presetn) begin
        break;
      end
      cycles++;
    end
    check(cycles <= TIMEOUT, $sformatf("transfer to %h never completed", address));
    read_data = apb_prdata;
    error     = apb_pslverr;

    // an APB reset ends the transfer at once
    if (!apb_presetn) begin
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      error       = 1'b1;
      return;
    end

    @(posedge apb_pclk);
    #1ns;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic idle(input int count);
    repeat (count) @(posedge apb_pclk);
    #1ns;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    int          cycles;
    apb_transfer(1'b1, address, data, read_data, error, cycles);
    check(!error, $sformatf("write %h got pslverr", address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] read_data;
    logic        error;
    int          cycles;
    apb_transfer(1'b0, address, '0, read_data, error, cycles);
    check(!error, $sformatf("read %h got pslverr", address));
    check(read_data == expected, $sformatf("read %h gave %h, expected %h", address, read_data, expected));
  endtask

  task automatic expect_error(input logic write, input logic [11:0] address);
    logic [31:0] read_data;
    logic        error;
    int          cycles;
    apb_transfer(write, address, 32'hFFFF_FFFF, read_data, error, cycles);
    check(error, $sformatf("access to %h completed without pslverr", address));
    check(cycles == 1, $sformatf("error on %h took %0d access cycles", address, cycles));
  endtask

  // core event pulses
  task automatic core_pulse(input int which);
    @(posedge core_clk);
    #1ns;
    case (which)
      0:       err_gap      = 1'b1;
      1:       err_beam     = 1'b1;
      2:       err_disabled = 1'b1;
      3:       err_partial  = 1'b1;
      4:       err_overrun  = 1'b1;
      5:       acc_clamp    = 1'b1;
      6:       rd_clamp     = 1'b1;
      default: rd_done      = 1'b1;
    endcase
    @(posedge core_clk);
    #1ns;
    {err_gap, err_beam, err_disabled, err_partial, err_overrun, acc_clamp, rd_clamp, rd_done} = '0;
  endtask

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] CTRL         = 12'h000;
  localparam logic [11:0] STATUS       = 12'h004;
  localparam logic [11:0] INTEGRATIONS = 12'h008;
  localparam logic [11:0] NOISE_SCALE  = 12'h010;
  localparam logic [11:0] PARAMS       = 12'h030;
  localparam logic [11:0] TABLE        = 12'h400;
  localparam logic [11:0] COEF         = 12'h800;

  task automatic check_reset_values;
    read_expect(CTRL, 32'h0);
    read_expect(STATUS, 32'h0);
    read_expect(INTEGRATIONS, 32'h0);
    for (int beam = 0; beam < 6; beam++) begin
      read_expect(NOISE_SCALE + 12'(4 * beam), 32'h0000_0100);
    end
    read_expect(PARAMS, 32'(N));
  endtask

  task automatic test_registers;
    int expected_count;

    $display("%t registers", $realtime);
    check_reset_values();
    check(ctrl_enable == 1'b0 && ctrl_coef_set == 1'b0 && ctrl_det_shift == 4'd0, "CTRL outputs after reset");
    check(noise_scale == {6{16'h0100}}, "NOISE_SCALE outputs after reset");

    // CTRL fields
    write_ok(CTRL, 32'hFFFF_FFFF);
    read_expect(CTRL, 32'h0000_00F3);
    check(ctrl_enable && ctrl_coef_set && ctrl_det_shift == 4'hF, "CTRL outputs after all ones");
    write_ok(CTRL, 32'h0000_0052);
    read_expect(CTRL, 32'h0000_0052);
    check(!ctrl_enable && ctrl_coef_set && ctrl_det_shift == 4'h5, "CTRL outputs after 0x52");

    // noise scales, one at a time
    for (int beam = 0; beam < 6; beam++) begin
      write_ok(NOISE_SCALE + 12'(4 * beam), 32'hABCD_0000 | 32'(16'h1111 * (beam + 1)));
    end
    for (int beam = 0; beam < 6; beam++) begin
      read_expect(NOISE_SCALE + 12'(4 * beam), 32'(16'h1111 * (beam + 1)));
      check(noise_scale[16*beam +: 16] == 16'h1111 * 16'(beam + 1), $sformatf("noise_scale output %0d", beam));
    end

    // read-only registers ignore writes
    write_ok(INTEGRATIONS, 32'h1234_5678);
    write_ok(PARAMS, 32'hFFFF_FFFF);
    read_expect(INTEGRATIONS, 32'h0);
    read_expect(PARAMS, 32'(N));

    // sticky status and write 1 to clear
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      core_pulse(bit_index);
      idle(2);
      read_expect(STATUS, 32'((1 << (bit_index + 1)) - 1));
    end
    read_expect(STATUS, 32'h3F);
    write_ok(STATUS, 32'h0000_0005);
    read_expect(STATUS, 32'h3A);
    write_ok(STATUS, 32'h0000_001F);
    read_expect(STATUS, 32'h20);
    write_ok(STATUS, 32'hFFFF_FFFF);
    read_expect(STATUS, 32'h0);

    // saturated from a readout clamp
    core_pulse(6);
    idle(2);
    read_expect(STATUS, 32'h20);
    write_ok(STATUS, 32'h0000_0020);
    read_expect(STATUS, 32'h0);

    // an event during the clear wins
    err_partial = 1'b1;
    idle(2);
    write_ok(STATUS, 32'h0000_0008);
    read_expect(STATUS, 32'h08);
    err_partial = 1'b0;
    idle(1);
    write_ok(STATUS, 32'h0000_0008);
    read_expect(STATUS, 32'h0);

    // busy follows the readout
    rd_busy = 1'b1;
    idle(1);
    read_expect(STATUS, 32'h100);
    write_ok(STATUS, 32'h0000_0100);
    read_expect(STATUS, 32'h100);
    rd_busy = 1'b0;
    idle(1);
    read_expect(STATUS, 32'h0);

    // completed integrations
    expected_count = 0;
    for (int pulse = 0; pulse < 7; pulse++) begin
      core_pulse(7);
      expected_count++;
    end
    idle(1);
    read_expect(INTEGRATIONS, 32'(expected_count));
  endtask

  task automatic test_bad_addresses;
    $display("%t bad addresses", $realtime);

    // holes in the register space
    expect_error(1'b0, 12'h00C);
    expect_error(1'b1, 12'h00C);
    expect_error(1'b0, 12'h028);
    expect_error(1'b0, 12'h02C);
    expect_error(1'b1, 12'h034);
    expect_error(1'b0, 12'h3FC);
    for (int word = 16; word < 256; word += 37) begin
      expect_error(1'b0, 12'(4 * word));
    end

    // unaligned and above COEF
    expect_error(1'b1, 12'h001);
    expect_error(1'b0, 12'h402);
    expect_error(1'b1, 12'h803);
    expect_error(1'b0, 12'hC00);
    expect_error(1'b1, 12'hFFC);

    // nothing changed
    read_expect(CTRL, 32'h0000_0052);
    read_expect(STATUS, 32'h0);
  endtask

  task automatic test_table;
    logic [31:0] words [256];

    $display("%t TABLE", $realtime);
    lookup_rate = 30;
    for (int index = 0; index < 256; index++) begin
      words[index] = $urandom();
      write_ok(TABLE + 12'(4 * index), words[index]);
    end
    for (int index = 0; index < 256; index++) begin
      read_expect(TABLE + 12'(4 * index), words[index]);
    end

    // rewrites under heavy lookup traffic
    lookup_rate = 60;
    for (int round = 0; round < 200; round++) begin
      automatic int index = $urandom_range(0, 7);
      words[index] = $urandom();
      write_ok(TABLE + 12'(4 * index), words[index]);
      if (round % 3 == 0) begin
        read_expect(TABLE + 12'(4 * index), words[index]);
      end
    end
    lookup_rate = 20;
    check(write_holds > 0, "no TABLE write was held for a lookup");
    $display("%t TABLE writes %0d, held %0d, lookups checked %0d", $realtime, table_writes, write_holds, lookup_checks);
  endtask

  task automatic test_coef;
    logic [31:0] words [256];
    int          writes_before;

    // A random start state can make one write before the reset reaches
    // the request flop, so only writes from here on are counted.
    $display("%t COEF", $realtime);
    writes_before = coef_writes;
    for (int index = 0; index < 256; index++) begin
      words[index] = $urandom();
      coef_memory[index] = ~words[index];
    end

    // quiet filter, then busy filter
    busy_rate = 0;
    for (int index = 0; index < 128; index++) begin
      write_ok(COEF + 12'(4 * index), words[index]);
    end
    busy_rate = 90;
    for (int index = 128; index < 256; index++) begin
      write_ok(COEF + 12'(4 * index), words[index]);
    end
    for (int index = 0; index < 256; index++) begin
      read_expect(COEF + 12'(4 * index), words[index]);
    end

    // a long hold
    busy_rate = 100;
    fork
      write_ok(COEF + 12'h010, 32'h5A5A_A5A5);
      begin
        idle(40);
        check(coef_req && !apb_pready, "COEF access not held while the filter is busy");
        busy_rate = 0;
      end
    join
    read_expect(COEF + 12'h010, 32'h5A5A_A5A5);
    check(coef_writes - writes_before == 257, $sformatf("%0d COEF writes for 257 transfers", coef_writes - writes_before));
  endtask

  // ==========================================================================
  // Core reset alone during a transfer
  // ==========================================================================
  // The reset starts at APB edge k of the transfer plus a random fraction
  // of a cycle, for every k from the setup cycle to past the end.

  task automatic core_reset_during(input int kind, input int start_cycle);
    logic [31:0] read_data;
    logic        error;
    int          cycles;
    logic [11:0] address;
    logic [31:0] old_word;
    logic [31:0] new_word;
    int          writes_before;

    case (kind)
      0:       address = CTRL;
      1:       address = TABLE + 12'h020;
      2:       address = COEF + 12'h020;
      default: address = STATUS;
    endcase
    new_word = $urandom();
    if (kind == 1) begin
      old_word      = table_shadow[8];
      writes_before = table_writes;
    end else begin
      old_word      = coef_memory[8];
      writes_before = coef_writes;
    end

    fork
      apb_transfer(kind != 3, address, new_word, read_data, error, cycles);
      begin
        repeat (start_cycle) @(posedge apb_pclk);
        #(1ps * $urandom_range(0, 39999));
        core_rst_n = 1'b0;
        #(RESET_TIME);
        core_rst_n = 1'b1;
      end
    join

    // the first APB cycle after the reset
    idle(1);
    apb_transfer(1'b0, CTRL, '0, read_data, error, cycles);
    check(error || read_data == 32'h0, "CTRL read just after the core reset");
    idle(12);

    case (kind)
      0: begin
        read_expect(CTRL, 32'h0);
      end
      1: begin
        check(table_writes - writes_before <= 1, "TABLE write performed twice");
        read_data = table_shadow[8];
        check(read_data == old_word || read_data == new_word, "TABLE word neither old nor new");
        if (!error) begin
          check(read_data == new_word, "TABLE write acknowledged but not performed");
        end
        read_expect(TABLE + 12'h020, read_data);
      end
      2: begin
        check(coef_writes - writes_before <= 1, "COEF write performed twice");
        read_data = coef_memory[8];
        check(read_data == old_word || read_data == new_word, "COEF word neither old nor new");
        if (!error) begin
          check(read_data == new_word, "COEF write acknowledged but not performed");
        end
        read_expect(COEF + 12'h020, read_data);
      end
      default: begin
        read_expect(STATUS, 32'h0);
      end
    endcase

    // the register block works again
    write_ok(CTRL, 32'h0000_0031);
    read_expect(CTRL, 32'h0000_0031);
    write_ok(CTRL, 32'h0);
  endtask

  task automatic test_core_reset;
    logic [31:0] read_data;
    logic        error;
    int          cycles;

    $display("%t core reset alone", $realtime);
    busy_rate   = 30;
    lookup_rate = 30;
    for (int kind = 0; kind < 4; kind++) begin
      for (int start_cycle = 0; start_cycle < 14; start_cycle++) begin
        core_reset_during(kind, start_cycle);
      end
    end

    // every core address is refused while the core is in reset
    write_ok(CTRL, 32'h0000_0001);
    core_rst_n = 1'b0;
    idle(4);
    for (int index = 0; index < 4; index++) begin
      expect_error(1'b1, CTRL);
      expect_error(1'b0, STATUS);
      expect_error(1'b1, TABLE + 12'(4 * index));
      expect_error(1'b0, COEF + 12'(4 * index));
    end
    core_rst_n = 1'b1;

    // access in the first APB cycle after the reset ends
    apb_transfer(1'b0, NOISE_SCALE, '0, read_data, error, cycles);
    check(error || read_data == 32'h100, "NOISE_SCALE0 read right after the core reset");
    idle(6);
    read_expect(CTRL, 32'h0);
  endtask

  // ==========================================================================
  // APB reset alone
  // ==========================================================================

  task automatic test_apb_reset;
    logic [31:0] read_data;
    logic        error;
    int          cycles;
    int          writes_before;

    $display("%t APB reset alone", $realtime);
    write_ok(CTRL, 32'h0000_00A3);
    write_ok(NOISE_SCALE + 12'h008, 32'h0000_0777);

    // reset during a held COEF write
    busy_rate     = 100;
    writes_before = coef_writes;
    coef_memory[17] = 32'h1111_2222;
    fork
      begin
        apb_transfer(1'b1, COEF + 12'h044, 32'hDEAD_BEEF, read_data, error, cycles);
      end
      begin
        idle(30);
        check(coef_req, "COEF access not held");
        #7ns;
        apb_presetn = 1'b0;
        #(RESET_TIME);
        apb_presetn = 1'b1;
      end
    join
    check(!coef_req, "held COEF access not cancelled by the APB reset");
    check(!u_regs.ack && u_regs.handshake == 2'b01, "core not idle after the APB reset");
    busy_rate = 0;
    idle(20);
    check(coef_writes == writes_before, "cancelled COEF write was performed");
    check(coef_memory[17] == 32'h1111_2222, "cancelled COEF write changed the word");
    check(ctrl_enable && ctrl_coef_set && ctrl_det_shift == 4'hA, "CTRL changed by the APB reset");
    check(noise_scale[47:32] == 16'h0777, "NOISE_SCALE2 changed by the APB reset");

    // access in the first APB cycle after the reset ends
    busy_rate = 100;
    writes_before = coef_writes;
    fork
      begin
        apb_transfer(1'b1, COEF + 12'h044, 32'hDEAD_BEEF, read_data, error, cycles);
      end
      begin
        idle(20);
        apb_presetn = 1'b0;
        #(RESET_TIME);
        @(posedge apb_pclk);
        #1ns;
        apb_presetn = 1'b1;
      end
    join
    busy_rate = 0;
    write_ok(COEF + 12'h044, 32'hC0DE_F00D);
    read_expect(COEF + 12'h044, 32'hC0DE_F00D);
    check(coef_writes == writes_before + 1, "COEF write count after the APB reset");
    read_expect(CTRL, 32'h0000_00A3);

    // reset in each cycle of a CTRL write
    for (int start_cycle = 0; start_cycle < 10; start_cycle++) begin
      fork
        begin
          apb_transfer(1'b1, CTRL, 32'h0000_0011, read_data, error, cycles);
        end
        begin
          repeat (start_cycle) @(posedge apb_pclk);
          #(1ps * $urandom_range(0, 39999));
          apb_presetn = 1'b0;
          #(RESET_TIME);
          apb_presetn = 1'b1;
        end
      join
      idle(1);
      apb_transfer(1'b0, CTRL, '0, read_data, error, cycles);
      check(!error && (read_data == 32'h11 || read_data == 32'hA3), $sformatf("CTRL neither old nor new after the APB reset: error %0b data %h cycle %0d", error, read_data, start_cycle));
      write_ok(CTRL, 32'h0000_00A3);
    end
  endtask

  // ==========================================================================
  // APB reset while the core acts on a request
  // ==========================================================================
  // Every access that the core performs is logged with the fields that it
  // takes from the request.

  typedef struct {
    realtime     at;
    logic [11:0] address;
    logic        write;
    logic [31:0] data;
  } access_t;

  access_t core_accesses [$];

  always @(posedge core_clk) begin
    if (u_regs.register_access || u_regs.memory_start) begin
      core_accesses.push_back('{$realtime, req_addr, req_write, req_wdata});
    end
  end

  // A CTRL write has its setup phase at APB edge A0. When lose_edge is
  // set, the first stage of the core's request synchronizer keeps its old
  // value through the first core edge after A0, as a flop that went
  // metastable and settled back, so the core sees the request one edge
  // late. The APB reset falls 5 ns after core edge reset_edge (1 or 2)
  // after A0, before the next APB edge A1, and is held 300 ns. The master
  // sets up a NOISE_SCALE0 write at once and holds apb_psel high through
  // the reset. The core must perform the CTRL write with its own fields or
  // not at all, and the NOISE_SCALE0 write once, after the release.
  task automatic reset_against_request(input bit lose_edge, input int reset_edge, input string name);
    localparam logic [31:0] CTRL_OLD  = 32'h0000_0002;
    localparam logic [31:0] CTRL_NEW  = 32'h0000_0031;
    localparam logic [31:0] SCALE_NEW = 32'h0000_ABCD;
    realtime     setup_time;
    realtime     first_edge;
    realtime     reset_time;
    realtime     second_edge;
    realtime     release_time;
    logic        held;
    int          cycles;
    int          ctrl_writes;
    int          scale_writes;
    bit          ctrl_written;

    write_ok(CTRL, CTRL_OLD);
    write_ok(NOISE_SCALE, 32'h0000_0155);
    idle(4);

    // Free clocks: start where A0 falls 4 to 6 ns before a core edge, so
    // that A1 comes well before the core's late access.
    if (!clocks_locked) begin
      cycles = 0;
      forever begin
        real since;
        real lead;
        @(posedge apb_pclk);
        since = ($realtime + 2 * APB_HALF - last_core_edge) / (2 * CORE_HALF);
        lead  = (1.0 - (since - $floor(since))) * 2 * CORE_HALF;
        if ((lead >= 4ns && lead <= 6ns) || cycles > 20000) begin
          break;
        end
        cycles++;
      end
      $display("%t %s: %0d APB cycles to the wanted phase", $realtime, name, cycles);
      check(cycles <= 20000, {name, ": no APB edge at the wanted phase"});
    end else begin
      @(posedge apb_pclk);
    end
    #1ns;
    core_accesses.delete();

    // CTRL write, and the lost core edge
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = CTRL;
    apb_pwdata  = CTRL_NEW;
    @(posedge apb_pclk);
    setup_time = $realtime;
    #100ps;
    apb_penable = 1'b1;
    check(req, {name, ": no request at the setup phase"});
    if (lose_edge) begin
      held = u_regs.u_req.stage1;
      force u_regs.u_req.stage1 = held;
    end
    @(posedge core_clk);
    first_edge = $realtime;
    #1ns;
    if (lose_edge) begin
      release u_regs.u_req.stage1;
    end

    // APB reset, and the second transfer set up in it
    #(first_edge + (reset_edge - 1) * 2 * CORE_HALF + 5ns - $realtime);
    apb_presetn = 1'b0;
    reset_time  = $realtime;
    apb_penable = 1'b0;
    apb_paddr   = NOISE_SCALE;
    apb_pwdata  = SCALE_NEW;
    @(posedge apb_pclk);
    second_edge = $realtime;
    #1ns;
    apb_penable = 1'b1;
    #(reset_time + 300ns - $realtime);
    apb_presetn  = 1'b1;
    release_time = $realtime;

    // served once after the release
    cycles = 0;
    forever begin
      @(negedge apb_pclk);
      if (apb_pready || cycles > 40) begin
        break;
      end
      cycles++;
    end
    check(apb_pready && !apb_pslverr, $sformatf("%s: NOISE_SCALE0 write held through the APB reset: pready %b pslverr %b",
                                              name, apb_pready, apb_pslverr));
    @(posedge apb_pclk);
    #1ns;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    idle(4);

    $display("%t %s: first core edge %0.2f ns after A0, APB reset at A0 + %0.2f ns, A1 at A0 + %0.2f ns",
             $realtime, name, (first_edge - setup_time) / 1ns, (reset_time - setup_time) / 1ns,
             (second_edge - setup_time) / 1ns);
    check(reset_time > first_edge && reset_time < second_edge, {name, ": APB reset not between the core edge and A1"});

    // Before the release only the CTRL write with its own fields may be
    // performed, and after it only the NOISE_SCALE0 write.
    ctrl_writes  = 0;
    scale_writes = 0;
    foreach (core_accesses[index]) begin
      access_t access = core_accesses[index];
      bit      early  = access.at < release_time;
      $display("%t %s: core access at A0 + %0.2f ns, %s 0x%03h data 0x%08h", $realtime, name,
               (access.at - setup_time) / 1ns, access.write ? "write" : "read", access.address, access.data);
      ctrl_writes  += access.address == CTRL && access.write;
      scale_writes += access.address == NOISE_SCALE && access.write;
      if (early) begin
        check(access.address == CTRL && access.write && access.data == CTRL_NEW,
              $sformatf("%s: core access to 0x%03h with data 0x%08h while the slave is in reset, not the CTRL write",
                        name, access.address, access.data));
      end else begin
        check(access.address == NOISE_SCALE && access.write && access.data == SCALE_NEW,
              $sformatf("%s: core access to 0x%03h with data 0x%08h after the release, not the NOISE_SCALE0 write",
                        name, access.address, access.data));
      end
    end
    ctrl_written = ctrl_writes > 0;
    check(ctrl_writes <= 1, $sformatf("%s: CTRL write performed %0d times", name, ctrl_writes));
    check(scale_writes == 1, $sformatf("%s: NOISE_SCALE0 write performed %0d times", name, scale_writes));
    if (lose_edge) begin
      check(ctrl_written, {name, ": the core saw the request but did not perform the CTRL write"});
    end
    read_expect(CTRL, ctrl_written ? CTRL_NEW : CTRL_OLD);
    read_expect(NOISE_SCALE, SCALE_NEW);
  endtask

  task automatic test_reset_against_request;
    $display("%t APB reset while the core acts on a request", $realtime);
    reset_against_request(1'b1, 2, "lost core edge");

    // both clocks from one source, 3:1
    clocks_locked = 1'b1;
    idle(4);
    @(posedge apb_pclk);
    check(core_clk, "APB edge not on a rising core edge with the clocks locked");
    reset_against_request(1'b1, 2, "3:1, lost core edge, core sees the request at A1");
    reset_against_request(1'b0, 1, "3:1, core acts at A1");
    clocks_locked = 1'b0;
    idle(4);
  endtask

  // ==========================================================================
  // Both resets together
  // ==========================================================================

  task automatic test_both_resets;
    logic [31:0] read_data;
    logic        error;
    int          cycles;

    $display("%t both resets", $realtime);
    busy_rate = 100;
    fork
      begin
        apb_transfer(1'b1, COEF, 32'h0BAD_CAFE, read_data, error, cycles);
      end
      begin
        idle(15);
        core_rst_n  = 1'b0;
        apb_presetn = 1'b0;
        #(RESET_TIME);
        core_rst_n  = 1'b1;
        apb_presetn = 1'b1;
      end
    join
    busy_rate = 0;
    idle(8);
    check_reset_values();
    write_ok(COEF, 32'h600D_CAFE);
    read_expect(COEF, 32'h600D_CAFE);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #(RESET_TIME);
    core_rst_n  = 1'b1;
    apb_presetn = 1'b1;
    idle(8);

    test_registers();
    test_bad_addresses();
    test_table();
    test_coef();
    test_core_reset();
    test_apb_reset();
    test_reset_against_request();
    test_both_resets();

    if (failures != 0) begin
      $fatal(1, "FAIL dfb_apb_tb: %0d checks failed", failures);
    end
    $display("PASS dfb_apb_tb");
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $fatal(1, "FAIL dfb_apb_tb: time-out");
  end

endmodule
