// Link side of the hub: four two-clock FIFOs, the table of outstanding global operations and the flush handshake.
module ivh_link (
  input  logic        fclk,                  // tree root after the clock mux
  input  logic        lclk,                  // tree root after the clock mux
  input  logic        frst_n,                // pin, asserted asynchronously
  input  logic        lrst_n,                // pin, asserted asynchronously
  input  logic        fclk_rst_n,            // fclk domain reset, released by the top's synchronizer
  input  logic        test_mode,
  input  logic        scan_en,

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
  output logic [9:0]  rx_op_tag,             // bits 9:8 carry this hub's link generation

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

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] LIVE = 2'd1;      // sent, waiting for the remote completion
  localparam logic [1:0] ANSWER = 2'd2;    // completion known, not yet picked
  localparam logic [1:0] QUEUED = 2'd3;    // in the completion head and next flops

  localparam logic [1:0] COMPLETION = 2'd0;
  localparam logic [1:0] FLUSH_REQUEST = 2'd1;
  localparam logic [1:0] FLUSH_ACK = 2'd2;

  function automatic logic [6:0] to_gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] from_gray(input logic [6:0] value);
    logic [6:0] result;
    result[6] = value[6];
    for (int i = 5; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // Lowest set bit, found by a tree of pairs so that the depth is six muxes.
  function automatic logic [5:0] first_set(input logic [63:0] mask);
    logic [63:0]      any;
    logic [63:0][5:0] index;
    any = mask;
    index = '0;
    for (int level = 0; level < 6; level++) begin
      for (int group = 0; group < (32 >> level); group++) begin
        index[group] = any[2 * group] ? index[2 * group] : (index[2 * group + 1] | (6'd1 << level));
        any[group] = any[2 * group] | any[2 * group + 1];
      end
    end
    return index[0];
  endfunction

  // RESETS
  logic lclk_rst_n;          // lrst_n released in lclk
  logic lclk_frst_n;         // frst_n released in lclk
  logic fclk_lrst_n;         // lclk side's reset in fclk: falls at once, rises on an fclk edge
  logic fclk_lrst_sync_n;    // the same, both edges taken by two fclk flops
  logic fclk_lrst_seen_n;    // lclk side's reset as every running fclk register sees it
  logic lclk_side_rst_n;     // lclk side of the FIFOs, emptied by either reset
  logic fclk_fifo_rst_n;     // fclk side of the FIFOs
  logic in_reset;            // lclk side in reset, seen in fclk

  ivh_reset_sync u_lclk_reset (
    .clk        (lclk),
    .rst_n      (lrst_n),
    .test_mode  (test_mode),
    .rst_sync_n (lclk_rst_n),
    .port_enable ()
  );

  ivh_reset_sync u_lclk_fclk_reset (
    .clk        (lclk),
    .rst_n      (frst_n),
    .test_mode  (test_mode),
    .rst_sync_n (lclk_frst_n),
    .port_enable ()
  );

  // The fclk side leaves reset only after the lclk side has, because lclk may be stopped
  // across either reset and the lclk side empties only on its own edges.
  ivh_reset_sync u_fclk_lclk_reset (
    .clk        (fclk),
    .rst_n      (lclk_side_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (fclk_lrst_n),
    .port_enable ()
  );

  // fclk_lrst_n falls with no fclk edge, so the fclk registers that run through a reset of the
  // lclk side alone see it only after two fclk flops, which take both of its edges. The signals
  // that cross from lclk into fclk pass three fclk flops, one more than this, so that nothing that
  // the lclk side's reset changes reaches fclk logic before in_reset. In test mode the resets
  // bypass their synchronizers. The two flops have no reset of their own: fclk_lrst_n is low
  // whenever frst_n is, so they are low from the second fclk edge of any reset.
  ivh_sync #(.WIDTH(1)) u_fclk_lrst_sync (
    .clk   (fclk),
    .rst_n (1'b1),
    .d     (fclk_lrst_n),
    .q     (fclk_lrst_sync_n)
  );

  assign lclk_side_rst_n = lclk_rst_n & lclk_frst_n;
  assign fclk_lrst_seen_n = test_mode ? fclk_lrst_n : fclk_lrst_sync_n;
  assign fclk_fifo_rst_n = fclk_rst_n & fclk_lrst_seen_n;
  assign in_reset = ~fclk_lrst_seen_n;

  // POINTERS CROSSING THE CLOCKS
  // Either reset clears both sides' pointers and synchronizers, so whichever
  // side leaves reset first sees only zero pointers from the other. Into fclk
  // they pass three flops (see RESETS).
  logic [6:0] rx_op_wptr_gray;
  logic [6:0] rx_op_wptr_gray_sync;
  logic [6:0] rx_op_rptr_gray;
  logic [6:0] rx_op_rptr_gray_sync;
  logic [6:0] rx_rsp_wptr_gray;
  logic [6:0] rx_rsp_wptr_gray_sync;
  logic [6:0] rx_rsp_rptr_gray;
  logic [6:0] rx_rsp_rptr_gray_sync;
  logic [6:0] tx_op_wptr_gray;
  logic [6:0] tx_op_wptr_gray_sync;
  logic [6:0] tx_op_freed_gray;
  logic [6:0] tx_op_freed_gray_sync;
  logic [6:0] tx_rsp_wptr_gray;
  logic [6:0] tx_rsp_wptr_gray_sync;
  logic [6:0] tx_rsp_freed_gray;
  logic [6:0] tx_rsp_freed_gray_sync;

  ivh_sync #(.WIDTH(7), .STAGES(3)) u_rx_op_wptr_sync (
    .clk   (fclk),
    .rst_n (fclk_fifo_rst_n),
    .d     (rx_op_wptr_gray),
    .q     (rx_op_wptr_gray_sync)
  );

  ivh_sync #(.WIDTH(7)) u_rx_op_rptr_sync (
    .clk   (lclk),
    .rst_n (lclk_side_rst_n),
    .d     (rx_op_rptr_gray),
    .q     (rx_op_rptr_gray_sync)
  );

  ivh_sync #(.WIDTH(7), .STAGES(3)) u_rx_rsp_wptr_sync (
    .clk   (fclk),
    .rst_n (fclk_fifo_rst_n),
    .d     (rx_rsp_wptr_gray),
    .q     (rx_rsp_wptr_gray_sync)
  );

  ivh_sync #(.WIDTH(7)) u_rx_rsp_rptr_sync (
    .clk   (lclk),
    .rst_n (lclk_side_rst_n),
    .d     (rx_rsp_rptr_gray),
    .q     (rx_rsp_rptr_gray_sync)
  );

  ivh_sync #(.WIDTH(7)) u_tx_op_wptr_sync (
    .clk   (lclk),
    .rst_n (lclk_side_rst_n),
    .d     (tx_op_wptr_gray),
    .q     (tx_op_wptr_gray_sync)
  );

  ivh_sync #(.WIDTH(7), .STAGES(3)) u_tx_op_freed_sync (
    .clk   (fclk),
    .rst_n (fclk_fifo_rst_n),
    .d     (tx_op_freed_gray),
    .q     (tx_op_freed_gray_sync)
  );

  ivh_sync #(.WIDTH(7)) u_tx_rsp_wptr_sync (
    .clk   (lclk),
    .rst_n (lclk_side_rst_n),
    .d     (tx_rsp_wptr_gray),
    .q     (tx_rsp_wptr_gray_sync)
  );

  ivh_sync #(.WIDTH(7), .STAGES(3)) u_tx_rsp_freed_sync (
    .clk   (fclk),
    .rst_n (fclk_fifo_rst_n),
    .d     (tx_rsp_freed_gray),
    .q     (tx_rsp_freed_gray_sync)
  );

  // LINK FIFO STORAGE
  logic        rx_op_write;
  logic [6:0]  rx_op_wptr;
  logic [52:0] rx_op_word_q;
  logic        rx_op_read;
  logic [6:0]  rx_op_rptr;
  logic [63:0] rx_op_ram_data;
  logic        rx_rsp_write;
  logic [6:0]  rx_rsp_wptr;
  logic [12:0] rx_rsp_word_q;
  logic        rx_rsp_read;
  logic [6:0]  rx_rsp_rptr;
  logic [63:0] rx_rsp_ram_data;
  logic [1:0]  rx_flush_count;       // flush requests taken at the port, wrapping
  logic [1:0]  rx_flush_count_next;
  logic        tx_op_write;
  logic [6:0]  tx_op_wptr;
  logic [54:0] tx_op_word;
  logic        tx_op_read;
  logic [6:0]  tx_op_rptr;
  logic [63:0] tx_op_ram_data;
  logic        tx_rsp_write;
  logic [6:0]  tx_rsp_wptr;
  logic [12:0] tx_rsp_word;
  logic        tx_rsp_read;
  logic [6:0]  tx_rsp_rptr;
  logic [63:0] tx_rsp_ram_data;

  ivh_sram_link u_rx_op_ram (
    .scan_en       (scan_en),
    .write_clock   (lclk),
    .write_enable  (rx_op_write),
    .write_address (rx_op_wptr[5:0]),
    .write_data    ({9'd0, rx_flush_count, rx_op_word_q}),
    .read_clock    (fclk),
    .read_enable   (rx_op_read),
    .read_address  (rx_op_rptr[5:0]),
    .read_data     (rx_op_ram_data)
  );

  ivh_sram_link u_rx_rsp_ram (
    .scan_en       (scan_en),
    .write_clock   (lclk),
    .write_enable  (rx_rsp_write),
    .write_address (rx_rsp_wptr[5:0]),
    .write_data    ({49'd0, rx_flush_count_next, rx_rsp_word_q}),
    .read_clock    (fclk),
    .read_enable   (rx_rsp_read),
    .read_address  (rx_rsp_rptr[5:0]),
    .read_data     (rx_rsp_ram_data)
  );

  ivh_sram_link u_tx_op_ram (
    .scan_en       (scan_en),
    .write_clock   (fclk),
    .write_enable  (tx_op_write),
    .write_address (tx_op_wptr[5:0]),
    .write_data    ({9'd0, tx_op_word}),
    .read_clock    (lclk),
    .read_enable   (tx_op_read),
    .read_address  (tx_op_rptr[5:0]),
    .read_data     (tx_op_ram_data)
  );

  ivh_sram_link u_tx_rsp_ram (
    .scan_en       (scan_en),
    .write_clock   (fclk),
    .write_enable  (tx_rsp_write),
    .write_address (tx_rsp_wptr[5:0]),
    .write_data    ({51'd0, tx_rsp_word}),
    .read_clock    (lclk),
    .read_enable   (tx_rsp_read),
    .read_address  (tx_rsp_rptr[5:0]),
    .read_data     (tx_rsp_ram_data)
  );

  // Reserved bits of the link words, and the received tag bits 9:8 that the
  // link generation replaces, are neither stored nor read. The inbound FIFOs
  // use spare bits of their words for the flush request count.
  logic unused_reserved;
  assign unused_reserved = ^{lnk_rx_op_data[63:53], lnk_rx_rsp_data[63:13], rx_op_ram_data[63:55],
                             rx_rsp_ram_data[63:15], tx_op_ram_data[63:55], tx_rsp_ram_data[63:13]};

  // INBOUND OPERATION PORT
  // Ready is held one slot short of full, so it never needs this cycle's transfer.
  logic       rx_op_ready_q;
  logic       rx_op_valid_q;
  logic [6:0] rx_op_wptr_next;
  logic [6:0] rx_op_fill;

  assign lnk_rx_op_ready = rx_op_ready_q & lclk_rst_n & lclk_frst_n;
  assign rx_op_write = rx_op_valid_q;
  assign rx_op_wptr_next = rx_op_wptr + 7'(rx_op_valid_q);
  assign rx_op_fill = rx_op_wptr_next - from_gray(rx_op_rptr_gray_sync);

  always_ff @(posedge lclk) begin
    rx_op_word_q <= lnk_rx_op_data[52:0];
    if (!lclk_side_rst_n) begin
      rx_op_valid_q <= 1'b0;
      rx_op_ready_q <= 1'b0;
      rx_op_wptr <= 7'd0;
      rx_op_wptr_gray <= 7'd0;
    end else begin
      rx_op_valid_q <= lnk_rx_op_valid & lnk_rx_op_ready;
      rx_op_ready_q <= (rx_op_fill <= 7'd62);
      rx_op_wptr <= rx_op_wptr_next;
      rx_op_wptr_gray <= to_gray(rx_op_wptr_next);
    end
  end

  // INBOUND RESPONSE PORT
  logic       rx_rsp_ready_q;
  logic       rx_rsp_valid_q;
  logic [6:0] rx_rsp_wptr_next;
  logic [6:0] rx_rsp_fill;

  assign lnk_rx_rsp_ready = rx_rsp_ready_q & lclk_rst_n & lclk_frst_n;
  assign rx_rsp_write = rx_rsp_valid_q;
  assign rx_rsp_wptr_next = rx_rsp_wptr + 7'(rx_rsp_valid_q);
  assign rx_rsp_fill = rx_rsp_wptr_next - from_gray(rx_rsp_rptr_gray_sync);

  // Inbound words carry the count of flush requests taken before them, a
  // request counting itself, so an operation taken in the same cycle as a
  // request is older than it. The count wraps like the generation, and only
  // differences of counts are used.
  assign rx_flush_count_next = rx_flush_count + 2'(rx_rsp_valid_q & (rx_rsp_word_q[12:11] == FLUSH_REQUEST));

  always_ff @(posedge lclk) begin
    rx_rsp_word_q <= lnk_rx_rsp_data[12:0];
    if (!lclk_side_rst_n) begin
      rx_rsp_valid_q <= 1'b0;
      rx_rsp_ready_q <= 1'b0;
      rx_rsp_wptr <= 7'd0;
      rx_rsp_wptr_gray <= 7'd0;
      rx_flush_count <= 2'd0;
    end else begin
      rx_rsp_valid_q <= lnk_rx_rsp_valid & lnk_rx_rsp_ready;
      rx_rsp_ready_q <= (rx_rsp_fill <= 7'd62);
      rx_rsp_wptr <= rx_rsp_wptr_next;
      rx_rsp_wptr_gray <= to_gray(rx_rsp_wptr_next);
      rx_flush_count <= rx_flush_count_next;
    end
  end

  // FLUSH MESSAGE CHANNEL
  // Flush messages and FIFO purges cross from fclk in one toggle handshake.
  // The fclk side holds the payload until the lclk side has returned the toggle.
  logic       channel_toggle_q;
  logic       channel_toggle_sync;
  logic       channel_seen;           // last toggle taken in lclk
  logic       channel_seen_sync;
  logic       channel_ack_q;          // payload: acknowledge and purge of both outbound FIFOs
  logic [3:0] channel_ack_number_q;
  logic [6:0] channel_rsp_purge_q;    // payload: first response slot kept
  logic [6:0] channel_op_purge_q;     // payload: first operation slot kept
  logic       channel_request_q;      // payload: flush request
  logic [3:0] channel_request_number_q;
  logic       channel_restart_q;
  logic       channel_event;
  logic       channel_purge;

  ivh_sync #(.WIDTH(1)) u_channel_toggle_sync (
    .clk   (lclk),
    .rst_n (lclk_side_rst_n),
    .d     (channel_toggle_q),
    .q     (channel_toggle_sync)
  );

  ivh_sync #(.WIDTH(1), .STAGES(3)) u_channel_seen_sync (
    .clk   (fclk),
    .rst_n (fclk_fifo_rst_n),
    .d     (channel_seen),
    .q     (channel_seen_sync)
  );

  assign channel_event = (channel_toggle_sync != channel_seen);
  assign channel_purge = channel_event & channel_ack_q;

  // OUTBOUND OPERATION PORT
  // SRAM reads are decided from registered state and always go into a
  // three-word ring, which is enough for one word per cycle. The ready pin
  // reaches only the port register, the ring's read index and the freed count.
  // A purge drops the ring and skips the read pointer to the first kept slot,
  // one slot per cycle and never past the published write pointer.
  logic        tx_op_empty;
  logic        tx_op_skipping;
  logic        tx_op_step;
  logic [6:0]  tx_op_skip_to;
  logic        tx_op_read_q;
  logic [54:0] tx_op_prefetch [3];
  logic [1:0]  tx_op_prefetch_write;
  logic [1:0]  tx_op_prefetch_read;
  logic [1:0]  tx_op_prefetch_count;
  logic        tx_op_valid_q;
  logic [54:0] tx_op_data_q;
  logic        tx_op_load;
  logic        tx_op_prefetch_pop;
  logic [6:0]  tx_op_freed;
  logic [6:0]  tx_op_freed_target;
  logic [6:0]  tx_op_freed_next;

  assign lnk_tx_op_valid = tx_op_valid_q & lclk_rst_n & lclk_frst_n;
  assign lnk_tx_op_data = {9'd0, tx_op_data_q};

  assign tx_op_empty = (tx_op_rptr == from_gray(tx_op_wptr_gray_sync));
  assign tx_op_skipping = (tx_op_rptr != tx_op_skip_to);
  assign tx_op_read = ~tx_op_empty & ~tx_op_skipping & ~channel_purge
                    & ((3'(tx_op_prefetch_count) + 3'(tx_op_read_q)) < 3'd3);
  assign tx_op_step = tx_op_read | (tx_op_skipping & ~tx_op_empty);
  assign tx_op_load = ~tx_op_valid_q | lnk_tx_op_ready;
  assign tx_op_prefetch_pop = tx_op_load & (tx_op_prefetch_count != 2'd0) & ~channel_purge;

  // Slots are freed one per cycle, so that the freed count crosses in Gray code.
  assign tx_op_freed_target = tx_op_rptr - 7'(tx_op_prefetch_count) - 7'(tx_op_read_q) - 7'(tx_op_valid_q);
  assign tx_op_freed_next = tx_op_freed + 7'(tx_op_freed != tx_op_freed_target);

  always_ff @(posedge lclk) begin
    if (!lclk_side_rst_n) begin
      tx_op_rptr <= 7'd0;
      tx_op_skip_to <= 7'd0;
      tx_op_read_q <= 1'b0;
      tx_op_prefetch_write <= 2'd0;
      tx_op_prefetch_read <= 2'd0;
      tx_op_prefetch_count <= 2'd0;
      tx_op_valid_q <= 1'b0;
      tx_op_freed <= 7'd0;
      tx_op_freed_gray <= 7'd0;
    end else begin
      tx_op_rptr <= tx_op_rptr + 7'(tx_op_step);
      tx_op_read_q <= tx_op_read;
      if (~tx_op_skipping) begin
        tx_op_skip_to <= tx_op_rptr + 7'(tx_op_step);
      end
      if (channel_purge) begin
        tx_op_skip_to <= channel_op_purge_q;
        tx_op_prefetch_write <= 2'd0;
        tx_op_prefetch_read <= 2'd0;
        tx_op_prefetch_count <= 2'd0;
      end else begin
        if (tx_op_read_q) begin
          tx_op_prefetch_write <= (tx_op_prefetch_write == 2'd2) ? 2'd0 : tx_op_prefetch_write + 2'd1;
        end
        if (tx_op_prefetch_pop) begin
          tx_op_prefetch_read <= (tx_op_prefetch_read == 2'd2) ? 2'd0 : tx_op_prefetch_read + 2'd1;
        end
        tx_op_prefetch_count <= tx_op_prefetch_count + 2'(tx_op_read_q) - 2'(tx_op_prefetch_pop);
      end
      if (tx_op_load) begin
        tx_op_valid_q <= tx_op_prefetch_pop;
      end
      tx_op_freed <= tx_op_freed_next;
      tx_op_freed_gray <= to_gray(tx_op_freed_next);
    end
  end

  always_ff @(posedge lclk) begin
    if (tx_op_read_q) begin
      tx_op_prefetch[tx_op_prefetch_write] <= tx_op_ram_data[54:0];
    end
    if (tx_op_load) begin
      tx_op_data_q <= tx_op_prefetch[tx_op_prefetch_read];
    end
  end

  // OUTBOUND RESPONSE PORT
  // Flush messages wait in registers of their own and go ahead of the FIFO,
  // the acknowledge first. A later message replaces one of its kind not yet
  // loaded, and a request keeps the restart flag of the one it replaces.
  logic        ack_due;
  logic [3:0]  ack_number;
  logic        request_due;
  logic [3:0]  request_number;
  logic        request_restart;
  logic        ack_load;
  logic        request_load;
  logic        tx_rsp_empty;
  logic        tx_rsp_skipping;
  logic        tx_rsp_step;
  logic [6:0]  tx_rsp_skip_to;
  logic        tx_rsp_read_q;
  logic [12:0] tx_rsp_prefetch [3];
  logic [1:0]  tx_rsp_prefetch_write;
  logic [1:0]  tx_rsp_prefetch_read;
  logic [1:0]  tx_rsp_prefetch_count;
  logic        tx_rsp_valid_q;
  logic        tx_rsp_fifo_q;         // the port word came from the FIFO
  logic [12:0] tx_rsp_data_q;
  logic        tx_rsp_load;
  logic        tx_rsp_prefetch_pop;
  logic [6:0]  tx_rsp_freed;
  logic [6:0]  tx_rsp_freed_target;
  logic [6:0]  tx_rsp_freed_next;

  assign lnk_tx_rsp_valid = tx_rsp_valid_q & lclk_rst_n & lclk_frst_n;
  assign lnk_tx_rsp_data = {51'd0, tx_rsp_data_q};

  assign tx_rsp_empty = (tx_rsp_rptr == from_gray(tx_rsp_wptr_gray_sync));
  assign tx_rsp_skipping = (tx_rsp_rptr != tx_rsp_skip_to);
  assign tx_rsp_read = ~tx_rsp_empty & ~tx_rsp_skipping & ~channel_purge
                     & ((3'(tx_rsp_prefetch_count) + 3'(tx_rsp_read_q)) < 3'd3);
  assign tx_rsp_step = tx_rsp_read | (tx_rsp_skipping & ~tx_rsp_empty);
  assign tx_rsp_load = ~tx_rsp_valid_q | lnk_tx_rsp_ready;
  assign ack_load = tx_rsp_load & ack_due;
  assign request_load = tx_rsp_load & ~ack_due & request_due;
  assign tx_rsp_prefetch_pop = tx_rsp_load & ~ack_due & ~request_due & (tx_rsp_prefetch_count != 2'd0) & ~channel_purge;

  assign tx_rsp_freed_target = tx_rsp_rptr - 7'(tx_rsp_prefetch_count) - 7'(tx_rsp_read_q) - 7'(tx_rsp_valid_q & tx_rsp_fifo_q);
  assign tx_rsp_freed_next = tx_rsp_freed + 7'(tx_rsp_freed != tx_rsp_freed_target);

  always_ff @(posedge lclk) begin
    if (!lclk_side_rst_n) begin
      channel_seen <= 1'b0;
      ack_due <= 1'b0;
      request_due <= 1'b0;
      tx_rsp_rptr <= 7'd0;
      tx_rsp_skip_to <= 7'd0;
      tx_rsp_read_q <= 1'b0;
      tx_rsp_prefetch_write <= 2'd0;
      tx_rsp_prefetch_read <= 2'd0;
      tx_rsp_prefetch_count <= 2'd0;
      tx_rsp_valid_q <= 1'b0;
      tx_rsp_fifo_q <= 1'b0;
      tx_rsp_freed <= 7'd0;
      tx_rsp_freed_gray <= 7'd0;
    end else begin
      channel_seen <= channel_toggle_sync;
      ack_due <= (channel_event & channel_ack_q) | (ack_due & ~ack_load);
      request_due <= (channel_event & channel_request_q) | (request_due & ~request_load);
      tx_rsp_rptr <= tx_rsp_rptr + 7'(tx_rsp_step);
      tx_rsp_read_q <= tx_rsp_read;
      if (~tx_rsp_skipping) begin
        tx_rsp_skip_to <= tx_rsp_rptr + 7'(tx_rsp_step);
      end
      if (channel_purge) begin
        tx_rsp_skip_to <= channel_rsp_purge_q;
        tx_rsp_prefetch_write <= 2'd0;
        tx_rsp_prefetch_read <= 2'd0;
        tx_rsp_prefetch_count <= 2'd0;
      end else begin
        if (tx_rsp_read_q) begin
          tx_rsp_prefetch_write <= (tx_rsp_prefetch_write == 2'd2) ? 2'd0 : tx_rsp_prefetch_write + 2'd1;
        end
        if (tx_rsp_prefetch_pop) begin
          tx_rsp_prefetch_read <= (tx_rsp_prefetch_read == 2'd2) ? 2'd0 : tx_rsp_prefetch_read + 2'd1;
        end
        tx_rsp_prefetch_count <= tx_rsp_prefetch_count + 2'(tx_rsp_read_q) - 2'(tx_rsp_prefetch_pop);
      end
      if (tx_rsp_load) begin
        tx_rsp_valid_q <= ack_due | request_due | tx_rsp_prefetch_pop;
        tx_rsp_fifo_q <= tx_rsp_prefetch_pop;
      end
      tx_rsp_freed <= tx_rsp_freed_next;
      tx_rsp_freed_gray <= to_gray(tx_rsp_freed_next);
    end
  end

  always_ff @(posedge lclk) begin
    if (channel_event & channel_ack_q) begin
      ack_number <= channel_ack_number_q;
    end
    if (channel_event & channel_request_q) begin
      request_number <= channel_request_number_q;
      request_restart <= channel_restart_q | (request_due & ~request_load & request_restart);
    end
    if (tx_rsp_read_q) begin
      tx_rsp_prefetch[tx_rsp_prefetch_write] <= tx_rsp_ram_data[12:0];
    end
    if (ack_load) begin
      tx_rsp_data_q <= {FLUSH_ACK, 7'd0, ack_number};
    end else if (request_load) begin
      tx_rsp_data_q <= {FLUSH_REQUEST, 6'd0, request_restart, request_number};
    end else if (tx_rsp_load) begin
      tx_rsp_data_q <= tx_rsp_prefetch[tx_rsp_prefetch_read];
    end
  end

  // COMBINED RESULTS
  logic        done_global_q;
  logic        done_remote_q;
  logic [39:0] done_address_q;
  logic [4:0]  done_command_q;
  logic [4:0]  done_source_q;
  logic [9:0]  done_tag_q;

  always_ff @(posedge fclk) begin
    done_address_q <= done_address;
    done_command_q <= done_command;
    done_source_q <= done_source;
    done_tag_q <= done_tag;
    if (!fclk_rst_n) begin
      done_global_q <= 1'b0;
      done_remote_q <= 1'b0;
    end else begin
      done_global_q <= done_valid & done_global;
      done_remote_q <= done_valid & done_remote;
    end
  end

  // SESSION STATE
  logic       enable_q;
  logic       in_reset_q;
  logic       session_pending_q;     // flush request still to be handed to lclk
  logic       restart_pending_q;     // that request starts a session
  logic       request_outstanding_q; // flush request handed over, acknowledge not yet read
  logic [3:0] session_number_q;      // no reset, see below
  logic [1:0] epoch_q;
  logic       epoch_used_q;          // an operation went out under this epoch
  logic [1:0] generation_q;
  logic [1:0] flush_count_q;         // count carried by the last flush request read
  logic       drain_pending_q;       // outbound operations may still hold answered entries
  logic       link_up_q;

  logic       session_start;
  logic       flush_request_seen;
  logic       flush_ack_match;
  logic       request_again;
  logic       answer_all;
  logic       epoch_step;
  logic       send;
  logic       channel_busy;

  assign session_start = link_enable & ~in_reset & (~enable_q | in_reset_q);
  assign answer_all = in_reset | session_start | flush_request_seen;

  // A global operation combined done in the cycle that takes a flush request
  // is answered with the rest of the table, so nothing is written behind the purge.
  assign send = link_enable & link_up_q & ~in_reset & ~flush_request_seen;
  assign channel_busy = (channel_toggle_q != channel_seen_sync);

  // The epoch also advances at this hub's own session start, because operations
  // still queued in the remote hub would otherwise match reused entries. It is
  // kept when nothing went out under it, so that flushes close together do not
  // use up its values.
  assign epoch_step = epoch_used_q & (session_start | flush_request_seen);

  // INBOUND OPERATIONS TO THE ARBITER
  // A read is issued when head and next will have room after this cycle's pop.
  // Its word is written into head or next at the end of the following cycle,
  // and rx_op_push is raised in that cycle, so a grant made on the push finds
  // the word in the head when the pop arrives.
  logic        rx_op_empty;
  logic        rx_op_read_q;
  logic        rx_op_head_valid;
  logic        rx_op_next_valid;
  logic [54:0] rx_op_head;
  logic [54:0] rx_op_next;
  logic [54:0] rx_op_read_word;
  logic [1:0]  rx_op_occupied;

  assign rx_op_empty = (rx_op_rptr == from_gray(rx_op_wptr_gray_sync));
  assign rx_op_occupied = 2'(rx_op_head_valid) + 2'(rx_op_next_valid) + 2'(rx_op_read_q);
  assign rx_op_read = ~rx_op_empty & ~in_reset & ({1'b0, rx_op_occupied} < (3'd2 + 3'(rx_op_pop)));
  // The link generation is stamped as the word leaves the FIFO, corrected by
  // the flush requests between the operation and the last request read,
  // because the two inbound FIFOs are read independently.
  assign rx_op_read_word = {generation_q + rx_op_ram_data[54:53] - flush_count_q, rx_op_ram_data[52:0]};
  assign rx_op_push = rx_op_read_q;

  assign rx_op_address = rx_op_head[39:0];
  assign rx_op_command = rx_op_head[44:40];
  assign rx_op_tag = rx_op_head[54:45];

  always_ff @(posedge fclk) begin
    if (!fclk_fifo_rst_n) begin
      rx_op_rptr <= 7'd0;
      rx_op_rptr_gray <= 7'd0;
      rx_op_read_q <= 1'b0;
    end else begin
      rx_op_rptr <= rx_op_rptr + 7'(rx_op_read);
      rx_op_rptr_gray <= to_gray(rx_op_rptr + 7'(rx_op_read));
      rx_op_read_q <= rx_op_read;
    end
  end

  // Head and next stay through an lclk reset, because the arbiter has counted them.
  always_ff @(posedge fclk) begin
    if (!fclk_rst_n) begin
      rx_op_head_valid <= 1'b0;
      rx_op_next_valid <= 1'b0;
    end else begin
      rx_op_head_valid <= (rx_op_head_valid & ~rx_op_pop) | rx_op_next_valid | rx_op_read_q;
      rx_op_next_valid <= (rx_op_head_valid & ~rx_op_pop & rx_op_next_valid)
                        | (((rx_op_head_valid & ~rx_op_pop) | rx_op_next_valid) & rx_op_read_q);
    end
  end

  always_ff @(posedge fclk) begin
    if (~rx_op_head_valid | rx_op_pop) begin
      rx_op_head <= rx_op_next_valid ? rx_op_next : rx_op_read_word;
    end
    if (rx_op_read_q & ((rx_op_head_valid & ~rx_op_pop) | rx_op_next_valid)) begin
      rx_op_next <= rx_op_read_word;
    end
  end

  // INBOUND RESPONSES
  logic        rx_rsp_empty;
  logic        rx_rsp_read_q;
  logic        rx_rsp_head_valid;
  logic        rx_rsp_next_valid;
  logic [14:0] rx_rsp_head;
  logic [14:0] rx_rsp_next;
  logic [1:0]  rx_rsp_occupied;
  logic [1:0]  rx_rsp_message;
  logic        rx_rsp_pop;
  logic        rx_rsp_match;
  logic [5:0]  rx_rsp_index;

  assign rx_rsp_empty = (rx_rsp_rptr == from_gray(rx_rsp_wptr_gray_sync));
  assign rx_rsp_occupied = 2'(rx_rsp_head_valid) + 2'(rx_rsp_next_valid) + 2'(rx_rsp_read_q);
  assign rx_rsp_read = ~rx_rsp_empty & ~in_reset & ({1'b0, rx_rsp_occupied} < (3'd2 + 3'(rx_rsp_pop)));

  // A flush request waits in the head while the channel to lclk is busy.
  // An acknowledge ends the flush only when it carries the latest session number.
  assign rx_rsp_message = rx_rsp_head[12:11];
  assign rx_rsp_index = rx_rsp_head[5:0];
  assign rx_rsp_pop = rx_rsp_head_valid & ~((rx_rsp_message == FLUSH_REQUEST) & channel_busy);
  assign flush_request_seen = rx_rsp_pop & (rx_rsp_message == FLUSH_REQUEST);
  assign flush_ack_match = rx_rsp_pop & (rx_rsp_message == FLUSH_ACK) & request_outstanding_q & ~session_pending_q
                         & (rx_rsp_head[3:0] == session_number_q);
  assign request_again = flush_request_seen & rx_rsp_head[4] & (session_pending_q | request_outstanding_q);

  always_ff @(posedge fclk) begin
    if (!fclk_fifo_rst_n) begin
      rx_rsp_rptr <= 7'd0;
      rx_rsp_rptr_gray <= 7'd0;
      rx_rsp_read_q <= 1'b0;
      rx_rsp_head_valid <= 1'b0;
      rx_rsp_next_valid <= 1'b0;
      flush_count_q <= 2'd0;
    end else begin
      rx_rsp_rptr <= rx_rsp_rptr + 7'(rx_rsp_read);
      rx_rsp_rptr_gray <= to_gray(rx_rsp_rptr + 7'(rx_rsp_read));
      rx_rsp_read_q <= rx_rsp_read;
      rx_rsp_head_valid <= (rx_rsp_head_valid & ~rx_rsp_pop) | rx_rsp_next_valid | rx_rsp_read_q;
      rx_rsp_next_valid <= (rx_rsp_head_valid & ~rx_rsp_pop & rx_rsp_next_valid)
                         | (((rx_rsp_head_valid & ~rx_rsp_pop) | rx_rsp_next_valid) & rx_rsp_read_q);
      if (flush_request_seen) begin
        flush_count_q <= rx_rsp_head[14:13];
      end
    end
  end

  always_ff @(posedge fclk) begin
    if (~rx_rsp_head_valid | rx_rsp_pop) begin
      rx_rsp_head <= rx_rsp_next_valid ? rx_rsp_next : rx_rsp_ram_data[14:0];
    end
    if (rx_rsp_read_q & ((rx_rsp_head_valid & ~rx_rsp_pop) | rx_rsp_next_valid)) begin
      rx_rsp_next <= rx_rsp_ram_data[14:0];
    end
  end

  // TABLE OF OUTSTANDING GLOBAL OPERATIONS
  logic [63:0][1:0] entry_state;
  logic [63:0]      entry_retry;
  logic [63:0][1:0] entry_epoch;
  logic [63:0][4:0] entry_source;
  logic [63:0][9:0] entry_tag;
  logic             allocate;
  logic [5:0]       free_index_q;
  logic             free_available_q;
  logic [63:0]      free_mask;
  logic [63:0]      answer_mask;
  logic             pick;
  logic [5:0]       pick_index;
  logic [5:0]       pick_index_q;
  logic             pick_read_q;
  logic [5:0]       completion_index;

  assign allocate = done_global_q;

  // Completions are dropped while a flush is open, and whenever epoch or index misses a live entry.
  assign rx_rsp_match = rx_rsp_pop & (rx_rsp_message == COMPLETION) & ~session_pending_q & ~request_outstanding_q
                      & (rx_rsp_head[9:8] == 2'b00) & (entry_state[rx_rsp_index] == LIVE)
                      & (entry_epoch[rx_rsp_index] == rx_rsp_head[7:6]);

  for (genvar i = 0; i < 64; i++) begin : g_entry
    logic allocated_here;
    logic matched_here;

    assign allocated_here = allocate & (free_index_q == 6'(i));
    assign matched_here = rx_rsp_match & (rx_rsp_index == 6'(i));
    assign free_mask[i] = (entry_state[i] == FREE) & ~allocated_here;
    assign answer_mask[i] = (entry_state[i] == ANSWER);

    always_ff @(posedge fclk) begin
      if (!fclk_rst_n) begin
        entry_state[i] <= FREE;
      end else if (allocated_here) begin
        entry_state[i] <= send ? LIVE : ANSWER;
      end else if (pick & (pick_index == 6'(i))) begin
        entry_state[i] <= QUEUED;
      end else if (completion_pop & (completion_index == 6'(i))) begin
        entry_state[i] <= FREE;
      end else if ((entry_state[i] == LIVE) & (answer_all | matched_here)) begin
        entry_state[i] <= ANSWER;
      end
    end

    always_ff @(posedge fclk) begin
      if (allocated_here) begin
        entry_retry[i] <= link_enable;
        entry_epoch[i] <= epoch_q;
        entry_source[i] <= done_source_q;
        entry_tag[i] <= done_tag_q;
      end else if ((entry_state[i] == LIVE) & answer_all) begin
        entry_retry[i] <= 1'b1;
      end else if ((entry_state[i] == LIVE) & matched_here) begin
        entry_retry[i] <= rx_rsp_head[10];
      end
    end
  end

  always_ff @(posedge fclk) begin
    if (!fclk_rst_n) begin
      free_index_q <= 6'd0;
      free_available_q <= 1'b1;
    end else begin
      free_index_q <= first_set(free_mask);
      free_available_q <= |free_mask;
    end
  end

  // REMOTE COMPLETIONS TO THE ARBITER
  // An answered entry is picked when head and next will have room, and is read
  // from the table in the next cycle, the cycle of its push.
  logic        completion_head_valid;
  logic        completion_next_valid;
  logic [21:0] completion_head;       // index, source, tag, retry
  logic [21:0] completion_next;
  logic [21:0] completion_read_word;
  logic [1:0]  completion_occupied;

  assign pick_index = first_set(answer_mask);
  assign completion_occupied = 2'(completion_head_valid) + 2'(completion_next_valid) + 2'(pick_read_q);
  assign pick = (|answer_mask) & ({1'b0, completion_occupied} < (3'd2 + 3'(completion_pop)));
  assign completion_read_word = {pick_index_q, entry_source[pick_index_q], entry_tag[pick_index_q], entry_retry[pick_index_q]};
  assign completion_push = pick_read_q;

  assign completion_index = completion_head[21:16];
  assign completion_source = completion_head[15:11];
  assign completion_tag = completion_head[10:1];
  assign completion_retry = completion_head[0];

  always_ff @(posedge fclk) begin
    if (!fclk_rst_n) begin
      pick_read_q <= 1'b0;
      pick_index_q <= 6'd0;
      completion_head_valid <= 1'b0;
      completion_next_valid <= 1'b0;
      table_credit_return <= 1'b0;
    end else begin
      pick_read_q <= pick;
      pick_index_q <= pick_index;
      completion_head_valid <= (completion_head_valid & ~completion_pop) | completion_next_valid | pick_read_q;
      completion_next_valid <= (completion_head_valid & ~completion_pop & completion_next_valid)
                             | (((completion_head_valid & ~completion_pop) | completion_next_valid) & pick_read_q);
      table_credit_return <= completion_pop;
    end
  end

  always_ff @(posedge fclk) begin
    if (~completion_head_valid | completion_pop) begin
      completion_head <= completion_next_valid ? completion_next : completion_read_word;
    end
    if (pick_read_q & ((completion_head_valid & ~completion_pop) | completion_next_valid)) begin
      completion_next <= completion_read_word;
    end
  end

  // OUTBOUND OPERATIONS
  // While a purge crosses to lclk, the published write pointers stay at the
  // purge point, so that lclk cannot read a kept word before it drops the rest.
  // Afterwards they catch up one slot per cycle.
  logic       publish_hold;
  logic [6:0] tx_op_published;
  logic       tx_op_publish;
  logic [6:0] tx_op_published_next;
  logic [6:0] tx_op_freed_seen;
  logic       tx_op_drained;
  logic       tx_op_floor_q;          // purge point not yet passed by the freed count
  logic [6:0] tx_op_floor;
  logic [6:0] tx_op_unfreed;          // words written and not yet freed, as fclk sees them
  logic [6:0] tx_op_above_purge;      // words written after the purge point

  assign publish_hold = channel_busy & channel_ack_q;
  assign tx_op_write = done_global_q & send;
  assign tx_op_word = {2'b00, epoch_q, free_index_q, done_command_q, done_address_q};
  assign tx_op_publish = (tx_op_published != (tx_op_wptr + 7'(tx_op_write))) & ~publish_hold;
  assign tx_op_published_next = tx_op_published + 7'(tx_op_publish);
  assign tx_op_freed_seen = from_gray(tx_op_freed_gray_sync);
  assign tx_op_drained = (tx_op_wptr == tx_op_freed_seen);
  assign tx_op_floor = tx_op_floor_q ? channel_op_purge_q : tx_op_freed_seen;
  // The freed count steps once per lclk cycle and fclk may sample it only every other step,
  // so the floor ends once the count has reached or passed the purge point, never on equality.
  // Both distances are counted back from the write pointer, which the freed count never passes.
  assign tx_op_unfreed = tx_op_wptr - tx_op_freed_seen;
  assign tx_op_above_purge = tx_op_wptr - channel_op_purge_q;

  always_ff @(posedge fclk) begin
    if (!fclk_fifo_rst_n) begin
      tx_op_wptr <= 7'd0;
      tx_op_published <= 7'd0;
      tx_op_wptr_gray <= 7'd0;
      tx_op_floor_q <= 1'b0;
    end else begin
      tx_op_wptr <= tx_op_wptr + 7'(tx_op_write);
      tx_op_published <= tx_op_published_next;
      tx_op_wptr_gray <= to_gray(tx_op_published_next);
      tx_op_floor_q <= flush_request_seen | (tx_op_floor_q & (tx_op_unfreed > tx_op_above_purge));
    end
  end

  // OUTBOUND RESPONSES
  logic       response_write;
  logic       response_drop;
  logic [6:0] tx_rsp_published;
  logic       tx_rsp_publish;
  logic [6:0] tx_rsp_published_next;
  logic [6:0] credit_ptr;
  logic       credit_step;
  logic [6:0] responses_occupied;     // responses written and not yet returned

  assign response_write = done_remote_q & ~in_reset & ~flush_request_seen & (done_tag_q[9:8] == generation_q);
  assign response_drop = done_remote_q & ~response_write;

  assign tx_rsp_write = response_write;
  assign tx_rsp_word = {COMPLETION, 1'b0, 2'b00, done_tag_q[7:0]};
  assign tx_rsp_publish = (tx_rsp_published != (tx_rsp_wptr + 7'(tx_rsp_write))) & ~publish_hold;
  assign tx_rsp_published_next = tx_rsp_published + 7'(tx_rsp_publish);

  // Purged completions return their credits as the freed count passes them.
  assign credit_step = (credit_ptr != from_gray(tx_rsp_freed_gray_sync));

  always_ff @(posedge fclk) begin
    if (!fclk_fifo_rst_n) begin
      tx_rsp_wptr <= 7'd0;
      tx_rsp_published <= 7'd0;
      tx_rsp_wptr_gray <= 7'd0;
      credit_ptr <= 7'd0;
    end else begin
      tx_rsp_wptr <= tx_rsp_wptr + 7'(tx_rsp_write);
      tx_rsp_published <= tx_rsp_published_next;
      tx_rsp_wptr_gray <= to_gray(tx_rsp_published_next);
      credit_ptr <= credit_ptr + 7'(credit_step);
    end
  end

  // An lclk reset returns every response still in the FIFO at once.
  always_ff @(posedge fclk) begin
    if (!fclk_rst_n) begin
      responses_occupied <= 7'd0;
      response_credit_return <= 7'd0;
    end else if (in_reset) begin
      responses_occupied <= 7'd0;
      response_credit_return <= responses_occupied + 7'(response_drop);
    end else begin
      responses_occupied <= responses_occupied + 7'(response_write) - 7'(credit_step);
      response_credit_return <= 7'(credit_step) + 7'(response_drop);
    end
  end

  // FLUSH MESSAGES TO LCLK
  // Taking a flush request hands its acknowledge and both purge points over in
  // the same cycle. A request goes with it when one is due.
  logic request_post;
  logic channel_post;

  assign request_post = (session_pending_q | session_start | request_again) & link_enable & ~in_reset & ~channel_busy;
  assign channel_post = flush_request_seen | request_post;

  always_ff @(posedge fclk) begin
    if (!fclk_fifo_rst_n) begin
      channel_toggle_q <= 1'b0;
      channel_ack_q <= 1'b0;
      channel_request_q <= 1'b0;
      channel_op_purge_q <= 7'd0;
    end else if (channel_post) begin
      channel_toggle_q <= ~channel_toggle_q;
      channel_ack_q <= flush_request_seen;
      channel_request_q <= request_post;
      if (flush_request_seen) begin
        channel_op_purge_q <= tx_op_wptr;
      end
    end
  end

  always_ff @(posedge fclk) begin
    if (channel_post) begin
      channel_ack_number_q <= rx_rsp_head[3:0];
      channel_rsp_purge_q <= tx_rsp_wptr;
      channel_request_number_q <= session_number_q + 4'(session_start | request_again);
      channel_restart_q <= session_start | (session_pending_q & restart_pending_q);
    end
  end

  // FLUSH SESSION
  // Every new request takes the next session number. The number has no reset,
  // so that a request after a reset of either domain does not reuse the number
  // of a recent one whose acknowledge may still be on its way. Its power-on
  // value does not matter, because numbers are only compared for equality.
  logic session_pending_next;
  logic request_outstanding_next;
  logic drain_pending_next;
  logic link_up_next;

  assign session_pending_next = link_enable & ~in_reset & (session_start | request_again | session_pending_q) & ~request_post;
  assign request_outstanding_next = ~in_reset & (request_post | (request_outstanding_q & ~flush_ack_match));
  // Entries answered at a session start return their table credits while
  // their operations may still sit in the outbound FIFO. Global grants wait
  // until that FIFO has sent everything, which keeps it within 64 words.
  assign drain_pending_next = session_start | (drain_pending_q & ~tx_op_drained);
  assign link_up_next = link_enable & ~in_reset & ~session_pending_next & ~request_outstanding_next;

  always_ff @(posedge fclk) begin
    session_number_q <= session_number_q + 4'(session_start | request_again);
  end

  always_ff @(posedge fclk) begin
    if (!fclk_rst_n) begin
      enable_q <= 1'b0;
      in_reset_q <= 1'b0;
      session_pending_q <= 1'b0;
      restart_pending_q <= 1'b0;
      request_outstanding_q <= 1'b0;
      epoch_q <= 2'd0;
      epoch_used_q <= 1'b0;
      generation_q <= 2'd0;
      drain_pending_q <= 1'b0;
      link_up_q <= 1'b0;
    end else begin
      enable_q <= link_enable;
      in_reset_q <= in_reset;
      session_pending_q <= session_pending_next;
      restart_pending_q <= session_start | (session_pending_q & restart_pending_q);
      request_outstanding_q <= request_outstanding_next;
      epoch_q <= epoch_q + 2'(epoch_step);
      epoch_used_q <= ~epoch_step & (epoch_used_q | tx_op_write);
      generation_q <= generation_q + 2'(flush_request_seen);
      drain_pending_q <= drain_pending_next;
      link_up_q <= link_up_next;
    end
  end

  // STATUS AND GRANT PERMISSIONS
  always_ff @(posedge fclk) begin
    if (!fclk_rst_n) begin
      link_flushing <= 1'b0;
      link_in_reset <= 1'b0;
      global_grant_ok <= 1'b0;
      link_op_grant_ok <= 1'b0;
    end else begin
      link_flushing <= link_enable & ~in_reset & (session_pending_next | request_outstanding_next);
      link_in_reset <= in_reset;
      global_grant_ok <= ~in_reset & (~link_enable | (link_up_next & ~drain_pending_next));
      link_op_grant_ok <= ~in_reset;
    end
  end

  assign link_up = link_up_q;

  // RULES
  rx_op_no_overflow: assert property (@(posedge lclk) disable iff (!lclk_side_rst_n)
    !rx_op_valid_q || ((rx_op_wptr - from_gray(rx_op_rptr_gray_sync)) < 7'd64));
  rx_rsp_no_overflow: assert property (@(posedge lclk) disable iff (!lclk_side_rst_n)
    !rx_rsp_valid_q || ((rx_rsp_wptr - from_gray(rx_rsp_rptr_gray_sync)) < 7'd64));
  tx_op_no_overflow: assert property (@(posedge fclk) disable iff (!fclk_fifo_rst_n)
    !tx_op_write || ((tx_op_wptr - tx_op_floor) < 7'd64));
  tx_rsp_no_overflow: assert property (@(posedge fclk) disable iff (!fclk_fifo_rst_n)
    !tx_rsp_write || ((tx_rsp_wptr - credit_ptr) < 7'd64));
  tx_op_prefetch_bound: assert property (@(posedge lclk) disable iff (!lclk_side_rst_n)
    !(tx_op_read_q && !tx_op_prefetch_pop && tx_op_prefetch_count == 2'd3));
  tx_rsp_prefetch_bound: assert property (@(posedge lclk) disable iff (!lclk_side_rst_n)
    !(tx_rsp_read_q && !tx_rsp_prefetch_pop && tx_rsp_prefetch_count == 2'd3));
  allocate_free_entry: assert property (@(posedge fclk) disable iff (!fclk_rst_n)
    !allocate || (free_available_q && entry_state[free_index_q] == FREE));
  done_kind_single: assert property (@(posedge fclk) disable iff (!fclk_rst_n)
    !(done_valid && done_global && done_remote));
  rx_op_pop_head: assert property (@(posedge fclk) disable iff (!fclk_rst_n)
    !rx_op_pop || rx_op_head_valid);
  completion_pop_head: assert property (@(posedge fclk) disable iff (!fclk_rst_n)
    !completion_pop || completion_head_valid);
  response_slots_bound: assert property (@(posedge fclk) disable iff (!fclk_rst_n)
    responses_occupied <= 7'd62);

endmodule
