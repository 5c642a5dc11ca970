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
  logic fclk_lrst_n;         // lrst_n released in fclk
  logic lclk_side_rst_n;     // lclk side of the FIFOs, emptied by either reset
  logic fclk_fifo_rst_n;     // fclk side of the FIFOs
  logic in_reset;            // lclk side in reset, seen in fclk

  ivh_reset_sync u_lclk_reset (
    .clk        (lclk),
    .rst_n      (lrst_n),
    .test_mode  (test_mode),
    .rst_sync_n (lclk_rst_n)
  );

  ivh_reset_sync u_lclk_fclk_reset (
    .clk        (lclk),
    .rst_n      (frst_n),
    .test_mode  (test_mode),
    .rst_sync_n (lclk_frst_n)
  );

  ivh_reset_sync u_fclk_lclk_reset (
    .clk        (fclk),
    .rst_n      (lrst_n),
    .test_mode  (test_mode),
    .rst_sync_n (fclk_lrst_n)
  );

  assign lclk_side_rst_n = lclk_rst_n & lclk_frst_n;
  assign fclk_fifo_rst_n = fclk_rst_n & fclk_lrst_n;
  assign in_reset = ~fclk_lrst_n;

  // POINTERS CROSSING THE CLOCKS
  // Either reset clears both sides' pointers and synchronizers, so whichever
  // side leaves reset first sees only zero pointers from the other.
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
  logic [6:0] tx_op_sent_gray;
  logic [6:0] tx_op_sent_gray_sync;
  logic [6:0] tx_rsp_wptr_gray;
  logic [6:0] tx_rsp_wptr_gray_sync;
  logic [6:0] tx_rsp_sent_gray;
  logic [6:0] tx_rsp_sent_gray_sync;

  ivh_sync #(.WIDTH(7)) u_rx_op_wptr_sync (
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

  ivh_sync #(.WIDTH(7)) u_rx_rsp_wptr_sync (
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

  ivh_sync #(.WIDTH(7)) u_tx_op_sent_sync (
    .clk   (fclk),
    .rst_n (fclk_fifo_rst_n),
    .d     (tx_op_sent_gray),
    .q     (tx_op_sent_gray_sync)
  );

  ivh_sync #(.WIDTH(7)) u_tx_rsp_wptr_sync (
    .clk   (lclk),
    .rst_n (lclk_side_rst_n),
    .d     (tx_rsp_wptr_gray),
    .q     (tx_rsp_wptr_gray_sync)
  );

  ivh_sync #(.WIDTH(7)) u_tx_rsp_sent_sync (
    .clk   (fclk),
    .rst_n (fclk_fifo_rst_n),
    .d     (tx_rsp_sent_gray),
    .q     (tx_rsp_sent_gray_sync)
  );

  // LINK FIFO STORAGE
  logic        rx_op_write;
  logic [6:0]  rx_op_wptr;
  logic [51:0] rx_op_word_q;
  logic        rx_op_read;
  logic [6:0]  rx_op_rptr;
  logic [63:0] rx_op_ram_data;
  logic        rx_rsp_write;
  logic [6:0]  rx_rsp_wptr;
  logic [12:0] rx_rsp_word_q;
  logic        rx_rsp_read;
  logic [6:0]  rx_rsp_rptr;
  logic [63:0] rx_rsp_ram_data;
  logic [2:0]  rx_flush_count;       // flush requests taken at the port, wrapping
  logic [2:0]  rx_flush_count_next;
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
    .write_clock   (lclk),
    .write_enable  (rx_rsp_write),
    .write_address (rx_rsp_wptr[5:0]),
    .write_data    ({48'd0, rx_flush_count_next, rx_rsp_word_q}),
    .read_clock    (fclk),
    .read_enable   (rx_rsp_read),
    .read_address  (rx_rsp_rptr[5:0]),
    .read_data     (rx_rsp_ram_data)
  );

  ivh_sram_link u_tx_op_ram (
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
    .write_clock   (fclk),
    .write_enable  (tx_rsp_write),
    .write_address (tx_rsp_wptr[5:0]),
    .write_data    ({51'd0, tx_rsp_word}),
    .read_clock    (lclk),
    .read_enable   (tx_rsp_read),
    .read_address  (tx_rsp_rptr[5:0]),
    .read_data     (tx_rsp_ram_data)
  );

  // Reserved bits of the link words, and the received tag bits 9:7 that the
  // link generation replaces, are neither stored nor read. The inbound FIFOs
  // use spare bits of their words for the flush request count.
  logic unused_reserved;
  assign unused_reserved = ^{lnk_rx_op_data[63:52], lnk_rx_rsp_data[63:13], rx_op_ram_data[63:55],
                             rx_rsp_ram_data[63:16], tx_op_ram_data[63:55], tx_rsp_ram_data[63:13]};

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
    rx_op_word_q <= lnk_rx_op_data[51:0];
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
  assign rx_flush_count_next = rx_flush_count + 3'(rx_rsp_valid_q & (rx_rsp_word_q[12:11] == FLUSH_REQUEST));

  always_ff @(posedge lclk) begin
    rx_rsp_word_q <= lnk_rx_rsp_data[12:0];
    if (!lclk_side_rst_n) begin
      rx_rsp_valid_q <= 1'b0;
      rx_rsp_ready_q <= 1'b0;
      rx_rsp_wptr <= 7'd0;
      rx_rsp_wptr_gray <= 7'd0;
      rx_flush_count <= 3'd0;
    end else begin
      rx_rsp_valid_q <= lnk_rx_rsp_valid & lnk_rx_rsp_ready;
      rx_rsp_ready_q <= (rx_rsp_fill <= 7'd62);
      rx_rsp_wptr <= rx_rsp_wptr_next;
      rx_rsp_wptr_gray <= to_gray(rx_rsp_wptr_next);
      rx_flush_count <= rx_flush_count_next;
    end
  end

  // OUTBOUND OPERATION PORT
  // SRAM reads are decided from registered state and always go into a
  // three-word ring, which is enough for one word per cycle. The ready pin
  // reaches only the port register, the ring's read index and the sent flag.
  logic        tx_op_empty;
  logic        tx_op_read_q;
  logic [54:0] tx_op_prefetch [3];
  logic [1:0]  tx_op_prefetch_write;
  logic [1:0]  tx_op_prefetch_read;
  logic [1:0]  tx_op_prefetch_count;
  logic        tx_op_valid_q;
  logic [54:0] tx_op_data_q;
  logic        tx_op_load;
  logic        tx_op_prefetch_pop;
  logic        tx_op_sent_q;
  logic [6:0]  tx_op_sent;
  logic [6:0]  tx_op_sent_next;

  assign lnk_tx_op_valid = tx_op_valid_q & lclk_rst_n & lclk_frst_n;
  assign lnk_tx_op_data = {9'd0, tx_op_data_q};

  assign tx_op_empty = (tx_op_rptr == from_gray(tx_op_wptr_gray_sync));
  assign tx_op_read = ~tx_op_empty & ((3'(tx_op_prefetch_count) + 3'(tx_op_read_q)) < 3'd3);
  assign tx_op_load = ~tx_op_valid_q | lnk_tx_op_ready;
  assign tx_op_prefetch_pop = tx_op_load & (tx_op_prefetch_count != 2'd0);
  assign tx_op_sent_next = tx_op_sent + 7'(tx_op_sent_q);

  always_ff @(posedge lclk) begin
    if (!lclk_side_rst_n) begin
      tx_op_rptr <= 7'd0;
      tx_op_read_q <= 1'b0;
      tx_op_prefetch_write <= 2'd0;
      tx_op_prefetch_read <= 2'd0;
      tx_op_prefetch_count <= 2'd0;
      tx_op_valid_q <= 1'b0;
      tx_op_sent_q <= 1'b0;
      tx_op_sent <= 7'd0;
      tx_op_sent_gray <= 7'd0;
    end else begin
      tx_op_rptr <= tx_op_rptr + 7'(tx_op_read);
      tx_op_read_q <= tx_op_read;
      if (tx_op_read_q) begin
        tx_op_prefetch_write <= (tx_op_prefetch_write == 2'd2) ? 2'd0 : tx_op_prefetch_write + 2'd1;
      end
      if (tx_op_prefetch_pop) begin
        tx_op_prefetch_read <= (tx_op_prefetch_read == 2'd2) ? 2'd0 : tx_op_prefetch_read + 2'd1;
      end
      tx_op_prefetch_count <= tx_op_prefetch_count + 2'(tx_op_read_q) - 2'(tx_op_prefetch_pop);
      if (tx_op_load) begin
        tx_op_valid_q <= (tx_op_prefetch_count != 2'd0);
      end
      tx_op_sent_q <= lnk_tx_op_valid & lnk_tx_op_ready;
      tx_op_sent <= tx_op_sent_next;
      tx_op_sent_gray <= to_gray(tx_op_sent_next);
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
  logic        tx_rsp_empty;
  logic        tx_rsp_read_q;
  logic [12:0] tx_rsp_prefetch [3];
  logic [1:0]  tx_rsp_prefetch_write;
  logic [1:0]  tx_rsp_prefetch_read;
  logic [1:0]  tx_rsp_prefetch_count;
  logic        tx_rsp_valid_q;
  logic [12:0] tx_rsp_data_q;
  logic        tx_rsp_load;
  logic        tx_rsp_prefetch_pop;
  logic        tx_rsp_sent_q;
  logic [6:0]  tx_rsp_sent;
  logic [6:0]  tx_rsp_sent_next;

  assign lnk_tx_rsp_valid = tx_rsp_valid_q & lclk_rst_n & lclk_frst_n;
  assign lnk_tx_rsp_data = {51'd0, tx_rsp_data_q};

  assign tx_rsp_empty = (tx_rsp_rptr == from_gray(tx_rsp_wptr_gray_sync));
  assign tx_rsp_read = ~tx_rsp_empty & ((3'(tx_rsp_prefetch_count) + 3'(tx_rsp_read_q)) < 3'd3);
  assign tx_rsp_load = ~tx_rsp_valid_q | lnk_tx_rsp_ready;
  assign tx_rsp_prefetch_pop = tx_rsp_load & (tx_rsp_prefetch_count != 2'd0);
  assign tx_rsp_sent_next = tx_rsp_sent + 7'(tx_rsp_sent_q);

  always_ff @(posedge lclk) begin
    if (!lclk_side_rst_n) begin
      tx_rsp_rptr <= 7'd0;
      tx_rsp_read_q <= 1'b0;
      tx_rsp_prefetch_write <= 2'd0;
      tx_rsp_prefetch_read <= 2'd0;
      tx_rsp_prefetch_count <= 2'd0;
      tx_rsp_valid_q <= 1'b0;
      tx_rsp_sent_q <= 1'b0;
      tx_rsp_sent <= 7'd0;
      tx_rsp_sent_gray <= 7'd0;
    end else begin
      tx_rsp_rptr <= tx_rsp_rptr + 7'(tx_rsp_read);
      tx_rsp_read_q <= tx_rsp_read;
      if (tx_rsp_read_q) begin
        tx_rsp_prefetch_write <= (tx_rsp_prefetch_write == 2'd2) ? 2'd0 : tx_rsp_prefetch_write + 2'd1;
      end
      if (tx_rsp_prefetch_pop) begin
        tx_rsp_prefetch_read <= (tx_rsp_prefetch_read == 2'd2) ? 2'd0 : tx_rsp_prefetch_read + 2'd1;
      end
      tx_rsp_prefetch_count <= tx_rsp_prefetch_count + 2'(tx_rsp_read_q) - 2'(tx_rsp_prefetch_pop);
      if (tx_rsp_load) begin
        tx_rsp_valid_q <= (tx_rsp_prefetch_count != 2'd0);
      end
      tx_rsp_sent_q <= lnk_tx_rsp_valid & lnk_tx_rsp_ready;
      tx_rsp_sent <= tx_rsp_sent_next;
      tx_rsp_sent_gray <= to_gray(tx_rsp_sent_next);
    end
  end

  always_ff @(posedge lclk) begin
    if (tx_rsp_read_q) begin
      tx_rsp_prefetch[tx_rsp_prefetch_write] <= tx_rsp_ram_data[12:0];
    end
    if (tx_rsp_load) begin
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
  logic       session_pending_q;     // flush request still to be written
  logic       request_outstanding_q; // flush request written, acknowledge not yet read
  logic       ack_pending_q;         // flush acknowledge still to be written
  logic       epoch_q;
  logic       epoch_used_q;          // an operation went out under this epoch
  logic [2:0] generation_q;
  logic [2:0] flush_count_q;         // count carried by the last flush request read
  logic       drain_pending_q;       // outbound operations may still hold answered entries
  logic       link_up_q;

  logic       session_start;
  logic       flush_request_seen;
  logic       flush_ack_seen;
  logic       answer_all;
  logic       epoch_flip;
  logic       send;

  assign session_start = link_enable & ~in_reset & (~enable_q | in_reset_q);
  assign answer_all = in_reset | session_start | flush_request_seen;
  assign send = link_enable & link_up_q & ~in_reset;

  // The epoch also flips at this hub's own session start, because operations
  // still queued in the remote hub would otherwise match reused entries. It is
  // kept when nothing went out under it, so that two flushes close together
  // cannot flip it back.
  assign epoch_flip = epoch_used_q & (session_start | flush_request_seen);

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
  assign rx_op_read_word = {generation_q + rx_op_ram_data[54:52] - flush_count_q, rx_op_ram_data[51:0]};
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
  logic [15:0] rx_rsp_head;
  logic [15:0] rx_rsp_next;
  logic [1:0]  rx_rsp_occupied;
  logic [1:0]  rx_rsp_message;
  logic        rx_rsp_pop;
  logic        rx_rsp_match;
  logic [5:0]  rx_rsp_index;

  assign rx_rsp_empty = (rx_rsp_rptr == from_gray(rx_rsp_wptr_gray_sync));
  assign rx_rsp_occupied = 2'(rx_rsp_head_valid) + 2'(rx_rsp_next_valid) + 2'(rx_rsp_read_q);
  assign rx_rsp_read = ~rx_rsp_empty & ~in_reset & ({1'b0, rx_rsp_occupied} < (3'd2 + 3'(rx_rsp_pop)));

  // A second flush request waits in the head until the first acknowledge is written.
  assign rx_rsp_message = rx_rsp_head[12:11];
  assign rx_rsp_index = rx_rsp_head[5:0];
  assign rx_rsp_pop = rx_rsp_head_valid & ~((rx_rsp_message == FLUSH_REQUEST) & ack_pending_q);
  assign flush_request_seen = rx_rsp_pop & (rx_rsp_message == FLUSH_REQUEST);
  assign flush_ack_seen = rx_rsp_pop & (rx_rsp_message == FLUSH_ACK);

  always_ff @(posedge fclk) begin
    if (!fclk_fifo_rst_n) begin
      rx_rsp_rptr <= 7'd0;
      rx_rsp_rptr_gray <= 7'd0;
      rx_rsp_read_q <= 1'b0;
      rx_rsp_head_valid <= 1'b0;
      rx_rsp_next_valid <= 1'b0;
      flush_count_q <= 3'd0;
    end else begin
      rx_rsp_rptr <= rx_rsp_rptr + 7'(rx_rsp_read);
      rx_rsp_rptr_gray <= to_gray(rx_rsp_rptr + 7'(rx_rsp_read));
      rx_rsp_read_q <= rx_rsp_read;
      rx_rsp_head_valid <= (rx_rsp_head_valid & ~rx_rsp_pop) | rx_rsp_next_valid | rx_rsp_read_q;
      rx_rsp_next_valid <= (rx_rsp_head_valid & ~rx_rsp_pop & rx_rsp_next_valid)
                         | (((rx_rsp_head_valid & ~rx_rsp_pop) | rx_rsp_next_valid) & rx_rsp_read_q);
      if (flush_request_seen) begin
        flush_count_q <= rx_rsp_head[15:13];
      end
    end
  end

  always_ff @(posedge fclk) begin
    if (~rx_rsp_head_valid | rx_rsp_pop) begin
      rx_rsp_head <= rx_rsp_next_valid ? rx_rsp_next : rx_rsp_ram_data[15:0];
    end
    if (rx_rsp_read_q & ((rx_rsp_head_valid & ~rx_rsp_pop) | rx_rsp_next_valid)) begin
      rx_rsp_next <= rx_rsp_ram_data[15:0];
    end
  end

  // TABLE OF OUTSTANDING GLOBAL OPERATIONS
  logic [63:0][1:0] entry_state;
  logic [63:0]      entry_retry;
  logic [63:0]      entry_epoch;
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
                      & (rx_rsp_head[9:7] == 3'b000) & (entry_state[rx_rsp_index] == LIVE)
                      & (entry_epoch[rx_rsp_index] == rx_rsp_head[6]);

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
  logic tx_op_drained;

  assign tx_op_write = done_global_q & send;
  assign tx_op_word = {3'b000, epoch_q, free_index_q, done_command_q, done_address_q};
  assign tx_op_drained = (tx_op_wptr == from_gray(tx_op_sent_gray_sync));

  always_ff @(posedge fclk) begin
    if (!fclk_fifo_rst_n) begin
      tx_op_wptr <= 7'd0;
      tx_op_wptr_gray <= 7'd0;
    end else begin
      tx_op_wptr <= tx_op_wptr + 7'(tx_op_write);
      tx_op_wptr_gray <= to_gray(tx_op_wptr + 7'(tx_op_write));
    end
  end

  // OUTBOUND RESPONSES AND FLUSH MESSAGES
  // Two records note the slots of flush messages in the FIFO, so that sent
  // slots can be told apart when response credits are returned.
  logic        response_write;
  logic        response_drop;
  logic        ack_write;
  logic        request_write;
  logic        record_free;
  logic        record_select;
  logic [1:0]  record_valid;
  logic [1:0]  record_ack;
  logic [5:0]  record_slot [2];
  logic        ack_lost;
  logic [6:0]  credit_ptr;
  logic        credit_step;
  logic [1:0]  credit_record;
  logic        credit_response;
  logic [6:0]  responses_occupied;     // responses written and not yet returned

  assign response_write = done_remote_q & ~in_reset & (done_tag_q[9:7] == generation_q);
  assign response_drop = done_remote_q & ~response_write;
  assign record_free = ~(&record_valid);
  assign record_select = record_valid[0];
  assign ack_write = ack_pending_q & record_free & ~in_reset & ~response_write;
  assign request_write = session_pending_q & ~request_outstanding_q & link_enable & record_free & ~in_reset
                       & ~response_write & ~ack_write;

  assign tx_rsp_write = response_write | ack_write | request_write;
  assign tx_rsp_word = response_write ? {COMPLETION, 1'b0, 3'b000, done_tag_q[6:0]}
                     : {(ack_write ? FLUSH_ACK : FLUSH_REQUEST), 11'd0};

  assign credit_step = (credit_ptr != from_gray(tx_rsp_sent_gray_sync));
  assign credit_record[0] = credit_step & record_valid[0] & (record_slot[0] == credit_ptr[5:0]);
  assign credit_record[1] = credit_step & record_valid[1] & (record_slot[1] == credit_ptr[5:0]);
  assign credit_response = credit_step & ~(|credit_record);

  // An acknowledge that an lclk reset empties from the FIFO is written again.
  assign ack_lost = |(record_valid & record_ack);

  always_ff @(posedge fclk) begin
    if (!fclk_fifo_rst_n) begin
      tx_rsp_wptr <= 7'd0;
      tx_rsp_wptr_gray <= 7'd0;
      credit_ptr <= 7'd0;
      record_valid <= 2'b00;
    end else begin
      tx_rsp_wptr <= tx_rsp_wptr + 7'(tx_rsp_write);
      tx_rsp_wptr_gray <= to_gray(tx_rsp_wptr + 7'(tx_rsp_write));
      credit_ptr <= credit_ptr + 7'(credit_step);
      for (int r = 0; r < 2; r++) begin
        if ((ack_write | request_write) & (record_select == 1'(r))) begin
          record_valid[r] <= 1'b1;
        end else if (credit_record[r]) begin
          record_valid[r] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge fclk) begin
    for (int r = 0; r < 2; r++) begin
      if ((ack_write | request_write) & (record_select == 1'(r))) begin
        record_ack[r] <= ack_write;
        record_slot[r] <= tx_rsp_wptr[5:0];
      end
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
      responses_occupied <= responses_occupied + 7'(response_write) - 7'(credit_response);
      response_credit_return <= 7'(credit_response) + 7'(response_drop);
    end
  end

  // FLUSH SESSION
  logic session_pending_next;
  logic request_outstanding_next;
  logic ack_pending_next;
  logic drain_pending_next;
  logic link_up_next;

  assign session_pending_next = link_enable & ~in_reset & (session_start | (session_pending_q & ~request_write));
  assign request_outstanding_next = ~in_reset & (request_write | (request_outstanding_q & ~flush_ack_seen));
  assign ack_pending_next = flush_request_seen | (ack_pending_q & ~ack_write) | (in_reset & ack_lost);
  // Entries answered all at once return their table credits while their
  // operations may still sit in the outbound FIFO. Global grants therefore wait
  // until that FIFO has sent everything, which keeps it within 64 words.
  assign drain_pending_next = answer_all | (drain_pending_q & ~tx_op_drained);
  assign link_up_next = link_enable & ~in_reset & ~session_pending_next & ~request_outstanding_next;

  always_ff @(posedge fclk) begin
    if (!fclk_rst_n) begin
      enable_q <= 1'b0;
      in_reset_q <= 1'b0;
      session_pending_q <= 1'b0;
      request_outstanding_q <= 1'b0;
      ack_pending_q <= 1'b0;
      epoch_q <= 1'b0;
      epoch_used_q <= 1'b0;
      generation_q <= 3'd0;
      drain_pending_q <= 1'b0;
      link_up_q <= 1'b0;
    end else begin
      enable_q <= link_enable;
      in_reset_q <= in_reset;
      session_pending_q <= session_pending_next;
      request_outstanding_q <= request_outstanding_next;
      ack_pending_q <= ack_pending_next;
      epoch_q <= epoch_q ^ epoch_flip;
      epoch_used_q <= ~epoch_flip & (epoch_used_q | tx_op_write);
      generation_q <= generation_q + 3'(flush_request_seen);
      drain_pending_q <= drain_pending_next;
      link_up_q <= link_up_next;
    end
  end

  // STATUS AND GRANT PERMISSIONS
  // Link operations also pause while a flush message waits, so that the
  // responses of link operations cannot hold the FIFO's write port for good.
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
      link_op_grant_ok <= ~in_reset & ~ack_pending_next & ~(session_pending_next & ~request_outstanding_next);
    end
  end

  assign link_up = link_up_q;

  // RULES
  rx_op_no_overflow: assert property (@(posedge lclk) disable iff (!lclk_side_rst_n)
    !rx_op_valid_q || ((rx_op_wptr - from_gray(rx_op_rptr_gray_sync)) < 7'd64));
  rx_rsp_no_overflow: assert property (@(posedge lclk) disable iff (!lclk_side_rst_n)
    !rx_rsp_valid_q || ((rx_rsp_wptr - from_gray(rx_rsp_rptr_gray_sync)) < 7'd64));
  tx_op_no_overflow: assert property (@(posedge fclk) disable iff (!fclk_fifo_rst_n)
    !tx_op_write || ((tx_op_wptr - from_gray(tx_op_sent_gray_sync)) < 7'd64));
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
