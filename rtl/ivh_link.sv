// Link side of the hub: four two-clock FIFOs, the table of outstanding global operations and the flush handshake.
module ivh_link (
  input  logic        fclk,                  // tree root after the clock mux
  input  logic        lclk,                  // tree root after the clock mux
  input  logic        frst_n,                // pin, asserted asynchronously
  input  logic        lrst_n,                // pin, asserted asynchronously
  input  logic        fclk_rst_n,            // fclk domain reset, released by the top's synchronizer
  input  logic        test_mode,

  // LINK PORT (lclk)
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

  // CONFIGURATION AND STATUS (fclk)
  input  logic        link_enable,           // LINK_CTRL bit 0
  output logic        link_up,               // session open: flush acknowledged, lclk side out of reset
  output logic        link_flushing,         // flush request sent, acknowledge not yet received
  output logic        link_in_reset,         // lclk side in reset, as seen in fclk
  output logic        global_grant_ok,       // first grants of global operations allowed (link up, or link disabled)
  output logic        link_op_grant_ok,      // first grants of link operations allowed (lclk side out of reset)

  // INBOUND OPERATIONS TO THE ARBITER (fclk)
  output logic        rx_op_push,            // pulse: one more operation in the head and next flops
  input  logic        rx_op_pop,             // registered grant, in the B cycle; the head is read in this cycle and advances after it
  output logic [39:0] rx_op_address,
  output logic [4:0]  rx_op_command,
  output logic [9:0]  rx_op_tag,             // bits 9:7 carry this hub's link generation

  // REMOTE COMPLETIONS TO THE ARBITER (fclk)
  output logic        completion_push,       // pulse: one more completion in the head and next flops
  input  logic        completion_pop,        // registered grant, in the B cycle
  output logic [4:0]  completion_source,
  output logic [9:0]  completion_tag,
  output logic        completion_retry,

  // COMBINED RESULTS FROM THE R STAGE (fclk)
  input  logic        done_valid,            // a snoop slot combined as done in this cycle
  input  logic        done_global,           // local operation with command bit 4: send it to the remote socket
  input  logic        done_remote,           // operation from the link (source 16): send its completion
  input  logic [39:0] done_address,
  input  logic [4:0]  done_command,
  input  logic [4:0]  done_source,
  input  logic [9:0]  done_tag,

  // CREDITS RETURNED TO THE ARBITER (fclk)
  output logic        table_credit_return,   // pulse: a table entry was freed
  output logic [6:0]  response_credit_return // outbound response FIFO slots freed in this cycle
);

endmodule
