// Partial-response capture, combination and combined-response copies.
module ivh_combine (
  input  logic             clk,
  input  logic             rst_n,

  // PARTIAL RESPONSES (pins)
  input  logic [15:0]      prsp_valid,
  input  logic [15:0]      prsp_retry,

  // IN-FLIGHT RECORD AND MASK
  input  logic             record_valid,
  input  logic [63:0]      record_entry,
  input  logic [15:0]      agent_mask,

  // COMBINED RESPONSE COPIES
  output logic             crsp_nw_valid,
  output logic [15:0]      crsp_nw_data,
  output logic             crsp_sw_valid,
  output logic [15:0]      crsp_sw_data,
  output logic             crsp_ne_valid,
  output logic [15:0]      crsp_ne_data,
  output logic             crsp_se_valid,
  output logic [15:0]      crsp_se_data,

  // RETRY HAND-OFF (R)
  output logic [3:0]       handoff_valid,
  output logic [63:0]      handoff_entry,

  // DONE (R)
  output logic [3:0]       replay_credit_return,
  output logic             done_valid,
  output logic             done_global,
  output logic             done_remote,
  output logic [39:0]      done_address,
  output logic [4:0]       done_command,
  output logic [4:0]       done_source,
  output logic [9:0]       done_tag,

  // EVENTS
  output logic             retry_event,
  output logic [4:0]       missing_increment,
  output logic [4:0]       unexpected_increment
);

  localparam logic [4:0] LINK_SOURCE = 5'd16;

  // EDGE CAPTURE (P0)
  logic [15:0] captured_valid;
  logic [15:0] captured_retry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured_valid <= '0;
    end else begin
      captured_valid <= prsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    captured_retry <= prsp_retry;
  end

  // COMBINATION (P1)
  // A masked agent that gives no answer counts as retry. Answers in a cycle with no
  // snoop due, or from agents outside the mask, are only counted.
  logic        slot_retry;
  logic [15:0] slot_missing;
  logic [15:0] slot_unexpected;

  assign slot_retry = |(agent_mask & (~captured_valid | captured_retry));
  assign slot_missing = record_valid ? (agent_mask & ~captured_valid) : 16'd0;
  assign slot_unexpected = record_valid ? (captured_valid & ~agent_mask) : captured_valid;

  logic        result_valid;
  logic        result_retry;
  logic [63:0] result_entry;
  logic [15:0] result_missing;
  logic [15:0] result_unexpected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_missing <= '0;
      result_unexpected <= '0;
    end else begin
      result_valid <= record_valid;
      result_missing <= slot_missing;
      result_unexpected <= slot_unexpected;
    end
  end

  always_ff @(posedge clk) begin
    result_retry <= slot_retry;
    result_entry <= record_entry;
  end

  // RESULT FIELDS (R)
  logic [39:0] result_address;
  logic [4:0]  result_command;
  logic [4:0]  result_source;
  logic [9:0]  result_tag;
  logic [3:0]  result_count;
  logic [15:0] crsp_word;

  assign result_address = result_entry[39:0];
  assign result_command = result_entry[44:40];
  assign result_source = result_entry[49:45];
  assign result_tag = result_entry[59:50];
  assign result_count = result_entry[63:60];
  assign crsp_word = {result_tag, result_source, result_retry};

  // COMBINED RESPONSE REGISTERS
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crsp_nw_valid <= 1'b0;
    end else begin
      crsp_nw_valid <= result_valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crsp_sw_valid <= 1'b0;
    end else begin
      crsp_sw_valid <= result_valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crsp_ne_valid <= 1'b0;
    end else begin
      crsp_ne_valid <= result_valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crsp_se_valid <= 1'b0;
    end else begin
      crsp_se_valid <= result_valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    crsp_nw_data <= crsp_word;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    crsp_sw_data <= crsp_word;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    crsp_ne_data <= crsp_word;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    crsp_se_data <= crsp_word;
  end

  // RETRY HAND-OFF
  // The replay queue is named by line address bits 1:0, and the count stops at 15.
  for (genvar q = 0; q < 4; q++) begin : g_queue
    assign handoff_valid[q] = result_valid & result_retry & (result_address[1:0] == 2'(q));
    assign replay_credit_return[q] = result_valid & ~result_retry & (result_address[1:0] == 2'(q));
  end

  assign handoff_entry[59:0] = result_entry[59:0];
  assign handoff_entry[63:60] = (result_count == 4'd15) ? 4'd15 : result_count + 4'd1;

  // DONE TO THE LINK
  assign done_valid = result_valid & ~result_retry;
  assign done_remote = (result_source == LINK_SOURCE);
  assign done_global = result_command[4] & ~done_remote;
  assign done_address = result_address;
  assign done_command = result_command;
  assign done_source = result_source;
  assign done_tag = result_tag;

  // EVENT COUNTS
  logic [4:0] missing_sum;
  logic [4:0] unexpected_sum;

  always_comb begin
    missing_sum = '0;
    unexpected_sum = '0;
    for (int a = 0; a < 16; a++) begin
      missing_sum = missing_sum + {4'd0, result_missing[a]};
      unexpected_sum = unexpected_sum + {4'd0, result_unexpected[a]};
    end
  end

  assign retry_event = result_valid & result_retry;
  assign missing_increment = missing_sum;
  assign unexpected_increment = unexpected_sum;

endmodule
