// Reset synchronizer, asserted asynchronously and released by two flops of clk.
// PORTS port release registers follow the second stage, one for each gated output of the domain;
// each is its own ivh_port_release instance, so that synthesis cannot merge them.
module ivh_reset_sync #(
  parameter int PORTS = 0
) (
  input  logic clk,
  input  logic rst_n,         // asserted asynchronously
  input  logic test_mode,     // 1: outputs follow rst_n, bypassing the stages
  output logic rst_sync_n,
  output logic [(PORTS > 0 ? PORTS : 1)-1:0] port_enable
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

  // PORT RELEASE REGISTERS
  for (genvar p = 0; p < PORTS; p++) begin : release_port
    ivh_port_release u_register (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .stage2_n    (stage2_n),
      .port_enable (port_enable[p])
    );
  end

  if (PORTS == 0) begin : g_no_ports
    assign port_enable = 1'b0;
  end

endmodule
