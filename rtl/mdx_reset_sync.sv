// Reset synchroniser
module mdx_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // Hand the port reset straight to the logic in scan test so that it stays controllable
  assign rst_sync_n = test_mode ? rst_n : stage2;

endmodule
