// Clock gate sized to drive an SRAM clock pin.
module ivh_sram_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // The macro pin is 25 fF, which an ICGx1 drives with about 250 ps of slew at SS. The x8 cell
  // drives it in about the delay of a leaf buffer, so the clock stage can hang it one level above
  // the launch flops' leaf.
  ICGx8DC_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
