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
  input         prsp_valid_in,
  input  [15:0] scan_in,
  output        snp_valid_out,
  output        tx_valid_out,
  output [15:0] scan_out
);
  wire        req_valid_q;
  wire        rx_valid_q;
  wire        prsp_valid_q;
  wire        prsp_valid_late;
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

  // AGENT REGISTER IN CAPTURE
  // On scan_clk, as in capture. The hold buffer keeps the change at least 60 ps behind the mean
  // scan_clk arrival at the block's registers, which the register's own clock-to-output misses at FF.
  DFFHQNx1_ASAP7_75t_R u_prsp_valid_q (.CLK(scan_clk), .D(prsp_valid_in), .QN(prsp_valid_q));
  HB4xp67_ASAP7_75t_R u_prsp_valid_hold (.A(prsp_valid_q), .Y(prsp_valid_late));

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
    .prsp00_valid    (prsp_valid_late),
    .snp_sw_valid    (snp_valid),
    .lnk_rx_op_valid (rx_valid_q),
    .lnk_tx_op_valid (tx_valid),
    .scan_in         ({scan_in[15:1], scan_in_q}),
    .scan_out        (block_scan_out)
  );
endmodule
