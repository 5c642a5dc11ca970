// Top level that instantiates ivh from its abstract, with a register on each side of a few ports.
module ivh_top (
  input         clk,
  input         link_clk,
  input         scan_clk,
  input         rst_n,
  input         link_rst_n,
  input         test_mode,
  input         scan_en,
  input         req_valid_in,
  input         rx_valid_in,
  input  [15:0] scan_in,
  output        snp_valid_out,
  output        tx_valid_out,
  output [15:0] scan_out
);
  wire        req_valid_q;
  wire        rx_valid_q;
  wire        scan_in_q;
  wire        snp_valid;
  wire        tx_valid;
  wire [15:0] block_scan_out;

  // FCLK SIDE
  DFFHQNx1_ASAP7_75t_R u_req_valid_q (.CLK(clk), .D(req_valid_in), .QN(req_valid_q));
  DFFHQNx1_ASAP7_75t_R u_snp_valid_q (.CLK(clk), .D(snp_valid), .QN(snp_valid_out));

  // LCLK SIDE
  DFFHQNx1_ASAP7_75t_R u_rx_valid_q (.CLK(link_clk), .D(rx_valid_in), .QN(rx_valid_q));
  DFFHQNx1_ASAP7_75t_R u_tx_valid_q (.CLK(link_clk), .D(tx_valid), .QN(tx_valid_out));

  // SCAN CHAIN 0
  DFFHQNx1_ASAP7_75t_R u_scan_in_q (.CLK(scan_clk), .D(scan_in[0]), .QN(scan_in_q));
  DFFHQNx1_ASAP7_75t_R u_scan_out_q (.CLK(scan_clk), .D(block_scan_out[0]), .QN(scan_out[0]));
  assign scan_out[15:1] = block_scan_out[15:1];

  ivh u_ivh (
    .fclk            (clk),
    .lclk            (link_clk),
    .scan_clk        (scan_clk),
    .frst_n          (rst_n),
    .lrst_n          (link_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .req00_valid     (req_valid_q),
    .snp_sw_valid    (snp_valid),
    .lnk_rx_op_valid (rx_valid_q),
    .lnk_tx_op_valid (tx_valid),
    .scan_in         ({scan_in[15:1], scan_in_q}),
    .scan_out        (block_scan_out)
  );
endmodule
