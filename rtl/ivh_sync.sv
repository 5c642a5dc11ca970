// Synchronizer of two or three flops for signals that cross into the clk domain.
module ivh_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2   // 2 or 3
) (
  input  logic             clk,
  input  logic             rst_n,   // synchronous, active low
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] stage3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= '0;
      stage2 <= '0;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  if (STAGES > 2) begin : g_third
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage3 <= '0;
      end else begin
        stage3 <= stage2;
      end
    end
    assign q = stage3;
  end else begin : g_two
    assign stage3 = '0;
    assign q = stage2;
  end

endmodule
