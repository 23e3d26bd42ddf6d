// ============================================================================
// dfb_reset_sync.sv : reset synchronizer with test bypass
// ============================================================================
module dfb_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic srst_n_out
);

  logic async_stage1;
  logic async_stage2;
  logic sync_stage1;
  logic sync_stage2;

  // asynchronous assertion
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      async_stage1 <= 1'b0;
      async_stage2 <= 1'b0;
    end else begin
      async_stage1 <= 1'b1;
      async_stage2 <= async_stage1;
    end
  end

  // synchronous assertion
  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n_in;
    sync_stage2 <= sync_stage1;
  end

  // test bypass
  assign rst_n_out  = test_mode ? rst_n_in : async_stage2;
  assign srst_n_out = test_mode ? rst_n_in : sync_stage2;

endmodule
