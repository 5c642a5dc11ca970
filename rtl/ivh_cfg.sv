// Configuration and status registers, accessed by configuration packets in their bus slot.
module ivh_cfg (
  input  logic        clk,
  input  logic        rst_n,

  // ACCESS (Q)
  input  logic        access_valid,
  input  logic [7:0]  access_index,
  input  logic        access_write,
  input  logic [15:0] access_data,
  output logic [15:0] access_result,         // the register's value after the access

  // EVENTS
  input  logic        snoop_event,
  input  logic        retry_event,
  input  logic [4:0]  missing_increment,
  input  logic [4:0]  unexpected_increment,

  // LINK STATUS
  input  logic        link_up,
  input  logic        link_flushing,
  input  logic        link_in_reset,

  // SETTINGS
  output logic [2:0]  retry_step,
  output logic [7:0]  age_step,
  output logic [15:0] agent_mask,
  output logic        link_enable
);

  localparam logic [7:0] IDENT = 8'h00;
  localparam logic [7:0] RETRY_STEP = 8'h01;
  localparam logic [7:0] AGE_STEP = 8'h02;
  localparam logic [7:0] AGENT_MASK = 8'h03;
  localparam logic [7:0] LINK_CTRL = 8'h04;
  localparam logic [7:0] MISSING_COUNT = 8'h05;
  localparam logic [7:0] UNEXPECTED_COUNT = 8'h06;
  localparam logic [7:0] RETRY_COUNT = 8'h07;
  localparam logic [7:0] SNOOP_COUNT = 8'h08;
  localparam logic [7:0] LINK_STATUS = 8'h09;
  localparam logic [15:0] IDENT_VALUE = 16'h1A07;

  logic [1:0]  link_control;
  logic [15:0] missing_count;
  logic [15:0] unexpected_count;
  logic [15:0] retry_count;
  logic [15:0] snoop_count;
  logic [2:0]  link_status;

  logic        write;
  logic [15:0] missing_sum;
  logic [15:0] unexpected_sum;
  logic [15:0] retry_sum;

  assign write = access_valid & access_write;
  assign link_enable = link_control[0];

  // Status is sampled so that the read does not depend on the link unit's timing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_status <= '0;
    end else begin
      link_status <= {link_in_reset, link_flushing, link_up};
    end
  end

  // SATURATING COUNTERS
  assign missing_sum = ({1'b0, missing_count} + 17'(missing_increment) > 17'h0FFFF) ? 16'hFFFF : missing_count + 16'(missing_increment);
  assign unexpected_sum = ({1'b0, unexpected_count} + 17'(unexpected_increment) > 17'h0FFFF) ? 16'hFFFF : unexpected_count + 16'(unexpected_increment);
  assign retry_sum = (retry_count == 16'hFFFF) ? 16'hFFFF : retry_count + {15'd0, retry_event};

  // REGISTERS
  // A write that clears a counter wins over an event in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_step <= 3'd1;
      age_step <= 8'd64;
      agent_mask <= 16'hFFFF;
      link_control <= 2'd0;
      missing_count <= '0;
      unexpected_count <= '0;
      retry_count <= '0;
      snoop_count <= '0;
    end else begin
      if (write & (access_index == RETRY_STEP)) begin
        retry_step <= access_data[2:0];
      end
      if (write & (access_index == AGE_STEP)) begin
        age_step <= access_data[7:0];
      end
      if (write & (access_index == AGENT_MASK)) begin
        agent_mask <= access_data;
      end
      if (write & (access_index == LINK_CTRL)) begin
        link_control <= access_data[1:0];
      end
      missing_count <= (write & (access_index == MISSING_COUNT)) ? 16'd0 : missing_sum;
      unexpected_count <= (write & (access_index == UNEXPECTED_COUNT)) ? 16'd0 : unexpected_sum;
      retry_count <= (write & (access_index == RETRY_COUNT)) ? 16'd0 : retry_sum;
      snoop_count <= (write & (access_index == SNOOP_COUNT)) ? 16'd0 : snoop_count + {15'd0, snoop_event};
    end
  end

  // RESULT
  always_comb begin
    access_result = 16'd0;
    case (access_index)
      IDENT: access_result = IDENT_VALUE;
      RETRY_STEP: access_result = {13'd0, access_write ? access_data[2:0] : retry_step};
      AGE_STEP: access_result = {8'd0, access_write ? access_data[7:0] : age_step};
      AGENT_MASK: access_result = access_write ? access_data : agent_mask;
      LINK_CTRL: access_result = {14'd0, access_write ? access_data[1:0] : link_control};
      MISSING_COUNT: access_result = access_write ? 16'd0 : missing_count;
      UNEXPECTED_COUNT: access_result = access_write ? 16'd0 : unexpected_count;
      RETRY_COUNT: access_result = access_write ? 16'd0 : retry_count;
      SNOOP_COUNT: access_result = access_write ? 16'd0 : snoop_count;
      LINK_STATUS: access_result = {13'd0, link_status};
      default: access_result = 16'd0;
    endcase
  end

endmodule
