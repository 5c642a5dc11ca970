// Port release register: one per gated fclk output, placed beside that output's register.
// It is cleared asynchronously with the reset synchronizer and samples the synchronizer's second
// stage, so every copy leaves reset on the same edge, one cycle after the logic behind its port.
// In test mode the reset pin bypasses it, as it bypasses the synchronizer.
module ivh_port_release (
  input  logic clk,
  input  logic rst_n,           // asserted asynchronously
  input  logic test_mode,
  input  logic stage2_n,        // the synchronizer's second stage
  output logic port_enable      // 1: the gated output may be 1
);

  logic released_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released_n <= 1'b0;
    end else begin
      released_n <= stage2_n;
    end
  end

  assign port_enable = test_mode ? rst_n : released_n;

endmodule
