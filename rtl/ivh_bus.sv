// Bus stage that builds each slot and drives the four quadrant copies.
module ivh_bus #(
  parameter int PRESP_WINDOW = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // REGISTERED GRANT (B)
  input  logic                  grant_valid,
  input  logic [21:0]           grant,

  // HEADS
  input  logic [15:0][79:0]     ingress_head,
  input  logic [3:0][63:0]      replay_head,
  input  logic [39:0]           link_op_address,
  input  logic [4:0]            link_op_command,
  input  logic [9:0]            link_op_tag,
  input  logic [4:0]            completion_source,
  input  logic [9:0]            completion_tag,
  input  logic                  completion_retry,

  // CONFIGURATION ACCESS (Q)
  output logic                  config_valid,
  output logic [7:0]            config_index,
  output logic                  config_write,
  output logic [15:0]           config_data,
  input  logic [15:0]           config_result,
  output logic                  snoop_placed,

  // QUADRANT COPIES
  output logic                  snp_nw_valid,
  output logic [65:0]           snp_nw_data,
  output logic                  snp_sw_valid,
  output logic [65:0]           snp_sw_data,
  output logic                  snp_ne_valid,
  output logic [65:0]           snp_ne_data,
  output logic                  snp_se_valid,
  output logic [65:0]           snp_se_data,

  // IN-FLIGHT RECORD OF THE SLOT WHOSE PARTIAL RESPONSES ARE CAPTURED NOW
  output logic                  record_valid,
  output logic [63:0]           record_entry       // replay entry format
);

  localparam logic [1:0] KIND_SNOOP = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;
  localparam logic [1:0] KIND_COMPLETION = 2'd2;
  localparam logic [4:0] CONFIG_COMMAND = 5'h1F;
  localparam logic [4:0] LINK_SOURCE = 5'd16;
  localparam int RECORD_STAGES = PRESP_WINDOW + 2;

  // PAYLOAD SELECTION (B)
  logic [79:0] ingress_word;
  logic [4:0]  ingress_source;
  logic        from_ingress;
  logic [63:0] replay_entry;
  logic        from_replay;
  logic        from_link;
  logic        from_completion;

  always_comb begin
    ingress_word = '0;
    ingress_source = '0;
    for (int i = 0; i < 16; i++) begin
      ingress_word = ingress_word | (ingress_head[i] & {80{grant[i]}});
      ingress_source = ingress_source | (5'(i) & {5{grant[i]}});
    end
  end

  always_comb begin
    replay_entry = '0;
    for (int q = 0; q < 4; q++) begin
      replay_entry = replay_entry | (replay_head[q] & {64{grant[16+q]}});
    end
  end

  assign from_ingress = |grant[15:0];
  assign from_replay = |grant[19:16];
  assign from_link = grant[20];
  assign from_completion = grant[21];

  logic [1:0]  slot_kind;
  logic [4:0]  slot_command;
  logic [4:0]  slot_source;
  logic [9:0]  slot_tag;
  logic [39:0] slot_address;
  logic [3:0]  slot_retry;

  always_comb begin
    slot_kind = KIND_SNOOP;
    slot_command = '0;
    slot_source = '0;
    slot_tag = '0;
    slot_address = '0;
    slot_retry = '0;
    if (from_ingress) begin
      slot_kind = (ingress_word[4:0] == CONFIG_COMMAND) ? KIND_CONFIG : KIND_SNOOP;
      slot_command = ingress_word[4:0];
      slot_source = ingress_source;
      slot_tag = ingress_word[14:5];
      slot_address = ingress_word[54:15];
    end
    if (from_replay) begin
      slot_command = replay_entry[44:40];
      slot_source = replay_entry[49:45];
      slot_tag = replay_entry[59:50];
      slot_address = replay_entry[39:0];
      slot_retry = replay_entry[63:60];
    end
    if (from_link) begin
      slot_command = link_op_command;
      slot_source = LINK_SOURCE;
      slot_tag = link_op_tag;
      slot_address = link_op_address;
    end
    if (from_completion) begin
      slot_kind = KIND_COMPLETION;
      slot_source = completion_source;
      slot_tag = completion_tag;
      slot_address = {39'd0, completion_retry};
    end
  end

  // CENTRAL BUS REGISTER
  logic        bus_valid;
  logic [65:0] bus_word;
  logic [24:0] bus_operand;                    // register index, write flag and write data

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    bus_word <= {slot_retry, slot_address, slot_tag, slot_source, slot_command, slot_kind};
    bus_operand <= ingress_word[79:55];
  end

  // CONFIGURATION SLOT (Q)
  // The access is made one stage after B, in the slot's own order on the bus, and
  // its result replaces the address field of the copies.
  logic [65:0] copy_word;

  assign config_valid = bus_valid & (bus_word[1:0] == KIND_CONFIG);
  assign config_index = bus_operand[7:0];
  assign config_write = bus_operand[8];
  assign config_data = bus_operand[24:9];
  assign snoop_placed = bus_valid & (bus_word[1:0] == KIND_SNOOP);

  assign copy_word[21:0] = bus_word[21:0];
  assign copy_word[61:22] = (bus_word[1:0] == KIND_CONFIG) ? {24'd0, config_result} : bus_word[61:22];
  assign copy_word[65:62] = bus_word[65:62];

  // QUADRANT REGISTERS
  // Four separate copies, two for the west and two for the east edge. The keep
  // attribute stops synthesis from merging them.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_nw_valid <= 1'b0;
    end else begin
      snp_nw_valid <= bus_valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_sw_valid <= 1'b0;
    end else begin
      snp_sw_valid <= bus_valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_ne_valid <= 1'b0;
    end else begin
      snp_ne_valid <= bus_valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_se_valid <= 1'b0;
    end else begin
      snp_se_valid <= bus_valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    snp_nw_data <= copy_word;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    snp_sw_data <= copy_word;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    snp_ne_data <= copy_word;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    snp_se_data <= copy_word;
  end

  // IN-FLIGHT RECORD
  // Stage 0 loads with the quadrant registers and the last stage lines up with
  // the partial-response capture. Only snoop slots are recorded.
  logic [RECORD_STAGES-1:0]       stage_valid;
  logic [RECORD_STAGES-1:0][63:0] stage_entry;
  logic [63:0]                    bus_entry;

  assign bus_entry = {bus_word[65:62], bus_word[21:12], bus_word[11:7], bus_word[6:2], bus_word[61:22]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[RECORD_STAGES-2:0], snoop_placed};
    end
  end

  for (genvar k = 0; k < RECORD_STAGES; k++) begin : g_record
    logic        stage_clk;
    logic        stage_load;
    logic [63:0] stage_in;
    logic [63:0] stage_data;

    if (k == 0) begin : g_first
      assign stage_load = snoop_placed;
      assign stage_in = bus_entry;
    end else begin : g_next
      assign stage_load = stage_valid[k-1];
      assign stage_in = stage_entry[k-1];
    end

    ivh_clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (stage_load),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_data <= stage_in;
    end

    assign stage_entry[k] = stage_data;
  end

  assign record_valid = stage_valid[RECORD_STAGES-1];
  assign record_entry = stage_entry[RECORD_STAGES-1];

endmodule
