// Replay queue with its SRAM behind three entries held in flops.
module ivh_replay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  retry_step,

  // RETRY HAND-OFF (R)
  input  logic        handoff_valid,
  input  logic [63:0] handoff_entry,

  // TO THE ARBITER AND THE BUS
  input  logic        pop,                   // registered grant, in B
  output logic [63:0] head_entry,
  output logic        push,                  // an entry entered the flops
  output logic        push_bypass,           // it came by the bypass, not from the SRAM
  output logic [1:0]  push_level             // its base level, 1 to 3
);

  // HELD ENTRIES
  // Slot 0 is the head and slot 1 the next entry. Slot 2 covers the SRAM read
  // latency, because a read must be issued before the pop that makes room for it
  // is known, and a queue alone must still issue one entry per cycle.
  logic [1:0]       held;
  logic [1:0]       kept;
  logic [2:0][63:0] slot;

  // SRAM POINTERS
  logic [6:0]       write_pointer;
  logic [6:0]       read_pointer;
  logic [7:0]       stored;                  // written and not yet read
  logic             read_pending;            // data on the macro output this cycle
  logic             read_now;
  logic [63:0]      read_data;

  // ENTRY SELECTION
  // A retried entry bypasses the SRAM when nothing older is stored or being read
  // and a slot is free after this cycle's pop.
  logic             bypass;
  logic             write_sram;
  logic             arrive;
  logic [63:0]      arriving;

  assign kept = held - {1'b0, pop};
  assign bypass = handoff_valid & (stored == 8'd0) & ~read_pending & (kept != 2'd3);
  assign write_sram = handoff_valid & ~bypass;
  assign arrive = read_pending | bypass;
  assign arriving = read_pending ? read_data : handoff_entry;

  // A read is issued only when its data will find a free slot even if the head is not
  // popped in the next cycle.
  assign read_now = (stored != 8'd0) & ((kept + {1'b0, arrive}) < 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 2'd0;
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      read_pending <= 1'b0;
    end else begin
      held <= kept + {1'b0, arrive};
      stored <= stored + {7'd0, write_sram} - {7'd0, read_now};
      read_pending <= read_now;
      if (write_sram) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read_now) begin
        read_pointer <= read_pointer + 7'd1;
      end
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_slot
    logic        slot_clk;
    logic        take_arrival;
    logic [63:0] slot_data;

    assign take_arrival = arrive & (kept == 2'(k));

    ivh_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (take_arrival | pop),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    if (k < 2) begin : g_shift
      always_ff @(posedge slot_clk) begin
        slot_data <= take_arrival ? arriving : slot[k+1];
      end
    end else begin : g_last
      always_ff @(posedge slot_clk) begin
        slot_data <= arriving;
      end
    end

    assign slot[k] = slot_data;
  end

  assign head_entry = slot[0];

  // STORAGE
  ivh_sram_replay u_sram (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_now),
    .read_address  (read_pointer),
    .read_data     (read_data),
    .write_enable  (write_sram),
    .write_address (write_pointer),
    .write_data    (handoff_entry)
  );

  // PUSH TO THE ARBITER
  // Base level min(3, 1 + count / step), with step 0 read as 1.
  logic [2:0] step;
  logic [4:0] double_step;
  logic [3:0] arriving_count;

  assign step = (retry_step == 3'd0) ? 3'd1 : retry_step;
  assign double_step = {1'b0, step, 1'b0};
  assign arriving_count = arriving[63:60];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push <= 1'b0;
      push_bypass <= 1'b0;
      push_level <= 2'd1;
    end else begin
      push <= arrive;
      push_bypass <= bypass;
      if ({1'b0, arriving_count} < {2'd0, step}) begin
        push_level <= 2'd1;
      end else if ({1'b0, arriving_count} < double_step) begin
        push_level <= 2'd2;
      end else begin
        push_level <= 2'd3;
      end
    end
  end

  never_pop_empty: assert property (@(posedge clk) disable iff (!rst_n) !(pop && held == 2'd0));
  never_overrun: assert property (@(posedge clk) disable iff (!rst_n) !(arrive && kept == 2'd3));
  never_overfill: assert property (@(posedge clk) disable iff (!rst_n) stored <= 8'd128);

endmodule
