// Ordered invalidation hub of one socket.
module ivh #(
  parameter int INGRESS_DEPTH = 5
) (
  // CLOCKS AND RESETS
  input  logic        fclk,
  input  logic        lclk,
  input  logic        scan_clk,
  input  logic        frst_n,
  input  logic        lrst_n,

  // REQUEST PORTS
  input  logic        req00_valid,
  input  logic [79:0] req00_data,
  output logic        req00_ready,
  input  logic        req01_valid,
  input  logic [79:0] req01_data,
  output logic        req01_ready,
  input  logic        req02_valid,
  input  logic [79:0] req02_data,
  output logic        req02_ready,
  input  logic        req03_valid,
  input  logic [79:0] req03_data,
  output logic        req03_ready,
  input  logic        req04_valid,
  input  logic [79:0] req04_data,
  output logic        req04_ready,
  input  logic        req05_valid,
  input  logic [79:0] req05_data,
  output logic        req05_ready,
  input  logic        req06_valid,
  input  logic [79:0] req06_data,
  output logic        req06_ready,
  input  logic        req07_valid,
  input  logic [79:0] req07_data,
  output logic        req07_ready,
  input  logic        req08_valid,
  input  logic [79:0] req08_data,
  output logic        req08_ready,
  input  logic        req09_valid,
  input  logic [79:0] req09_data,
  output logic        req09_ready,
  input  logic        req10_valid,
  input  logic [79:0] req10_data,
  output logic        req10_ready,
  input  logic        req11_valid,
  input  logic [79:0] req11_data,
  output logic        req11_ready,
  input  logic        req12_valid,
  input  logic [79:0] req12_data,
  output logic        req12_ready,
  input  logic        req13_valid,
  input  logic [79:0] req13_data,
  output logic        req13_ready,
  input  logic        req14_valid,
  input  logic [79:0] req14_data,
  output logic        req14_ready,
  input  logic        req15_valid,
  input  logic [79:0] req15_data,
  output logic        req15_ready,

  // PARTIAL RESPONSES
  input  logic        prsp00_valid,
  input  logic        prsp00_retry,
  input  logic        prsp01_valid,
  input  logic        prsp01_retry,
  input  logic        prsp02_valid,
  input  logic        prsp02_retry,
  input  logic        prsp03_valid,
  input  logic        prsp03_retry,
  input  logic        prsp04_valid,
  input  logic        prsp04_retry,
  input  logic        prsp05_valid,
  input  logic        prsp05_retry,
  input  logic        prsp06_valid,
  input  logic        prsp06_retry,
  input  logic        prsp07_valid,
  input  logic        prsp07_retry,
  input  logic        prsp08_valid,
  input  logic        prsp08_retry,
  input  logic        prsp09_valid,
  input  logic        prsp09_retry,
  input  logic        prsp10_valid,
  input  logic        prsp10_retry,
  input  logic        prsp11_valid,
  input  logic        prsp11_retry,
  input  logic        prsp12_valid,
  input  logic        prsp12_retry,
  input  logic        prsp13_valid,
  input  logic        prsp13_retry,
  input  logic        prsp14_valid,
  input  logic        prsp14_retry,
  input  logic        prsp15_valid,
  input  logic        prsp15_retry,

  // SNOOP BUS COPIES
  output logic        snp_nw_valid,
  output logic [65:0] snp_nw_data,
  output logic        snp_sw_valid,
  output logic [65:0] snp_sw_data,
  output logic        snp_ne_valid,
  output logic [65:0] snp_ne_data,
  output logic        snp_se_valid,
  output logic [65:0] snp_se_data,

  // COMBINED RESPONSE COPIES
  output logic        crsp_nw_valid,
  output logic [15:0] crsp_nw_data,
  output logic        crsp_sw_valid,
  output logic [15:0] crsp_sw_data,
  output logic        crsp_ne_valid,
  output logic [15:0] crsp_ne_data,
  output logic        crsp_se_valid,
  output logic [15:0] crsp_se_data,

  // LINK PORT
  input  logic        lnk_rx_op_valid,
  output logic        lnk_rx_op_ready,
  input  logic [63:0] lnk_rx_op_data,
  input  logic        lnk_rx_rsp_valid,
  output logic        lnk_rx_rsp_ready,
  input  logic [63:0] lnk_rx_rsp_data,
  output logic        lnk_tx_op_valid,
  input  logic        lnk_tx_op_ready,
  output logic [63:0] lnk_tx_op_data,
  output logic        lnk_tx_rsp_valid,
  input  logic        lnk_tx_rsp_ready,
  output logic [63:0] lnk_tx_rsp_data,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,               // read only once the flow has stitched the chains
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // CLOCK ROOTS
  logic fclk_root;
  logic lclk_root;

  ivh_clock_mux u_fclk_mux (
    .clk_func  (fclk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (fclk_root)
  );

  ivh_clock_mux u_lclk_mux (
    .clk_func  (lclk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (lclk_root)
  );

  // FCLK RESET
  // The internal logic leaves reset on the third fclk edge that sees frst_n high. Each gated output
  // has its own port release register, beside that output's register, which lets it rise one edge
  // later: bits 0 to 15 gate reqNN_ready, 16 to 19 snp_nw, sw, ne and se valid, 20 to 23 crsp_nw,
  // sw, ne and se valid.
  logic        fclk_rst_n;
  logic [23:0] port_enable;

  ivh_reset_sync #(
    .PORTS (24)
  ) u_fclk_reset (
    .clk         (fclk_root),
    .rst_n       (frst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (fclk_rst_n),
    .port_enable (port_enable)
  );

  // SCAN
  // Chains are stitched by the flow, which also gates scan_out with test_mode.
  assign scan_out = 16'd0;

  // PORT BUNDLES
  logic [15:0]       req_valid;
  logic [15:0][79:0] req_data;
  logic [15:0]       req_ready;
  logic [15:0]       prsp_valid;
  logic [15:0]       prsp_retry;

  assign req_valid[0] = req00_valid;
  assign req_valid[1] = req01_valid;
  assign req_valid[2] = req02_valid;
  assign req_valid[3] = req03_valid;
  assign req_valid[4] = req04_valid;
  assign req_valid[5] = req05_valid;
  assign req_valid[6] = req06_valid;
  assign req_valid[7] = req07_valid;
  assign req_valid[8] = req08_valid;
  assign req_valid[9] = req09_valid;
  assign req_valid[10] = req10_valid;
  assign req_valid[11] = req11_valid;
  assign req_valid[12] = req12_valid;
  assign req_valid[13] = req13_valid;
  assign req_valid[14] = req14_valid;
  assign req_valid[15] = req15_valid;
  assign req_data[0] = req00_data;
  assign req_data[1] = req01_data;
  assign req_data[2] = req02_data;
  assign req_data[3] = req03_data;
  assign req_data[4] = req04_data;
  assign req_data[5] = req05_data;
  assign req_data[6] = req06_data;
  assign req_data[7] = req07_data;
  assign req_data[8] = req08_data;
  assign req_data[9] = req09_data;
  assign req_data[10] = req10_data;
  assign req_data[11] = req11_data;
  assign req_data[12] = req12_data;
  assign req_data[13] = req13_data;
  assign req_data[14] = req14_data;
  assign req_data[15] = req15_data;
  assign req00_ready = req_ready[0];
  assign req01_ready = req_ready[1];
  assign req02_ready = req_ready[2];
  assign req03_ready = req_ready[3];
  assign req04_ready = req_ready[4];
  assign req05_ready = req_ready[5];
  assign req06_ready = req_ready[6];
  assign req07_ready = req_ready[7];
  assign req08_ready = req_ready[8];
  assign req09_ready = req_ready[9];
  assign req10_ready = req_ready[10];
  assign req11_ready = req_ready[11];
  assign req12_ready = req_ready[12];
  assign req13_ready = req_ready[13];
  assign req14_ready = req_ready[14];
  assign req15_ready = req_ready[15];
  assign prsp_valid[0] = prsp00_valid;
  assign prsp_valid[1] = prsp01_valid;
  assign prsp_valid[2] = prsp02_valid;
  assign prsp_valid[3] = prsp03_valid;
  assign prsp_valid[4] = prsp04_valid;
  assign prsp_valid[5] = prsp05_valid;
  assign prsp_valid[6] = prsp06_valid;
  assign prsp_valid[7] = prsp07_valid;
  assign prsp_valid[8] = prsp08_valid;
  assign prsp_valid[9] = prsp09_valid;
  assign prsp_valid[10] = prsp10_valid;
  assign prsp_valid[11] = prsp11_valid;
  assign prsp_valid[12] = prsp12_valid;
  assign prsp_valid[13] = prsp13_valid;
  assign prsp_valid[14] = prsp14_valid;
  assign prsp_valid[15] = prsp15_valid;
  assign prsp_retry[0] = prsp00_retry;
  assign prsp_retry[1] = prsp01_retry;
  assign prsp_retry[2] = prsp02_retry;
  assign prsp_retry[3] = prsp03_retry;
  assign prsp_retry[4] = prsp04_retry;
  assign prsp_retry[5] = prsp05_retry;
  assign prsp_retry[6] = prsp06_retry;
  assign prsp_retry[7] = prsp07_retry;
  assign prsp_retry[8] = prsp08_retry;
  assign prsp_retry[9] = prsp09_retry;
  assign prsp_retry[10] = prsp10_retry;
  assign prsp_retry[11] = prsp11_retry;
  assign prsp_retry[12] = prsp12_retry;
  assign prsp_retry[13] = prsp13_retry;
  assign prsp_retry[14] = prsp14_retry;
  assign prsp_retry[15] = prsp15_retry;

  // INTERNAL NETS
  logic             grant_valid;
  logic [21:0]      grant;
  logic [15:0]      ingress_push;
  logic [15:0]      ingress_global;
  logic [15:0]      ingress_config;
  logic [15:0][1:0] ingress_queue;
  logic [15:0][79:0] ingress_head;
  logic [3:0]       replay_push;
  logic [3:0]       replay_bypass;
  logic [3:0][1:0]  replay_level;
  logic [3:0][63:0] replay_head;
  logic [3:0]       handoff_valid;
  logic [63:0]      handoff_entry;
  logic [3:0]       replay_credit_return;

  logic [2:0]       retry_step;
  logic [7:0]       age_step;
  logic [15:0]      agent_mask;
  logic             link_enable;
  logic             link_up;
  logic             link_flushing;
  logic             link_in_reset;
  logic             config_valid;
  logic [7:0]       config_index;
  logic             config_write;
  logic [15:0]      config_data;
  logic [15:0]      config_result;
  logic             snoop_placed;
  logic             retry_event;
  logic [4:0]       missing_increment;
  logic [4:0]       unexpected_increment;

  logic             record_valid;
  logic [63:0]      record_entry;

  logic             global_grant_ok;
  logic             link_op_grant_ok;
  logic             rx_op_push;
  logic [39:0]      rx_op_address;
  logic [4:0]       rx_op_command;
  logic [9:0]       rx_op_tag;
  logic             completion_push;
  logic [4:0]       completion_source;
  logic [9:0]       completion_tag;
  logic             completion_retry;
  logic             done_valid;
  logic             done_global;
  logic             done_remote;
  logic [39:0]      done_address;
  logic [4:0]       done_command;
  logic [4:0]       done_source;
  logic [9:0]       done_tag;
  logic             table_credit_return;
  logic [6:0]       response_credit_return;

  // OUTGOING VALIDS
  // Each is gated by its port release register, which falls with frst_n, so no
  // valid is seen in the cycle in which the reset arrives.
  logic snp_nw_valid_q;
  logic snp_sw_valid_q;
  logic snp_ne_valid_q;
  logic snp_se_valid_q;
  logic crsp_nw_valid_q;
  logic crsp_sw_valid_q;
  logic crsp_ne_valid_q;
  logic crsp_se_valid_q;

  assign snp_nw_valid = snp_nw_valid_q & port_enable[16];
  assign snp_sw_valid = snp_sw_valid_q & port_enable[17];
  assign snp_ne_valid = snp_ne_valid_q & port_enable[18];
  assign snp_se_valid = snp_se_valid_q & port_enable[19];
  assign crsp_nw_valid = crsp_nw_valid_q & port_enable[20];
  assign crsp_sw_valid = crsp_sw_valid_q & port_enable[21];
  assign crsp_ne_valid = crsp_ne_valid_q & port_enable[22];
  assign crsp_se_valid = crsp_se_valid_q & port_enable[23];

  // INGRESS QUEUES
  for (genvar a = 0; a < 16; a++) begin : g_ingress
    ivh_ingress #(
      .INGRESS_DEPTH (INGRESS_DEPTH)
    ) u_ingress (
      .clk         (fclk_root),
      .rst_n       (fclk_rst_n),
      .port_enable (port_enable[a]),
      .scan_en     (scan_en),
      .req_valid   (req_valid[a]),
      .req_data    (req_data[a]),
      .req_ready   (req_ready[a]),
      .push        (ingress_push[a]),
      .push_global (ingress_global[a]),
      .push_config (ingress_config[a]),
      .push_queue  (ingress_queue[a]),
      .dequeue     (grant[a]),
      .head_data   (ingress_head[a])
    );
  end

  // ARBITER
  ivh_arbiter #(
    .INGRESS_DEPTH (INGRESS_DEPTH)
  ) u_arbiter (
    .clk                    (fclk_root),
    .rst_n                  (fclk_rst_n),
    .ingress_push           (ingress_push),
    .ingress_global         (ingress_global),
    .ingress_config         (ingress_config),
    .ingress_queue          (ingress_queue),
    .replay_push            (replay_push),
    .replay_bypass          (replay_bypass),
    .replay_level           (replay_level),
    .link_op_push           (rx_op_push),
    .completion_push        (completion_push),
    .global_grant_ok        (global_grant_ok),
    .link_op_grant_ok       (link_op_grant_ok),
    .link_op_queue          (rx_op_address[1:0]),
    .replay_credit_return   (replay_credit_return),
    .table_credit_return    (table_credit_return),
    .response_credit_return (response_credit_return),
    .age_step               (age_step),
    .grant_valid            (grant_valid),
    .grant                  (grant)
  );

  // BUS
  ivh_bus u_bus (
    .clk               (fclk_root),
    .rst_n             (fclk_rst_n),
    .scan_en           (scan_en),
    .grant_valid       (grant_valid),
    .grant             (grant),
    .ingress_head      (ingress_head),
    .replay_head       (replay_head),
    .link_op_address   (rx_op_address),
    .link_op_command   (rx_op_command),
    .link_op_tag       (rx_op_tag),
    .completion_source (completion_source),
    .completion_tag    (completion_tag),
    .completion_retry  (completion_retry),
    .config_valid      (config_valid),
    .config_index      (config_index),
    .config_write      (config_write),
    .config_data       (config_data),
    .config_result     (config_result),
    .snoop_placed      (snoop_placed),
    .snp_nw_valid      (snp_nw_valid_q),
    .snp_nw_data       (snp_nw_data),
    .snp_sw_valid      (snp_sw_valid_q),
    .snp_sw_data       (snp_sw_data),
    .snp_ne_valid      (snp_ne_valid_q),
    .snp_ne_data       (snp_ne_data),
    .snp_se_valid      (snp_se_valid_q),
    .snp_se_data       (snp_se_data),
    .record_valid      (record_valid),
    .record_entry      (record_entry)
  );

  // COMBINATION
  ivh_combine u_combine (
    .clk                  (fclk_root),
    .rst_n                (fclk_rst_n),
    .prsp_valid           (prsp_valid),
    .prsp_retry           (prsp_retry),
    .record_valid         (record_valid),
    .record_entry         (record_entry),
    .agent_mask           (agent_mask),
    .crsp_nw_valid        (crsp_nw_valid_q),
    .crsp_nw_data         (crsp_nw_data),
    .crsp_sw_valid        (crsp_sw_valid_q),
    .crsp_sw_data         (crsp_sw_data),
    .crsp_ne_valid        (crsp_ne_valid_q),
    .crsp_ne_data         (crsp_ne_data),
    .crsp_se_valid        (crsp_se_valid_q),
    .crsp_se_data         (crsp_se_data),
    .handoff_valid        (handoff_valid),
    .handoff_entry        (handoff_entry),
    .replay_credit_return (replay_credit_return),
    .done_valid           (done_valid),
    .done_global          (done_global),
    .done_remote          (done_remote),
    .done_address         (done_address),
    .done_command         (done_command),
    .done_source          (done_source),
    .done_tag             (done_tag),
    .retry_event          (retry_event),
    .missing_increment    (missing_increment),
    .unexpected_increment (unexpected_increment)
  );

  // REPLAY QUEUES
  for (genvar q = 0; q < 4; q++) begin : g_replay
    ivh_replay u_replay (
      .clk           (fclk_root),
      .rst_n         (fclk_rst_n),
      .scan_en       (scan_en),
      .retry_step    (retry_step),
      .handoff_valid (handoff_valid[q]),
      .handoff_entry (handoff_entry),
      .pop           (grant[16+q]),
      .head_entry    (replay_head[q]),
      .push          (replay_push[q]),
      .push_bypass   (replay_bypass[q]),
      .push_level    (replay_level[q])
    );
  end

  // CONFIGURATION
  ivh_cfg u_cfg (
    .clk                  (fclk_root),
    .rst_n                (fclk_rst_n),
    .access_valid         (config_valid),
    .access_index         (config_index),
    .access_write         (config_write),
    .access_data          (config_data),
    .access_result        (config_result),
    .snoop_event          (snoop_placed),
    .retry_event          (retry_event),
    .missing_increment    (missing_increment),
    .unexpected_increment (unexpected_increment),
    .link_up              (link_up),
    .link_flushing        (link_flushing),
    .link_in_reset        (link_in_reset),
    .retry_step           (retry_step),
    .age_step             (age_step),
    .agent_mask           (agent_mask),
    .link_enable          (link_enable)
  );

  // LINK
  ivh_link u_link (
    .fclk                   (fclk_root),
    .lclk                   (lclk_root),
    .frst_n                 (frst_n),
    .lrst_n                 (lrst_n),
    .fclk_rst_n             (fclk_rst_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .lnk_rx_op_valid        (lnk_rx_op_valid),
    .lnk_rx_op_ready        (lnk_rx_op_ready),
    .lnk_rx_op_data         (lnk_rx_op_data),
    .lnk_rx_rsp_valid       (lnk_rx_rsp_valid),
    .lnk_rx_rsp_ready       (lnk_rx_rsp_ready),
    .lnk_rx_rsp_data        (lnk_rx_rsp_data),
    .lnk_tx_op_valid        (lnk_tx_op_valid),
    .lnk_tx_op_ready        (lnk_tx_op_ready),
    .lnk_tx_op_data         (lnk_tx_op_data),
    .lnk_tx_rsp_valid       (lnk_tx_rsp_valid),
    .lnk_tx_rsp_ready       (lnk_tx_rsp_ready),
    .lnk_tx_rsp_data        (lnk_tx_rsp_data),
    .link_enable            (link_enable),
    .link_up                (link_up),
    .link_flushing          (link_flushing),
    .link_in_reset          (link_in_reset),
    .global_grant_ok        (global_grant_ok),
    .link_op_grant_ok       (link_op_grant_ok),
    .rx_op_push             (rx_op_push),
    .rx_op_pop              (grant[20]),
    .rx_op_address          (rx_op_address),
    .rx_op_command          (rx_op_command),
    .rx_op_tag              (rx_op_tag),
    .completion_push        (completion_push),
    .completion_pop         (grant[21]),
    .completion_source      (completion_source),
    .completion_tag         (completion_tag),
    .completion_retry       (completion_retry),
    .done_valid             (done_valid),
    .done_global            (done_global),
    .done_remote            (done_remote),
    .done_address           (done_address),
    .done_command           (done_command),
    .done_source            (done_source),
    .done_tag               (done_tag),
    .table_credit_return    (table_credit_return),
    .response_credit_return (response_credit_return)
  );

endmodule
