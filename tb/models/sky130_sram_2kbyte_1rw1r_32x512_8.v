// ============================================================================
// sky130_sram_2kbyte_1rw1r_32x512_8.v : 512x32 1RW+1R SRAM behavioural model
// ============================================================================
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input             clk0,
  input             csb0,
  input             web0,
  input      [3:0]  wmask0,
  input      [8:0]  addr0,
  input      [31:0] din0,
  output reg [31:0] dout0,
  input             clk1,
  input             csb1,
  input      [8:0]  addr1,
  output reg [31:0] dout1
);

  reg [31:0] memory [0:511];

  reg        select0;
  reg        write0;
  reg [3:0]  mask0;
  reg [8:0]  address0;
  reg [31:0] data0;
  reg        select1;
  reg [8:0]  address1;

  integer byte_index;

  // input registers
  always @(posedge clk0) begin
    select0  <= ~csb0;
    write0   <= ~web0;
    mask0    <= wmask0;
    address0 <= addr0;
    data0    <= din0;
  end

  always @(posedge clk1) begin
    select1  <= ~csb1;
    address1 <= addr1;
  end

  // port 0 access
  // Read data is unknown from the rising edge until the falling edge that
  // follows a read, so a capture in the wrong cycle shows up in simulation.
  always @(posedge clk0 or negedge clk0) begin
    if (clk0) begin
      dout0 <= 32'bx;
    end else if (select0 && write0) begin
      for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin
        if (mask0[byte_index]) begin
          memory[address0][byte_index*8 +: 8] <= data0[byte_index*8 +: 8];
        end
      end
    end else if (select0) begin
      dout0 <= memory[address0];
    end
  end

  // port 1 read
  // A read that meets a port 0 write at the same address gives an unknown
  // word and stops the simulation, because the macro does not define it.
  always @(posedge clk1 or negedge clk1) begin
    if (clk1) begin
      dout1 <= 32'bx;
    end else if (select1) begin
      if (select0 && write0 && address0 == address1) begin
        dout1 <= 32'bx;
        $error("%m: port 1 read and port 0 write at address %0d in one cycle", address1);
      end else begin
        dout1 <= memory[address1];
      end
    end
  end

endmodule
