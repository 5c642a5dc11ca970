// Reset synchronizer, asserted asynchronously and released by two flops of clk.
module ivh_reset_sync (
  input  logic clk,
  input  logic rst_n,         // asserted asynchronously
  input  logic test_mode,     // 1: output follows rst_n, bypassing the stages
  output logic rst_sync_n
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  assign rst_sync_n = test_mode ? rst_n : stage2_n;

endmodule
