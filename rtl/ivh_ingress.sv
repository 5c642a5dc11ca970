// Ingress queue of one agent, with its port register and registered ready.
module ivh_ingress #(
  parameter int INGRESS_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,                 // fclk reset, asserted asynchronously by its synchronizer
  input  logic        port_enable,           // the port's release register, one edge after rst_n
  input  logic        scan_en,

  // REQUEST PORT
  input  logic        req_valid,
  input  logic [79:0] req_data,
  output logic        req_ready,

  // TO THE ARBITER
  output logic        push,                  // a word entered the port register
  output logic        push_global,
  output logic        push_config,
  output logic [1:0]  push_queue,

  // TO THE BUS
  input  logic        dequeue,               // registered grant, in B
  output logic [79:0] head_data
);

  localparam int POINTER_WIDTH = (INGRESS_DEPTH > 4) ? 3 : ((INGRESS_DEPTH > 2) ? 2 : 1);
  localparam logic [4:0] CONFIG_COMMAND = 5'h1F;

  logic                        ready;
  logic                        accept;
  logic                        port_valid;
  logic [79:0]                 port_data;
  logic                        port_clk;
  logic                        move;
  logic [POINTER_WIDTH-1:0]    write_pointer;
  logic [POINTER_WIDTH-1:0]    read_pointer;
  logic [POINTER_WIDTH:0]      count;
  logic [POINTER_WIDTH:0]      count_next;
  logic                        port_valid_next;
  logic [INGRESS_DEPTH-1:0][79:0] entry;

  // READY AT THE PIN
  // The register is ANDed with the port's release register, which falls as soon
  // as frst_n does and rises one edge after rst_n, so no word is taken while the
  // domain is in reset.
  assign req_ready = ready & port_enable;
  assign accept = req_valid & req_ready;

  // PORT REGISTER
  // It holds its word while the queue is full, which adds one place to the loop
  // from dequeue to ready.
  ivh_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= req_data;
  end

  assign move = port_valid & ((count != (POINTER_WIDTH+1)'(INGRESS_DEPTH)) | dequeue);
  assign port_valid_next = accept | (port_valid & ~move);
  assign count_next = count + {{POINTER_WIDTH{1'b0}}, move} - {{POINTER_WIDTH{1'b0}}, dequeue};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      count <= '0;
      ready <= 1'b1;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      port_valid <= port_valid_next;
      count <= count_next;
      ready <= ~(port_valid_next & (count_next == (POINTER_WIDTH+1)'(INGRESS_DEPTH)));
      if (move) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(INGRESS_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (dequeue) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(INGRESS_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  // PUSH TO THE ARBITER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push <= 1'b0;
    end else begin
      push <= accept;
    end
  end

  always_ff @(posedge clk) begin
    push_config <= (req_data[4:0] == CONFIG_COMMAND);
    push_global <= req_data[4] & (req_data[4:0] != CONFIG_COMMAND);
    push_queue <= req_data[16:15];
  end

  // QUEUE ENTRIES
  for (genvar k = 0; k < INGRESS_DEPTH; k++) begin : g_entry
    logic entry_clk;

    ivh_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (move & (write_pointer == POINTER_WIDTH'(k))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [79:0] entry_data;

    always_ff @(posedge entry_clk) begin
      entry_data <= port_data;
    end

    assign entry[k] = entry_data;
  end

  // The read pointer moves only at the end of B, after the bus has taken the entry.
  assign head_data = entry[read_pointer];

  never_dequeue_empty: assert property (@(posedge clk) disable iff (!rst_n) !(dequeue && count == '0));
  never_overfull: assert property (@(posedge clk) disable iff (!rst_n) count <= (POINTER_WIDTH+1)'(INGRESS_DEPTH));

endmodule
