// Arbiter that places one operation per cycle on the snooped bus.
module ivh_arbiter #(
  parameter int INGRESS_DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  // INGRESS HEADS
  input  logic [15:0]      ingress_push,           // a new word is in the port register
  input  logic [15:0]      ingress_global,         // attributes of that word
  input  logic [15:0]      ingress_config,
  input  logic [15:0][1:0] ingress_queue,

  // REPLAY HEADS
  input  logic [3:0]       replay_push,            // a new entry is in the replay flops
  input  logic [3:0]       replay_bypass,          // it came by the bypass, not from the SRAM
  input  logic [3:0][1:0]  replay_level,           // its base level, 1 to 3

  // LINK
  input  logic             link_op_push,
  input  logic             completion_push,
  input  logic             global_grant_ok,
  input  logic             link_op_grant_ok,
  input  logic [1:0]       link_op_queue,          // replay queue of the link operation in B

  // CREDIT RETURNS
  input  logic [3:0]       replay_credit_return,   // R stage, done combined response
  input  logic             table_credit_return,
  input  logic [6:0]       response_credit_return,

  // CONFIGURATION
  input  logic [7:0]       age_step,

  // REGISTERED GRANT
  output logic             grant_valid,
  output logic [21:0]      grant
);

  localparam int REPLAY_CREDITS = 128;
  localparam int TABLE_CREDITS = 64;
  localparam int RESPONSE_CREDITS = 62;
  localparam int BEHIND = INGRESS_DEPTH;
  localparam int POINTER_WIDTH = (INGRESS_DEPTH > 4) ? 3 : ((INGRESS_DEPTH > 2) ? 2 : 1);
  localparam int LINK_OP = 20;
  localparam int COMPLETION = 21;

  // CREDIT FLAGS
  logic [3:0]              replay_ok;
  logic                    table_ok;
  logic                    response_ok;

  // AGE LIMIT
  // Steps under 32 act as 32. The register holds the last count before a rise.
  logic [7:0]              age_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_last <= 8'd63;
    end else if (age_step < 8'd32) begin
      age_last <= 8'd31;
    end else begin
      age_last <= age_step - 8'd1;
    end
  end

  // HEAD VIEW
  // A head that arrives by a push pulse is visible in the same cycle, so that one
  // requester alone is granted every cycle.
  logic [21:0]             head_present;
  logic [21:0]             eligible;
  logic [21:0][3:0]        head_level;              // one-hot, levels 0 to 3
  logic [21:0]             granted;
  logic [20:0]             age_waiting_head;
  logic [20:0]             age_restart;
  logic [20:0][3:0]        age_base;
  logic [20:0][3:0]        age_level;

  // INGRESS COPIES
  logic [15:0]             ingress_head_valid;
  logic [15:0]             ingress_head_global;
  logic [15:0]             ingress_head_config;
  logic [15:0][1:0]        ingress_head_queue;
  logic [15:0][3:0]        ingress_level;
  logic [15:0]             view_global;
  logic [15:0]             view_config;
  logic [15:0][1:0]        view_queue;

  for (genvar i = 0; i < 16; i++) begin : g_ingress
    logic [BEHIND-1:0]        behind_global;
    logic [BEHIND-1:0]        behind_config;
    logic [BEHIND-1:0][1:0]   behind_queue;
    logic [POINTER_WIDTH-1:0] behind_write;
    logic [POINTER_WIDTH-1:0] behind_read;
    logic [POINTER_WIDTH:0]   behind_count;
    logic                     behind_empty;
    logic                     behind_push;
    logic                     behind_pop;
    logic                     queue_ok;

    assign view_global[i] = ingress_head_valid[i] ? ingress_head_global[i] : ingress_global[i];
    assign view_config[i] = ingress_head_valid[i] ? ingress_head_config[i] : ingress_config[i];
    assign view_queue[i] = ingress_head_valid[i] ? ingress_head_queue[i] : ingress_queue[i];
    assign head_present[i] = ingress_head_valid[i] | ingress_push[i];
    assign head_level[i] = ingress_head_valid[i] ? ingress_level[i] : 4'b0001;
    assign queue_ok = replay_ok[view_queue[i]];
    assign eligible[i] = head_present[i] & (view_config[i] | (queue_ok & (~view_global[i] | (table_ok & global_grant_ok))));

    // Words behind the head
    assign behind_empty = (behind_count == '0);
    assign behind_push = ingress_push[i] & ingress_head_valid[i] & ~(granted[i] & behind_empty);
    assign behind_pop = granted[i] & ingress_head_valid[i] & ~behind_empty;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        behind_write <= '0;
        behind_read <= '0;
        behind_count <= '0;
      end else begin
        if (behind_push) begin
          behind_write <= (behind_write == POINTER_WIDTH'(BEHIND - 1)) ? '0 : behind_write + 1'b1;
        end
        if (behind_pop) begin
          behind_read <= (behind_read == POINTER_WIDTH'(BEHIND - 1)) ? '0 : behind_read + 1'b1;
        end
        behind_count <= behind_count + {{POINTER_WIDTH{1'b0}}, behind_push} - {{POINTER_WIDTH{1'b0}}, behind_pop};
      end
    end

    always_ff @(posedge clk) begin
      if (behind_push) begin
        behind_global[behind_write] <= ingress_global[i];
        behind_config[behind_write] <= ingress_config[i];
        behind_queue[behind_write] <= ingress_queue[i];
      end
    end

    // Head register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ingress_head_valid[i] <= 1'b0;
      end else if (granted[i]) begin
        ingress_head_valid[i] <= ingress_head_valid[i] & (~behind_empty | ingress_push[i]);
      end else begin
        ingress_head_valid[i] <= head_present[i];
      end
    end

    always_ff @(posedge clk) begin
      if (granted[i] & ~behind_empty) begin
        ingress_head_global[i] <= behind_global[behind_read];
        ingress_head_config[i] <= behind_config[behind_read];
        ingress_head_queue[i] <= behind_queue[behind_read];
      end else if (~ingress_head_valid[i] | granted[i]) begin
        ingress_head_global[i] <= ingress_global[i];
        ingress_head_config[i] <= ingress_config[i];
        ingress_head_queue[i] <= ingress_queue[i];
      end
    end

    assign age_waiting_head[i] = ingress_head_valid[i];
    assign age_restart[i] = granted[i] | ~ingress_head_valid[i];
    assign age_base[i] = 4'b0001;
    assign ingress_level[i] = age_level[i];

    never_overfull: assert property (@(posedge clk) disable iff (!rst_n) behind_count <= (POINTER_WIDTH+1)'(BEHIND));
  end

  // REPLAY COPIES
  logic [3:0]              replay_head_valid;
  logic [3:0][3:0]         replay_level_now;
  logic [3:0][3:0]         push_level;
  logic [3:0]              replay_fresh;            // head came by the bypass, first cycle at the head
  logic [3:0]              replay_first;
  logic [3:0]              replay_second;

  for (genvar q = 0; q < 4; q++) begin : g_replay
    logic [1:0][3:0] behind_level;
    logic [1:0]      behind_bypass;
    logic [1:0]      behind_count;
    logic            behind_push;
    logic            behind_pop;
    logic [3:0]      next_base;
    logic            next_fresh;
    localparam int R = 16 + q;

    assign push_level[q] = 4'b0001 << replay_level[q];
    assign head_present[R] = replay_head_valid[q] | replay_push[q];
    assign head_level[R] = replay_head_valid[q] ? replay_level_now[q] : push_level[q];
    assign eligible[R] = head_present[R];

    assign behind_push = replay_push[q] & replay_head_valid[q] & ~(granted[R] & (behind_count == 2'd0));
    assign behind_pop = granted[R] & replay_head_valid[q] & (behind_count != 2'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        behind_count <= 2'd0;
        replay_head_valid[q] <= 1'b0;
      end else begin
        behind_count <= behind_count + {1'b0, behind_push} - {1'b0, behind_pop};
        if (granted[R]) begin
          replay_head_valid[q] <= replay_head_valid[q] & ((behind_count != 2'd0) | replay_push[q]);
        end else begin
          replay_head_valid[q] <= head_present[R];
        end
      end
    end

    // Two-entry shift list, slot 0 oldest
    always_ff @(posedge clk) begin
      if (behind_pop) begin
        behind_level[0] <= (behind_count == 2'd2) ? behind_level[1] : push_level[q];
        behind_bypass[0] <= (behind_count == 2'd2) ? behind_bypass[1] : replay_bypass[q];
      end else if (behind_push & (behind_count == 2'd0)) begin
        behind_level[0] <= push_level[q];
        behind_bypass[0] <= replay_bypass[q];
      end
      if (behind_push & (behind_pop ? (behind_count == 2'd2) : (behind_count == 2'd1))) begin
        behind_level[1] <= push_level[q];
        behind_bypass[1] <= replay_bypass[q];
      end
    end

    assign next_base = (behind_count != 2'd0) ? behind_level[0] : push_level[q];
    assign next_fresh = (behind_count != 2'd0) ? behind_bypass[0] : (replay_push[q] & replay_bypass[q]);

    // Boost window
    assign replay_first[q] = replay_fresh[q] | (replay_push[q] & replay_bypass[q] & ~replay_head_valid[q]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        replay_fresh[q] <= 1'b0;
        replay_second[q] <= 1'b0;
      end else begin
        replay_fresh[q] <= granted[R] & replay_head_valid[q] & next_fresh;
        replay_second[q] <= replay_first[q] & ~granted[R];
      end
    end

    assign age_waiting_head[R] = replay_head_valid[q];
    assign age_restart[R] = granted[R] | ~replay_head_valid[q];
    assign age_base[R] = next_base;
    assign replay_level_now[q] = age_level[R];

    never_over_three: assert property (@(posedge clk) disable iff (!rst_n) !(behind_push && !behind_pop && behind_count == 2'd2));
  end

  // LINK OPERATIONS
  logic [1:0] link_op_count;
  logic [3:0] link_op_level;

  assign head_present[LINK_OP] = (link_op_count != 2'd0) | link_op_push;
  assign head_level[LINK_OP] = (link_op_count != 2'd0) ? link_op_level : 4'b0001;
  assign eligible[LINK_OP] = head_present[LINK_OP] & link_op_grant_ok & response_ok & (&replay_ok);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_op_count <= 2'd0;
    end else begin
      link_op_count <= link_op_count + {1'b0, link_op_push} - {1'b0, granted[LINK_OP]};
    end
  end

  assign age_waiting_head[LINK_OP] = (link_op_count != 2'd0);
  assign age_restart[LINK_OP] = granted[LINK_OP] | (link_op_count == 2'd0);
  assign age_base[LINK_OP] = 4'b0001;
  assign link_op_level = age_level[LINK_OP];

  // AGEING
  // A head that waits AGE_STEP cycles at one level rises by one, up to 3.
  logic [20:0] age_starved;                          // a full step at level 3, eligible at its end

  for (genvar r = 0; r < 21; r++) begin : g_age
    logic [7:0] age_count;
    logic [7:0] count_waited;
    logic [3:0] level_waited;
    logic       rise;

    // Everything but the final select is independent of this cycle's grant. A count at or
    // past the last count of the step rises, so that a step lowered while a head waits
    // takes effect at once.
    assign rise = (age_count >= age_last);
    assign count_waited = (~age_waiting_head[r] | rise) ? 8'd0 : age_count + 8'd1;
    assign level_waited = rise ? {age_level[r][3] | age_level[r][2], age_level[r][1], age_level[r][0], 1'b0} : age_level[r];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        age_count <= 8'd0;
        age_level[r] <= 4'b0001;
      end else if (age_restart[r]) begin
        age_count <= 8'd0;
        age_level[r] <= age_base[r];
      end else begin
        age_count <= count_waited;
        age_level[r] <= level_waited;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        age_starved[r] <= 1'b0;
      end else if (age_restart[r]) begin
        age_starved[r] <= 1'b0;
      end else if (rise & age_level[r][3] & eligible[r]) begin
        age_starved[r] <= 1'b1;
      end
    end
  end

  // REMOTE COMPLETIONS
  logic [1:0] completion_count;

  assign head_present[COMPLETION] = (completion_count != 2'd0) | completion_push;
  assign head_level[COMPLETION] = 4'b0000;
  assign eligible[COMPLETION] = head_present[COMPLETION];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_count <= 2'd0;
    end else begin
      completion_count <= completion_count + {1'b0, completion_push} - {1'b0, granted[COMPLETION]};
    end
  end

  // A waiting completion counts as a level-3 head for the starvation flag.
  logic [7:0] completion_wait;
  logic       completion_starved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_wait <= 8'd0;
      completion_starved <= 1'b0;
    end else if (granted[COMPLETION] | (completion_count == 2'd0)) begin
      completion_wait <= 8'd0;
      completion_starved <= 1'b0;
    end else if (completion_wait >= age_last) begin
      completion_starved <= 1'b1;
    end else begin
      completion_wait <= completion_wait + 8'd1;
    end
  end

  // REPLAY BOOST
  // A replay head that came by the bypass wins its first two cycles at the head, over
  // remote completions too, unless a replay head of a higher level waits or some head has
  // starved a full age step at level 3. Every term is registered to keep the loop short.
  logic       starving;
  logic [3:0] replay_above;
  logic [3:0] boost;
  logic [3:0] boost_pick;
  logic       boost_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starving <= 1'b0;
    end else begin
      starving <= (|age_starved) | completion_starved;
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_boost
    logic [3:0] higher;
    logic [3:0] other_higher;
    localparam int R = 16 + q;

    assign higher = {|head_level[R][2:0], |head_level[R][1:0], head_level[R][0], 1'b0};

    for (genvar p = 0; p < 4; p++) begin : g_other
      if (p == q) begin : g_self
        assign other_higher[p] = 1'b0;
      end else begin : g_peer
        assign other_higher[p] = head_present[16+p] & (|(head_level[16+p] & higher));
      end
    end

    assign replay_above[q] = |other_higher;
    assign boost[q] = (replay_first[q] | replay_second[q]) & ~replay_above[q] & ~starving;
  end

  assign boost_pick = boost & (~boost + 4'd1);
  assign boost_any = |boost;

  // LEVEL MAXIMUM
  logic [3:0][20:0] level_request;
  logic [3:0]       level_any;
  logic [3:0]       level_select;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int r = 0; r < 21; r++) begin
        level_request[l][r] = eligible[r] & head_level[r][l];
      end
      level_any[l] = |level_request[l];
    end
  end

  // A remote completion sits at level 4 and beats every other head.
  logic             overruled;

  assign overruled = boost_any | eligible[COMPLETION];
  assign level_select[3] = level_any[3] & ~overruled;
  assign level_select[2] = level_any[2] & ~level_any[3] & ~overruled;
  assign level_select[1] = level_any[1] & ~level_any[3] & ~level_any[2] & ~overruled;
  assign level_select[0] = level_any[0] & ~level_any[3] & ~level_any[2] & ~level_any[1] & ~overruled;

  // ROTATING PICK
  // Each level keeps the last requester it granted, one-hot, and its search starts
  // just above it. All four levels search in parallel with the level maximum.
  logic [3:0][20:0] pointer;
  logic [3:0][20:0] pick;
  logic [20:0]      pick_any_level;

  for (genvar l = 0; l < 4; l++) begin : g_level
    logic [20:0] above;
    logic [20:0] upper;
    logic [20:0] upper_below;
    logic [20:0] request_below;

    assign above[0] = 1'b0;
    assign upper_below[0] = 1'b0;
    assign request_below[0] = 1'b0;

    for (genvar r = 1; r < 21; r++) begin : g_prefix
      assign above[r] = above[r-1] | pointer[l][r-1];
      assign upper_below[r] = upper_below[r-1] | upper[r-1];
      assign request_below[r] = request_below[r-1] | level_request[l][r-1];
    end

    assign upper = level_request[l] & above;
    assign pick[l] = (|upper) ? (upper & ~upper_below) : (level_request[l] & ~request_below);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer[l] <= 21'(1) << LINK_OP;
      end else if (level_select[l]) begin
        pointer[l] <= pick[l];
      end
    end
  end

  always_comb begin
    pick_any_level = '0;
    for (int l = 0; l < 4; l++) begin
      pick_any_level = pick_any_level | (pick[l] & {21{level_select[l]}});
    end
  end

  assign granted = {eligible[COMPLETION] & ~boost_any, pick_any_level | {1'b0, boost_pick, 16'd0}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant <= '0;
    end else begin
      grant_valid <= |granted;
      grant <= granted;
    end
  end

  // CREDITS
  // A grant's credit takes are registered and counted one cycle later, which keeps
  // the counters out of the grant loop. Each flag then allows a grant when two
  // credits are left, or one with no take pending. Link operations take their replay
  // credit in B, where their address is known, so a pending link take holds every
  // queue to two.
  logic [3:0]       replay_take;
  logic [3:0]       replay_pending;
  logic             link_pending;
  logic [3:0][7:0]  replay_count;
  logic [3:0]       replay_one;
  logic [3:0]       replay_two;
  logic             table_take;
  logic             table_pending;
  logic [6:0]       table_count;
  logic [6:0]       table_next;
  logic             table_one;
  logic             table_two;
  logic             response_pending;
  logic [6:0]       response_count;
  logic [6:0]       response_next;
  logic             response_one;
  logic             response_two;

  // The takes are formed per level from that level's pick, in parallel with the
  // level maximum, to keep them short after the grant.
  logic [3:0][15:0] takes_queue;
  logic [15:0]      takes_table;
  logic [3:0][3:0]  level_replay_take;
  logic [3:0]       level_table_take;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int i = 0; i < 16; i++) begin
        takes_queue[q][i] = ~view_config[i] & (view_queue[i] == 2'(q));
      end
    end
    takes_table = view_global;
    for (int l = 0; l < 4; l++) begin
      for (int q = 0; q < 4; q++) begin
        level_replay_take[l][q] = |(pick[l][15:0] & takes_queue[q]);
      end
      level_table_take[l] = |(pick[l][15:0] & takes_table);
    end
    replay_take = '0;
    table_take = 1'b0;
    for (int l = 0; l < 4; l++) begin
      replay_take = replay_take | (level_replay_take[l] & {4{level_select[l]}});
      table_take = table_take | (level_table_take[l] & level_select[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_pending <= '0;
      link_pending <= 1'b0;
      table_pending <= 1'b0;
      response_pending <= 1'b0;
    end else begin
      replay_pending <= replay_take;
      link_pending <= granted[LINK_OP];
      table_pending <= table_take;
      response_pending <= granted[LINK_OP];
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_credit
    logic [7:0] next;
    logic       link_take;

    assign link_take = link_pending & (link_op_queue == 2'(q));
    assign next = replay_count[q] + {7'd0, replay_credit_return[q]} - {7'd0, replay_pending[q]} - {7'd0, link_take};
    assign replay_ok[q] = replay_two[q] | (replay_one[q] & ~replay_pending[q] & ~link_pending);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        replay_count[q] <= 8'(REPLAY_CREDITS);
        replay_one[q] <= 1'b1;
        replay_two[q] <= 1'b1;
      end else begin
        replay_count[q] <= next;
        replay_one[q] <= (next > 8'd0);
        replay_two[q] <= (next > 8'd1);
      end
    end

    replay_credit_bounds: assert property (@(posedge clk) disable iff (!rst_n) replay_count[q] <= 8'(REPLAY_CREDITS));
  end

  assign table_next = table_count + {6'd0, table_credit_return} - {6'd0, table_pending};
  assign response_next = response_count + response_credit_return - {6'd0, response_pending};
  assign table_ok = table_two | (table_one & ~table_pending);
  assign response_ok = response_two | (response_one & ~response_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_count <= 7'(TABLE_CREDITS);
      table_one <= 1'b1;
      table_two <= 1'b1;
      response_count <= 7'(RESPONSE_CREDITS);
      response_one <= 1'b1;
      response_two <= 1'b1;
    end else begin
      table_count <= table_next;
      table_one <= (table_next > 7'd0);
      table_two <= (table_next > 7'd1);
      response_count <= response_next;
      response_one <= (response_next > 7'd0);
      response_two <= (response_next > 7'd1);
    end
  end

  table_credit_bounds: assert property (@(posedge clk) disable iff (!rst_n) table_count <= 7'(TABLE_CREDITS));
  response_credit_bounds: assert property (@(posedge clk) disable iff (!rst_n) response_count <= 7'(RESPONSE_CREDITS));
  one_grant: assert property (@(posedge clk) disable iff (!rst_n) (granted & (granted - 22'd1)) == 22'd0);

endmodule
