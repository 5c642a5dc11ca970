// Clock root selection between the functional clock and scan_clk.
module ivh_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_mode;

  // The kit has no two-input multiplexer, so an inverter and one AO22 form it.
  // The select is static in each mode, so the root cannot glitch.
  INVx1_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (functional_mode),
    .B1 (clk_scan),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
