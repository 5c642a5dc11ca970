`timescale 1ns/1ps

module ivh_tb;
  import ivh_ref::*;

  // CLOCKS, RESETS AND TEST PINS
  real         fclk_period;
  real         lclk_phase;
  logic        fclk = 1'b0;
  logic        lclk = 1'b0;
  logic        scan_clk = 1'b0;
  bit          fclk_running = 1'b1;      // a stopped clock is held low
  bit          lclk_running = 1'b1;
  int          lclk_start_cycle = -1000; // fclk cycle at which lclk last started again
  int          lclk_reset_cycle = -1;    // fclk cycle of a reset taken while lclk was stopped
  logic        frst_n = 1'b1;
  logic        lrst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 16'd0;
  logic [15:0] scan_out;

  // AGENT PORTS
  logic [15:0] req_valid = 16'd0;
  logic [79:0] req_data [16];
  logic [15:0] req_ready;
  logic [15:0] prsp_valid = 16'd0;
  logic [15:0] prsp_retry = 16'd0;

  // BUS COPIES (nw, sw, ne, se)
  logic [3:0]  snp_valid;
  logic [65:0] snp_data [4];
  logic [3:0]  crsp_valid;
  logic [15:0] crsp_data [4];

  // LINK PORT
  logic        lnk_rx_op_valid = 1'b0;
  logic        lnk_rx_op_ready;
  logic [63:0] lnk_rx_op_data = 64'd0;
  logic        lnk_rx_rsp_valid = 1'b0;
  logic        lnk_rx_rsp_ready;
  logic [63:0] lnk_rx_rsp_data = 64'd0;
  logic        lnk_tx_op_valid;
  logic        lnk_tx_op_ready = 1'b1;
  logic [63:0] lnk_tx_op_data;
  logic        lnk_tx_rsp_valid;
  logic        lnk_tx_rsp_ready = 1'b1;
  logic [63:0] lnk_tx_rsp_data;

  ivh dut (
    .fclk(fclk), .lclk(lclk), .scan_clk(scan_clk), .frst_n(frst_n), .lrst_n(lrst_n),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .req00_valid(req_valid[0]), .req00_data(req_data[0]), .req00_ready(req_ready[0]),
    .req01_valid(req_valid[1]), .req01_data(req_data[1]), .req01_ready(req_ready[1]),
    .req02_valid(req_valid[2]), .req02_data(req_data[2]), .req02_ready(req_ready[2]),
    .req03_valid(req_valid[3]), .req03_data(req_data[3]), .req03_ready(req_ready[3]),
    .req04_valid(req_valid[4]), .req04_data(req_data[4]), .req04_ready(req_ready[4]),
    .req05_valid(req_valid[5]), .req05_data(req_data[5]), .req05_ready(req_ready[5]),
    .req06_valid(req_valid[6]), .req06_data(req_data[6]), .req06_ready(req_ready[6]),
    .req07_valid(req_valid[7]), .req07_data(req_data[7]), .req07_ready(req_ready[7]),
    .req08_valid(req_valid[8]), .req08_data(req_data[8]), .req08_ready(req_ready[8]),
    .req09_valid(req_valid[9]), .req09_data(req_data[9]), .req09_ready(req_ready[9]),
    .req10_valid(req_valid[10]), .req10_data(req_data[10]), .req10_ready(req_ready[10]),
    .req11_valid(req_valid[11]), .req11_data(req_data[11]), .req11_ready(req_ready[11]),
    .req12_valid(req_valid[12]), .req12_data(req_data[12]), .req12_ready(req_ready[12]),
    .req13_valid(req_valid[13]), .req13_data(req_data[13]), .req13_ready(req_ready[13]),
    .req14_valid(req_valid[14]), .req14_data(req_data[14]), .req14_ready(req_ready[14]),
    .req15_valid(req_valid[15]), .req15_data(req_data[15]), .req15_ready(req_ready[15]),
    .prsp00_valid(prsp_valid[0]), .prsp00_retry(prsp_retry[0]),
    .prsp01_valid(prsp_valid[1]), .prsp01_retry(prsp_retry[1]),
    .prsp02_valid(prsp_valid[2]), .prsp02_retry(prsp_retry[2]),
    .prsp03_valid(prsp_valid[3]), .prsp03_retry(prsp_retry[3]),
    .prsp04_valid(prsp_valid[4]), .prsp04_retry(prsp_retry[4]),
    .prsp05_valid(prsp_valid[5]), .prsp05_retry(prsp_retry[5]),
    .prsp06_valid(prsp_valid[6]), .prsp06_retry(prsp_retry[6]),
    .prsp07_valid(prsp_valid[7]), .prsp07_retry(prsp_retry[7]),
    .prsp08_valid(prsp_valid[8]), .prsp08_retry(prsp_retry[8]),
    .prsp09_valid(prsp_valid[9]), .prsp09_retry(prsp_retry[9]),
    .prsp10_valid(prsp_valid[10]), .prsp10_retry(prsp_retry[10]),
    .prsp11_valid(prsp_valid[11]), .prsp11_retry(prsp_retry[11]),
    .prsp12_valid(prsp_valid[12]), .prsp12_retry(prsp_retry[12]),
    .prsp13_valid(prsp_valid[13]), .prsp13_retry(prsp_retry[13]),
    .prsp14_valid(prsp_valid[14]), .prsp14_retry(prsp_retry[14]),
    .prsp15_valid(prsp_valid[15]), .prsp15_retry(prsp_retry[15]),
    .snp_nw_valid(snp_valid[0]), .snp_nw_data(snp_data[0]),
    .snp_sw_valid(snp_valid[1]), .snp_sw_data(snp_data[1]),
    .snp_ne_valid(snp_valid[2]), .snp_ne_data(snp_data[2]),
    .snp_se_valid(snp_valid[3]), .snp_se_data(snp_data[3]),
    .crsp_nw_valid(crsp_valid[0]), .crsp_nw_data(crsp_data[0]),
    .crsp_sw_valid(crsp_valid[1]), .crsp_sw_data(crsp_data[1]),
    .crsp_ne_valid(crsp_valid[2]), .crsp_ne_data(crsp_data[2]),
    .crsp_se_valid(crsp_valid[3]), .crsp_se_data(crsp_data[3]),
    .lnk_rx_op_valid(lnk_rx_op_valid), .lnk_rx_op_ready(lnk_rx_op_ready), .lnk_rx_op_data(lnk_rx_op_data),
    .lnk_rx_rsp_valid(lnk_rx_rsp_valid), .lnk_rx_rsp_ready(lnk_rx_rsp_ready), .lnk_rx_rsp_data(lnk_rx_rsp_data),
    .lnk_tx_op_valid(lnk_tx_op_valid), .lnk_tx_op_ready(lnk_tx_op_ready), .lnk_tx_op_data(lnk_tx_op_data),
    .lnk_tx_rsp_valid(lnk_tx_rsp_valid), .lnk_tx_rsp_ready(lnk_tx_rsp_ready), .lnk_tx_rsp_data(lnk_tx_rsp_data)
  );

  // Edges with lnk_tx_rsp free that a flush request may take from the port to its acknowledge: the
  // inbound FIFO, the crossing to fclk and the flush handshake back, each a few cycles.
  localparam int ACK_OWED_EDGES = 100;
  localparam logic [7:0] HELD_LINE = 8'hA5;

  // RUN STATE
  ivh_ref_hub  model;
  string       test_name;
  int          seed;
  int unsigned random_state;
  int          cycle = 0;                // fclk edges
  int          lcycle = 0;               // lclk edges
  bit          checking = 1'b0;          // the first reset has acted
  int          watchdog_cycles = 60000;
  bit          trace = 1'b0;

  // RANDOM NUMBERS
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return limit <= 1 ? 0 : int'(random_word() % limit);
  endfunction

  function automatic bit chance(int permille);
    return random_below(1000) < permille;
  endfunction

  function automatic logic [39:0] random_line();
    return {random_word(), random_word()} & 40'hFF_FFFF_FFFF;
  endfunction

  function void fail(string message);
    model.error(message);
  endfunction

  // AGENT STATE
  request_t    agent_words [16][$];      // words waiting to be presented
  int          agent_plans [16][$];      // placements of each word that are answered retry
  logic [9:0]  agent_tag [16];
  int          agent_gap [16];           // per mille chance of an idle cycle between words
  logic [15:0] first_access = 16'd0;     // agents holding a word through an fclk reset
  logic [15:0] first_access_wanted = 16'd0;
  ivh_ref_op   first_access_op [16];
  int          frst_release = -1;        // fclk cycle at which frst_n was seen high again
  int          frst_edges = 0;

  // PARTIAL RESPONSE STATE
  int          retry_permille = 0;       // chance that a snoop slot is answered retry by one agent
  logic [15:0] silent_agents = 16'd0;    // masked agents that give no partial response
  logic [15:0] extra_agents = 16'd0;     // unmasked agents that answer anyway, with retry
  bit          storm_on = 1'b0;
  logic [39:0] storm_line;
  int          plan_cycle [64];
  ivh_ref_op   plan_op [64];
  logic [15:0] plan_valid [64];
  logic [15:0] plan_retry [64];
  int          stray_cycle [64];
  logic [15:0] stray_valid [64];
  int          expect_cycle [64];
  ivh_ref_op   expect_op [64];
  crsp_t       expect_word [64];
  int          snoops_in_flight = 0;

  // OBSERVATIONS
  int          placed_ops = 0;
  int          done_ops = 0;
  int          ingress_latency = -1;     // accept to bus in an idle hub
  int          stream_agent = -1;
  int          stream_first = -1;
  int          stream_last = -1;
  int          stream_count = 0;
  int          stream_accepts = 0;
  ivh_ref_op   last_accepted [16];
  ivh_ref_op   accepted_ops [int];       // by agent and tag
  int          last_first_placed [16];
  int          ingress_empty_edges [16];
  bit          window_on = 1'b0;
  int          window_cycles = 0;
  int          window_slots = 0;
  int          last_ingress = -1;
  int          last_link_grant = -1000;
  bit          rotation_check = 1'b0;

  // LINK PARTNER STATE
  int          tx_op_ready_permille = 1000;
  int          tx_rsp_ready_permille = 1000;
  bit          tx_op_stall = 1'b0;
  bit          tx_rsp_stall = 1'b0;
  bit          remote_live [64];
  logic [1:0]  remote_live_epoch [64];
  logic [39:0] remote_live_line [64];
  int          remote_live_serial [64];   // count of operations the partner has sent
  int          old_live [64];             // serials of entries live at an fclk reset, or -1
  int          remote_serial = 0;
  int          remote_live_count = 0;
  int          remote_next_index = 0;
  logic [1:0]  partner_epoch = 2'd0;
  link_op_t    remote_wanted [$];        // operations the partner will send, tags filled in at sending
  link_rsp_t   remote_rsp_word [$];
  int          remote_rsp_due [$];
  ivh_ref_op   remote_rsp_op [$];        // the operation that each answer completes
  ivh_ref_op   rx_rsp_presented_op;
  ivh_ref_op   remote_received [$];      // this hub's operations that the partner has not answered
  int          remote_delay_min = 8;
  int          remote_delay_max = 40;
  int          remote_retry_permille = 0;
  bit          remote_hold = 1'b0;
  bit          remote_hold_marked = 1'b0; // the partner holds its answers to lines that start with HELD_LINE
  bit          remote_traffic_on = 1'b0;
  int          remote_traffic_depth = 4;
  bit          remote_tag_noise = 1'b0;
  bit          session_pending = 1'b0;   // this hub owes a flush request
  bit          restart_pending = 1'b0;   // and that request starts a session
  bit          hub_up = 1'b0;            // this hub has taken the partner's acknowledge
  int          hub_number = -1;          // session number of this hub's last request
  int          hub_acks_owed [$];        // partner requests that this hub has taken
  int          flush_since = -1;         // fclk cycle from which this hub flushes
  int          flush_from [$];           // earlier flushes of this hub
  int          flush_until [$];
  int          hub_acks_cycle [$];       // fclk cycle at which each was taken at the port
  int          ack_owed_edges = 0;       // lclk edges since then at which lnk_tx_rsp could load a word
  int          purge_request_cycle = -1;
  int          purge_ack_cycle = -1;
  bit          purge_pins_valid = 1'b0;
  logic [63:0] purge_pins_word;
  int          partner_number = 0;       // session number of the partner's last request
  bit          partner_up = 1'b1;        // the partner's last request is acknowledged
  bit          partner_request_due = 1'b0;
  bit          partner_request_restart = 1'b0;
  bit          partner_ack_due = 1'b0;
  int          partner_ack_number = 0;
  int          partner_ack_at = 0;
  bit          ack_hold = 1'b0;
  int          ack_delay = 4;
  bit          remote_flush_wanted = 1'b0;
  int          flush_requests_seen = 0;
  int          acks_seen = 0;
  int          link_completions_seen = 0;
  int          link_ops_seen = 0;
  int          stale_answers_sent = 0;
  ivh_ref_op   stale_ops [$];            // this hub's operations that a flush left unanswered
  ivh_ref_op   first_link_ops [$];       // link operations taken in the first cycle after an lclk reset
  int          first_link_completions = 0;
  bit          remote_first_armed = 1'b0;
  link_op_t    remote_first_word;
  bit          tx_op_held = 1'b0;
  logic [63:0] tx_op_held_data;
  bit          tx_rsp_held = 1'b0;
  logic [63:0] tx_rsp_held_data;
  int          lrst_edges = 0;
  int          lfrst_edges = 0;
  int          lrst_release = -1;        // lclk edge at which lrst_n was seen high again
  int          lfrst_release = -1;       // lclk edge at which frst_n was seen high again

  // REQUEST WORDS
  function automatic request_t make_request(int agent, logic [4:0] command, logic [39:0] address);
    request_t word;
    word.command = command;
    word.tag = agent_tag[agent];
    agent_tag[agent] = agent_tag[agent] + 10'd1;
    word.address = address;
    word.index = 8'(random_word());
    word.write = random_word() & 1;
    word.data = 16'(random_word());
    return word;
  endfunction

  function automatic void send(int agent, logic [4:0] command, logic [39:0] address, int retries = 0);
    agent_words[agent].push_back(make_request(agent, command, address));
    agent_plans[agent].push_back(retries);
  endfunction

  function automatic void config_access(int agent, logic [7:0] index, bit write, logic [15:0] data);
    request_t word;
    word = make_request(agent, CONFIG_COMMAND, random_line());
    word.index = index;
    word.write = write;
    word.data = data;
    agent_words[agent].push_back(word);
    agent_plans[agent].push_back(0);
  endfunction

  function automatic logic [4:0] local_command();
    return 5'(random_below(16));
  endfunction

  function automatic logic [4:0] global_command();
    return 5'h10 + 5'(random_below(15));
  endfunction

  // PARTIAL RESPONSE PLAN
  function automatic void plan_answers(ivh_ref_op op);
    int          index;
    logic [15:0] mask;
    logic [15:0] valid;
    logic [15:0] retry;
    mask = op.mask;
    valid = (mask & ~silent_agents) | extra_agents;
    retry = extra_agents;
    if (op.retries_planned >= op.placements)
      retry[op.source == LINK_SOURCE ? 0 : (op.source + 1) % AGENTS] = 1'b1;
    else if (storm_on && op.address == storm_line)
      retry[0] = 1'b1;
    else if (op.source == LINK_SOURCE)
      retry |= winning_socket_answers(op);
    else if (chance(retry_permille))
      retry[random_below(AGENTS)] = 1'b1;
    index = (cycle + PRESP_WINDOW) % 64;
    plan_cycle[index] = cycle + PRESP_WINDOW;
    plan_op[index] = op;
    plan_valid[index] = valid;
    plan_retry[index] = (retry & valid) | (16'(random_word()) & ~valid);
  endfunction

  // An agent with its own global request pending on the line retries the remote operation
  // when this socket wins the line, and answers done otherwise.
  function automatic logic [15:0] winning_socket_answers(ivh_ref_op op);
    logic [15:0] retry;
    retry = 16'd0;
    if (model.regs.link_ctrl[1] != op.address[2])
      return retry;
    foreach (model.awaiting[key])
      if (model.awaiting[key].address == op.address)
        retry[model.awaiting[key].source] = 1'b1;
    for (int a = 0; a < AGENTS; a++)
      foreach (model.ingress[a][i])
        if (model.ingress[a][i].global_op && model.ingress[a][i].address == op.address)
          retry[a] = 1'b1;
    return retry;
  endfunction

  function automatic void inject_stray(int at_cycle, logic [15:0] valid);
    stray_cycle[at_cycle % 64] = at_cycle;
    stray_valid[at_cycle % 64] = valid;
  endfunction

  // FCLK SIDE: BUS, RESPONSES AND REQUESTS

  always @(posedge fclk) begin
    cycle = cycle + 1;
    model.now = cycle;
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL: watchdog at cycle %0d in test %s", cycle, test_name);
      $finish;
    end
    if (!frst_n) begin
      fclk_reset_edge();
    end else begin
      if (frst_edges != 0) begin
        frst_edges = 0;
        frst_release = cycle;
      end

      // Both resets leave through a synchronizer, so ready stays low for two more edges.
      if (checking && cycle <= frst_release + 1 && req_ready != 16'd0)
        fail($sformatf("reqNN_ready %04h at the edge %0d after frst_n rose", req_ready, cycle - frst_release));
      if (checking) begin
        take_partials();
        check_combined();
        check_bus();
        take_requests();
      end
      drive_partials();
      drive_requests();
    end
  end

  task automatic fclk_reset_edge();
    frst_edges++;
    if (frst_edges >= 2 && !checking)
      checking = 1'b1;
    if (checking && req_ready != 16'd0)
      fail($sformatf("reqNN_ready %04h while frst_n is low", req_ready));
    if (checking && frst_edges >= 2 && (snp_valid != 4'd0 || crsp_valid != 4'd0))
      fail($sformatf("bus valid %h or combined response valid %h in fclk reset", snp_valid, crsp_valid));
    if (frst_edges == 1) begin
      first_access = first_access_wanted;
      first_access_wanted = 16'd0;
      model.reset();
      model.link_status = 3'b100;   // the link is in reset until the lclk side releases
      for (int i = 0; i < 64; i++) begin
        plan_cycle[i] = -1;
        stray_cycle[i] = -1;
        expect_cycle[i] = -1;
        plan_op[i] = null;
        expect_op[i] = null;
      end
      snoops_in_flight = 0;
      last_ingress = -1;
      for (int a = 0; a < AGENTS; a++) begin
        agent_words[a].delete();
        agent_plans[a].delete();
        if (first_access[a])
          send(a, local_command(), random_line());
      end
      fclk_reset_link();
    end
    prsp_valid <= 16'd0;
    prsp_retry <= 16'd0;
    for (int a = 0; a < AGENTS; a++) begin
      req_valid[a] <= first_access[a] && agent_words[a].size() != 0;
      if (agent_words[a].size() != 0)
        req_data[a] <= agent_words[a][0];
    end
  endtask

  // partial responses sampled at this edge
  task automatic take_partials();
    int index;
    index = cycle % 64;
    if (plan_cycle[index] == cycle && plan_op[index] != null) begin
      ivh_ref_op op;
      int expect_index;
      op = plan_op[index];
      expect_index = (cycle + CRSP_DELAY) % 64;
      expect_word[expect_index] = model.combine(op, prsp_valid, prsp_retry);
      expect_cycle[expect_index] = cycle + CRSP_DELAY;
      expect_op[expect_index] = op;
      plan_op[index] = null;
    end else begin
      model.stray(prsp_valid);
    end
  endtask

  task automatic check_combined();
    int index;
    for (int q = 1; q < 4; q++)
      if (crsp_valid[q] != crsp_valid[0] || crsp_data[q] != crsp_data[0])
        fail($sformatf("combined response copy %0d (%b %04h) differs from copy 0 (%b %04h)",
                       q, crsp_valid[q], crsp_data[q], crsp_valid[0], crsp_data[0]));
    index = cycle % 64;
    if (expect_cycle[index] == cycle && expect_op[index] != null) begin
      ivh_ref_op op;
      op = expect_op[index];
      expect_op[index] = null;
      snoops_in_flight--;
      if (trace)
        $display("%0d crsp %04h for %s, partial responses at %0d", cycle, crsp_data[0], op.name(), op.presp);
      if (!crsp_valid[0])
        fail($sformatf("no combined response for %s, expected %04h", op.name(), expect_word[index]));
      else if (crsp_data[0] != expect_word[index])
        fail($sformatf("combined response %04h for %s, expected %04h", crsp_data[0], op.name(), expect_word[index]));
      model.combined(op, expect_word[index].retry);
      if (!expect_word[index].retry)
        done_ops++;
    end else if (crsp_valid[0]) begin
      fail($sformatf("combined response %04h with no snoop slot due", crsp_data[0]));
    end
  endtask

  task automatic check_bus();
    bus_t        word;
    ivh_ref_op   op;
    logic        enable_before;
    for (int q = 1; q < 4; q++)
      if (snp_valid[q] != snp_valid[0] || snp_data[q] != snp_data[0])
        fail($sformatf("bus copy %0d (%b %017h) differs from copy 0 (%b %017h)",
                       q, snp_valid[q], snp_data[q], snp_valid[0], snp_data[0]));
    word = snp_data[0];
    if (window_on)
      window_cycles++;
    if (!snp_valid[0]) begin
      model.check_priority(word, 1'b0, null);
      check_idle_slot();
      return;
    end
    enable_before = model.regs.link_ctrl[0];
    if (trace)
      $display("%0d bus kind %0d source %0d tag %03h address %010h command %02h count %0d", cycle,
               word.kind, word.source, word.tag, word.address, word.command, word.count);
    op = model.place(word);
    model.check_priority(word, 1'b1, op);
    placed_ops++;
    if (window_on)
      window_slots++;
    if (op == null)
      return;
    if (word.kind == KIND_SNOOP) begin
      snoops_in_flight++;
      plan_answers(op);
    end
    if (word.kind == KIND_CONFIG && op.index == REG_LINK_CTRL && op.write)
      link_ctrl_written(enable_before);
    if (word.kind != KIND_COMPLETION && op.placements == 1)
      first_placement(word, op);
    if (word.kind == KIND_SNOOP && op.placements == 1 && op.source == LINK_SOURCE)
      last_link_grant = cycle;
  endtask

  // An idle slot is wrong while an ingress head is due and has its credits. A head is due the
  // idle-hub latency after it was taken, and never before the cycle after its predecessor left.
  task automatic check_idle_slot();
    if (ingress_latency < 0 || cycle < frst_release + 20)
      return;
    for (int a = 0; a < AGENTS; a++) begin
      ivh_ref_op head;
      int        due;
      if (model.ingress[a].size() == 0)
        continue;
      head = model.ingress[a][0];
      due = head.accepted + ingress_latency;
      if (last_first_placed[a] + 1 > due)
        due = last_first_placed[a] + 1;
      if (cycle < due)
        continue;
      if (!head.configuration && model.queue_credits[queue_of(head.address)] <= 2)
        continue;
      if (head.global_op && (model.link_down || model.flush_pending || cycle < model.unsettled_until + 8
                             || model.awaiting.size() >= TABLE_ENTRIES - 8 || lclk_held()))
        continue;
      fail($sformatf("bus idle while %s waits since cycle %0d", head.name(), due));
    end
  endtask

  task automatic first_placement(bus_t word, ivh_ref_op op);
    if ((op.global_op || op.source == LINK_SOURCE) && lclk_reset_cycle >= 0 && cycle > lclk_reset_cycle + 8)
      fail($sformatf("first grant of %s while lclk is stopped after a reset at cycle %0d", op.name(), lclk_reset_cycle));
    if (op.source < AGENTS) begin
      last_first_placed[op.source] = cycle;
      if (ingress_latency < 0 && placed_ops == 1)
        ingress_latency = cycle - op.accepted;
      if (rotation_check && last_ingress >= 0 && op.source != (last_ingress + 1) % AGENTS)
        fail($sformatf("rotation went from agent %0d to agent %0d with every agent waiting", last_ingress, op.source));
      last_ingress = op.source;
    end
    if (op.source == stream_agent) begin
      if (cycle - op.accepted != ingress_latency)
        fail($sformatf("streamed %s placed %0d cycles after it was taken, the idle hub takes %0d",
                       op.name(), cycle - op.accepted, ingress_latency));
      if (stream_last >= 0 && cycle != stream_last + 1)
        fail($sformatf("agent %0d stream left cycles %0d to %0d empty", stream_agent, stream_last + 1, cycle - 1));
      if (stream_first < 0)
        stream_first = cycle;
      stream_last = cycle;
      stream_count++;
    end
  endtask

  // request handshakes at this edge
  task automatic take_requests();
    for (int a = 0; a < AGENTS; a++) begin
      if (model.ingress[a].size() != 0)
        ingress_empty_edges[a] = 0;
      else if (ingress_empty_edges[a] < 100)
        ingress_empty_edges[a]++;
      if (ingress_empty_edges[a] >= 2 && frst_release >= 0 && cycle > frst_release + 8 && !req_ready[a])
        fail($sformatf("req%02d_ready low with nothing of agent %0d in the hub", a, a));
      if (req_valid[a] && req_ready[a]) begin
        ivh_ref_op op;
        op = model.accept_request(a, agent_words[a][0]);
        op.retries_planned = agent_plans[a][0];
        void'(agent_words[a].pop_front());
        void'(agent_plans[a].pop_front());
        last_accepted[a] = op;
        accepted_ops[a * 1024 + int'(op.tag)] = op;
        if (a == stream_agent)
          stream_accepts++;
        if (first_access[a]) begin
          first_access[a] = 1'b0;
          first_access_op[a] = op;
          if (frst_release < 0 || cycle > frst_release + 8)
            fail($sformatf("agent %0d held its word %0d cycles after the fclk reset ended", a, cycle - frst_release));
        end
      end else if (a == stream_agent && stream_accepts > 0 && agent_words[a].size() != 0 && !req_ready[a]) begin
        fail($sformatf("reqNN_ready of streaming agent %0d low", a));
      end
    end
  endtask

  task automatic drive_requests();
    for (int a = 0; a < AGENTS; a++) begin
      bit holding;
      holding = req_valid[a] && !req_ready[a];
      if (agent_words[a].size() != 0 && (holding || !chance(agent_gap[a]))) begin
        req_valid[a] <= 1'b1;
        req_data[a] <= agent_words[a][0];
      end else begin
        req_valid[a] <= 1'b0;
        req_data[a] <= 80'({random_word(), random_word(), random_word()});
      end
    end
  endtask

  task automatic drive_partials();
    int index;
    index = (cycle + 1) % 64;
    if (plan_cycle[index] == cycle + 1 && plan_op[index] != null) begin
      prsp_valid <= plan_valid[index] | (stray_cycle[index] == cycle + 1 ? stray_valid[index] : 16'd0);
      prsp_retry <= plan_retry[index];
    end else begin
      prsp_valid <= stray_cycle[index] == cycle + 1 ? stray_valid[index] : 16'd0;
      prsp_retry <= 16'(random_word());
    end
  endtask

  // LINK STATE SEEN FROM THE CONFIGURATION
  task automatic link_ctrl_written(logic enable_before);
    logic enable_after;
    enable_after = model.regs.link_ctrl[0];
    if (enable_after != enable_before)
      model.enable_changed = cycle;
    if (enable_after && !enable_before) begin
      hub_session_start();
      model.disrupt(16);
    end else if (!enable_after && enable_before) begin
      session_pending = 1'b0;
      hub_up = 1'b0;
      flush_ended();
      model.link_down = 1'b0;
      model.disrupt(16);
      model.link_status = 3'b000;
      model.link_status_care = 3'b111;
    end
  endtask

  // This hub starts a session and owes a flush request.
  function automatic void hub_session_start();
    session_pending = 1'b1;
    restart_pending = 1'b1;
    hub_up = 1'b0;
    if (flush_since < 0)
      flush_since = cycle;
    model.link_down = 1'b1;
    model.epoch = -1;
    model.link_status = 3'b010;
    model.link_status_care = 3'b111;
  endfunction

  function automatic void flush_ended();
    if (flush_since >= 0) begin
      flush_from.push_back(flush_since);
      flush_until.push_back(cycle);
    end
    flush_since = -1;
  endfunction

  // LINK PARTNER (LCLK)
  task automatic fclk_reset_link();
    remote_rsp_word.delete();
    remote_rsp_due.delete();
    remote_rsp_op.delete();
    remote_received.delete();
    session_pending = 1'b0;
    restart_pending = 1'b0;
    hub_up = 1'b0;
    flush_ended();
    hub_acks_owed.delete();
    hub_acks_cycle.delete();
    remote_first_armed = 1'b0;
  endtask

  // The partner gives up every operation it has sent: the session that carried them is over.
  function automatic void remote_abandon();
    for (int i = 0; i < 64; i++)
      remote_live[i] = 1'b0;
    remote_live_count = 0;
  endfunction

  // The partner starts a session of its own, as after a reset of either of its domains. Its
  // table, its queued completions and an acknowledge it owed are lost, and its request goes out
  // with the restart flag.
  function automatic void partner_restart();
    foreach (remote_received[i])
      stale_ops.push_back(remote_received[i]);
    remote_received.delete();
    remote_abandon();
    remote_rsp_word.delete();
    remote_rsp_due.delete();
    remote_rsp_op.delete();
    partner_ack_due = 1'b0;
    partner_epoch = partner_epoch + 2'd1;
    partner_request(1'b1);
    if (trace)
      $display("%0d partner restarts with session %0d, epoch %0d", cycle, partner_number, partner_epoch);
  endfunction

  // A new request replaces one not yet presented and keeps its restart flag.
  function automatic void partner_request(bit restart);
    partner_number = (partner_number + 1) % SESSION_NUMBERS;
    partner_request_restart = restart || (partner_request_due && partner_request_restart);
    partner_request_due = 1'b1;
    partner_up = 1'b0;
  endfunction

  always @(posedge lclk) begin
    lcycle = lcycle + 1;
    if (!lrst_n)
      lrst_edges++;
    if (!frst_n) begin
      lfrst_edges++;
    end else if (lfrst_edges != 0) begin
      lfrst_edges = 0;
      lfrst_release = lcycle;
      if (lrst_n)
        model.link_status[2] = 1'b0;
    end
    if (lrst_n && lrst_edges != 0) begin
      lrst_edges = 0;
      lrst_release = lcycle;
      model.link_reset = 1'b0;
      model.link_status = model.regs.link_ctrl[0] ? 3'b010 : 3'b000;
      model.link_status_care = 3'b101;
      if (model.now + 16 > model.unsettled_until)
        model.unsettled_until = model.now + 16;
    end
    if (checking) begin
      if ((lcycle <= lrst_release + 1 || lcycle <= lfrst_release + 1) && (lnk_rx_op_ready || lnk_rx_rsp_ready))
        fail($sformatf("lnk_rx ready (op %b, response %b) at the lclk edge after a reset rose", lnk_rx_op_ready, lnk_rx_rsp_ready));
      if ((!lrst_n || !frst_n) && (lnk_rx_op_ready || lnk_rx_rsp_ready))
        fail($sformatf("lnk_rx ready (op %b, response %b) while a reset is asserted", lnk_rx_op_ready, lnk_rx_rsp_ready));
      if ((lrst_edges >= 2 || lfrst_edges >= 6) && (lnk_tx_op_valid || lnk_tx_rsp_valid))
        fail($sformatf("lnk_tx valid (op %b, response %b) in reset", lnk_tx_op_valid, lnk_tx_rsp_valid));
    end
    if (!lrst_n || !frst_n) begin
      lclk_reset_edge();
    end else if (checking) begin
      take_link_tx();
      take_link_rx();
      drive_link();
    end
  end

  task automatic lclk_reset_edge();
    if (!lrst_n && lrst_edges == 1)
      lrst_asserted();
    tx_op_held = 1'b0;
    tx_rsp_held = 1'b0;
    lnk_tx_op_ready <= 1'b0;
    lnk_tx_rsp_ready <= 1'b0;
    lnk_rx_rsp_valid <= 1'b0;
    if (remote_first_armed && !lrst_n) begin
      lnk_rx_op_valid <= 1'b1;
      lnk_rx_op_data <= remote_first_word;
    end else begin
      lnk_rx_op_valid <= 1'b0;
    end
  endtask

  // Everything that this hub held in its link FIFOs is gone, a flush acknowledge it owed included.
  task automatic lrst_asserted();
    model.disrupt(40);
    model.link_fifos_emptied();
    model.epoch = -1;
    model.generation = -1;
    model.link_status = 3'b100;
    model.link_status_care = 3'b101;
    if (model.regs.link_ctrl[0]) begin
      hub_session_start();
      model.link_reset = 1'b1;
      model.link_status = 3'b100;
      model.link_status_care = 3'b101;
    end
    hub_acks_owed.delete();
    hub_acks_cycle.delete();
    foreach (remote_received[i])
      stale_ops.push_back(remote_received[i]);
    remote_received.delete();
    remote_rsp_word.delete();
    remote_rsp_due.delete();
    remote_rsp_op.delete();
  endtask

  task automatic take_link_tx();
    link_op_t  op_word;
    link_rsp_t rsp_word;

    // stability of words held by back-pressure
    if (tx_op_held && (!lnk_tx_op_valid || lnk_tx_op_data != tx_op_held_data))
      fail($sformatf("lnk_tx_op word %016h withdrawn or changed to %b %016h before it moved", tx_op_held_data, lnk_tx_op_valid, lnk_tx_op_data));
    if (tx_rsp_held && (!lnk_tx_rsp_valid || lnk_tx_rsp_data != tx_rsp_held_data))
      fail($sformatf("lnk_tx_rsp word %016h withdrawn or changed to %b %016h before it moved", tx_rsp_held_data, lnk_tx_rsp_valid, lnk_tx_rsp_data));
    tx_op_held = lnk_tx_op_valid && !lnk_tx_op_ready;
    tx_op_held_data = lnk_tx_op_data;
    tx_rsp_held = lnk_tx_rsp_valid && !lnk_tx_rsp_ready;
    tx_rsp_held_data = lnk_tx_rsp_data;

    // global operations of this hub
    if (lnk_tx_op_valid && lnk_tx_op_ready) begin
      ivh_ref_op op;
      op_word = lnk_tx_op_data;
      link_ops_seen++;
      if (!model.regs.link_ctrl[0] && model.now >= model.unsettled_until)
        fail($sformatf("lnk_tx_op %016h sent with the link disabled", op_word));
      op = model.link_op_sent(op_word);
      if (op != null) begin
        check_sent_in_session(op, op_word);
        remote_answer_later(op, op_word);
      end
    end

    // completions and control messages of this hub
    if (lnk_tx_rsp_valid && lnk_tx_rsp_ready) begin
      rsp_word = lnk_tx_rsp_data;
      case (rsp_word.message)
        MESSAGE_COMPLETION: take_link_completion(rsp_word);
        MESSAGE_FLUSH:      take_flush_request(rsp_word);
        MESSAGE_ACK:        take_flush_ack(rsp_word);
        default:            fail($sformatf("lnk_tx_rsp word %016h with message 3", rsp_word));
      endcase
    end

    // An acknowledge goes ahead of every completion, so it must leave soon once the port moves.
    if (hub_acks_owed.size() == 0) begin
      ack_owed_edges = 0;
    end else if (!lnk_tx_rsp_valid || lnk_tx_rsp_ready) begin
      ack_owed_edges++;
      if (ack_owed_edges == ACK_OWED_EDGES)
        fail($sformatf("no acknowledge of the partner's flush request %0d after %0d lclk edges with lnk_tx_rsp free",
                       hub_acks_owed[0], ACK_OWED_EDGES));
    end
  endtask

  // A global operation combined done while this hub flushes is answered with retry and never
  // sent, and one still queued when this hub took a flush request is dropped. Only the word
  // already on the pins when the acknowledge left may follow it.
  function automatic void check_sent_in_session(ivh_ref_op op, link_op_t word);
    foreach (flush_from[i])
      if (op.done > flush_from[i] + 12 && op.done < flush_until[i])
        fail($sformatf("%s combined done at cycle %0d, while this hub flushed from %0d to %0d, sent on the link",
                       op.name(), op.done, flush_from[i], flush_until[i]));
    if (flush_since >= 0 && op.done > flush_since + 12)
      fail($sformatf("%s combined done at cycle %0d, while this hub flushes since %0d, sent on the link",
                     op.name(), op.done, flush_since));
    if (purge_ack_cycle >= 0 && op.done >= 0 && op.done < purge_request_cycle
        && !(purge_pins_valid && purge_pins_word == word))
      fail($sformatf("%s, queued before the flush request taken at cycle %0d, sent after its acknowledge",
                     op.name(), purge_request_cycle));
  endfunction

  function automatic void remote_answer_later(ivh_ref_op op, link_op_t word);
    link_rsp_t answer;
    bit        retry;
    retry = chance(remote_retry_permille);

    // partner retries when it wins the line and waits on it
    if (model.regs.link_ctrl[1] != word.address[2])
      for (int i = 0; i < 64; i++)
        if (remote_live[i] && remote_live_line[i] == word.address)
          retry = 1'b1;
    answer = '0;
    answer.tag = {2'b00, word.tag[7:0]};
    answer.retry = retry;
    answer.message = MESSAGE_COMPLETION;
    remote_received.push_back(op);
    remote_rsp_word.push_back(answer);
    remote_rsp_due.push_back(lcycle + remote_delay_min + random_below(remote_delay_max - remote_delay_min + 1));
    remote_rsp_op.push_back(op);
  endfunction

  // The partner accepts a completion only for a live entry of its own with the same epoch, and
  // that entry must hold the very operation that the completion answers.
  function automatic void take_link_completion(link_rsp_t word);
    ivh_ref_op op;
    int        index;
    link_completions_seen++;
    if (trace)
      $display("%0d link completion %016h", cycle, word);
    if (word.zero != 51'd0)
      fail($sformatf("lnk_tx_rsp completion %016h carries stray bits", word));
    op = model.link_completion_sent(word);
    foreach (first_link_ops[i])
      if (op != null && op == first_link_ops[i])
        first_link_completions++;
    index = int'(word.tag[5:0]);
    if (partner_up && remote_live[index] && remote_live_epoch[index] == word.tag[7:6]) begin
      if (op != null && (op.address != remote_live_line[index] || op.link_tag[7:0] != word.tag[7:0]))
        fail($sformatf("completion %016h of %s accepted by the partner for its entry %0d, which holds line %010h",
                       word, op.name(), index, remote_live_line[index]));
      if (old_live[index] == remote_live_serial[index])
        fail($sformatf("completion %016h of a partner operation sent before the fclk reset accepted after it", word));
      remote_live[index] = 1'b0;
      remote_live_count--;
    end
  endfunction

  // A flush request of this hub, taken by the partner.
  function automatic void take_flush_request(link_rsp_t word);
    int number;
    flush_requests_seen++;
    number = flush_number(word);
    if (trace)
      $display("%0d flush request %0d (restart %0d) of this hub taken", cycle, number, flush_restart(word));
    if (word.retry || word.zero != 51'd0 || word.tag[9:FLUSH_TAG_BITS] != '0)
      fail($sformatf("flush request %016h carries stray bits", word));
    if (!session_pending)
      fail($sformatf("flush request %016h with no session start or repeat due", word));
    if (number == hub_number)
      fail($sformatf("flush request %016h repeats the session number of the one before", word));
    if (session_pending && flush_restart(word) != restart_pending)
      fail($sformatf("flush request %016h has restart %0d, expected %0d", word, flush_restart(word), restart_pending));
    session_pending = 1'b0;
    restart_pending = 1'b0;
    hub_number = number;
    hub_up = 1'b0;

    // The partner drops its queued completions and answers its own table.
    foreach (remote_received[i])
      stale_ops.push_back(remote_received[i]);
    remote_received.delete();
    remote_abandon();
    remote_rsp_word.delete();
    remote_rsp_due.delete();
    remote_rsp_op.delete();
    partner_epoch = partner_epoch + 2'd1;
    partner_ack_due = 1'b1;
    partner_ack_number = number;
    partner_ack_at = lcycle + ack_delay;
    if (!partner_up && flush_restart(word))
      partner_request(1'b0);
  endfunction

  // An acknowledge of this hub, for a request of the partner.
  function automatic void take_flush_ack(link_rsp_t word);
    int number;
    int found;
    acks_seen++;
    number = flush_number(word);
    if (trace)
      $display("%0d acknowledge %0d of the partner's request sent", cycle, number);
    if (word.retry || word.zero != 51'd0 || word.tag[9:FLUSH_TAG_BITS] != '0 || flush_restart(word))
      fail($sformatf("flush acknowledge %016h carries stray bits", word));
    found = -1;
    foreach (hub_acks_owed[i])
      if (hub_acks_owed[i] == number)
        found = i;
    if (found < 0) begin
      fail($sformatf("flush acknowledge %016h names no request that this hub has taken and not acknowledged", word));
      return;
    end

    ack_owed_edges = 0;

    // Requests before the named one were taken as well, and their acknowledges replaced.
    for (int i = 0; i <= found; i++) begin
      model.partner_flush_acknowledged();
      void'(hub_acks_owed.pop_front());
      purge_request_cycle = hub_acks_cycle.pop_front();
    end
    if (number == partner_number && !partner_up && !partner_request_due) begin
      partner_up = 1'b1;
      if (trace)
        $display("%0d partner session %0d up", cycle, partner_number);
    end
    purge_ack_cycle = cycle;
    purge_pins_valid = lnk_tx_op_valid;
    purge_pins_word = lnk_tx_op_data;
  endfunction

  task automatic take_link_rx();
    // operations of the partner
    if (lnk_rx_op_valid && lnk_rx_op_ready) begin
      ivh_ref_op op;
      link_op_t  word;
      word = lnk_rx_op_data;
      op = model.accept_link_op(word);
      if (trace)
        $display("%0d link operation in %016h", cycle, word);
      if (remote_first_armed && word == remote_first_word) begin
        first_link_ops.push_back(op);
        remote_first_armed = 1'b0;
        if (lcycle > lrst_release + 40)
          fail($sformatf("link operation held %0d lclk cycles after the lclk reset ended", lcycle - lrst_release));
      end
    end

    // answers and control messages of the partner, which this hub reads in port order
    if (lnk_rx_rsp_valid && lnk_rx_rsp_ready) begin
      link_rsp_t word;
      word = lnk_rx_rsp_data;
      case (word.message)
        MESSAGE_COMPLETION: begin
          if (hub_up)
            take_partner_answer(word, rx_rsp_presented_op);
        end
        MESSAGE_ACK: begin
          if (flush_number(word) == partner_ack_number)
            partner_ack_due = 1'b0;
          if (regs_enabled() && !session_pending && flush_number(word) == hub_number && !hub_up) begin
            hub_up = 1'b1;
            flush_ended();
            model.link_down = 1'b0;
            model.unsettled_until = model.now + 16;
            model.link_status = 3'b001;
            model.link_status_care = 3'b111;
            if (trace)
              $display("%0d acknowledge %0d ends this hub's flush", cycle, flush_number(word));
          end
        end
        MESSAGE_FLUSH: begin
          if (flush_number(word) == partner_number)
            partner_request_due = 1'b0;
          if (trace)
            $display("%0d partner flush request %0d (restart %0d) taken", cycle, flush_number(word), flush_restart(word));
          hub_acks_owed.push_back(flush_number(word));
          hub_acks_cycle.push_back(cycle);
          model.partner_flush_taken();
          if (flush_restart(word) && regs_enabled() && !hub_up)
            session_pending = 1'b1;
        end
        default: ;
      endcase
    end
  endtask

  function automatic bit regs_enabled();
    return model.regs.link_ctrl[0];
  endfunction

  // A completion that this hub takes while up. One that answers an operation of an earlier
  // session must not match a live entry, which the epoch keeps apart from reused indices.
  function automatic void take_partner_answer(link_rsp_t word, ivh_ref_op answered);
    ivh_ref_op holder;
    int        index;
    index = int'(word.tag[5:0]);
    if (answered != null && model.sent_ops.exists(index)) begin
      holder = model.sent_ops[index];
      if (holder != answered && !holder.completed && holder.answer < 0 && holder.epoch == int'(word.tag[7:6])) begin
        fail($sformatf("completion %016h of %s, sent before a flush, matches the index and epoch of %s",
                       word, answered.name(), holder.name()));
        return;
      end
    end
    void'(model.link_answer(word.tag, word.retry));
  endfunction

  task automatic drive_link();
    // back-pressure on the hub's outgoing channels
    lnk_tx_op_ready <= !tx_op_stall && chance(tx_op_ready_permille);
    lnk_tx_rsp_ready <= !tx_rsp_stall && chance(tx_rsp_ready_permille);

    // a session that the partner starts
    if (remote_flush_wanted) begin
      remote_flush_wanted = 1'b0;
      partner_restart();
    end

    // the acknowledge first, then a request, then answers
    if (!(lnk_rx_rsp_valid && !lnk_rx_rsp_ready)) begin
      int pick;
      pick = -1;
      rx_rsp_presented_op = null;
      if (partner_ack_due && !ack_hold && lcycle >= partner_ack_at) begin
        lnk_rx_rsp_valid <= 1'b1;
        lnk_rx_rsp_data <= flush_word(MESSAGE_ACK, partner_ack_number, 1'b0);
      end else if (partner_request_due) begin
        lnk_rx_rsp_valid <= 1'b1;
        lnk_rx_rsp_data <= flush_word(MESSAGE_FLUSH, partner_number, partner_request_restart);
      end else begin
        foreach (remote_rsp_word[i]) begin
          if (remote_rsp_due[i] > lcycle || remote_hold
              || (remote_hold_marked && remote_rsp_op[i] != null && remote_rsp_op[i].address[39:32] == HELD_LINE))
            continue;
          pick = i;
          break;
        end
        if (pick >= 0) begin
          lnk_rx_rsp_valid <= 1'b1;
          lnk_rx_rsp_data <= remote_rsp_word[pick];
          rx_rsp_presented_op = remote_rsp_op[pick];
          if (remote_rsp_op[pick] != null)
            remove_received(remote_rsp_op[pick]);
          remote_rsp_word.delete(pick);
          remote_rsp_due.delete(pick);
          remote_rsp_op.delete(pick);
        end else begin
          lnk_rx_rsp_valid <= 1'b0;
          lnk_rx_rsp_data <= {random_word(), random_word()};
        end
      end
    end

    // operations of the partner, sent only while its own session is up
    if (!(lnk_rx_op_valid && !lnk_rx_op_ready)) begin
      if (remote_first_armed) begin
        lnk_rx_op_valid <= 1'b1;
        lnk_rx_op_data <= remote_first_word;
      end else if (remote_wanted.size() != 0 && partner_up && !partner_ack_due && model.regs.link_ctrl[0]
                   && remote_live_count < 64) begin
        link_op_t word;
        int       index;
        // entries are handed out in rotation, so a late completion rarely meets a reused tag
        index = remote_next_index;
        while (remote_live[index])
          index = (index + 1) % 64;
        remote_next_index = (index + 1) % 64;
        word = remote_wanted.pop_front();
        word.tag = {remote_tag_noise ? 2'(random_word()) : 2'd0, partner_epoch, 6'(index)};
        remote_live[index] = 1'b1;
        remote_live_epoch[index] = partner_epoch;
        remote_live_line[index] = word.address;
        remote_live_serial[index] = remote_serial++;
        remote_live_count++;
        if (trace)
          $display("%0d partner sends %016h with epoch %0d index %0d, %0d more wanted", cycle, word, partner_epoch, index, remote_wanted.size());
        lnk_rx_op_valid <= 1'b1;
        lnk_rx_op_data <= word;
      end else begin
        lnk_rx_op_valid <= 1'b0;
        lnk_rx_op_data <= {random_word(), random_word()};
      end
    end
  endtask

  function automatic void remove_received(ivh_ref_op op);
    foreach (remote_received[i])
      if (remote_received[i] == op) begin
        remote_received.delete(i);
        return;
      end
  endfunction

  // TEST HELPERS
  // Waits until the partner's session is up, and with both set this hub's as well.
  task automatic wait_for(string what, int limit, bit both);
    int start_cycle;
    start_cycle = cycle;
    while (!partner_up || partner_request_due || (both && (!hub_up || session_pending))) begin
      if (cycle - start_cycle > limit) begin
        fail($sformatf("%s not up after %0d cycles (partner %0d, this hub %0d)", what, limit, partner_up, hub_up));
        return;
      end
      wait_cycles(1);
    end
    wait_cycles(30);
  endtask

  // The first global operation after a flush gets the partner's own answer.
  task automatic global_after_flush(int agent);
    ivh_ref_op op;
    int        start_cycle;
    send(agent, global_command(), random_line());
    start_cycle = cycle;
    while (agent_words[agent].size() != 0 || req_valid[agent])
      wait_cycles(1);
    op = last_accepted[agent];
    while (!op.completed && cycle - start_cycle < 2000)
      wait_cycles(1);
    if (!op.completed)
      fail($sformatf("first global operation after the flush, %s, never completed", op.name()));
    else if (op.answer < 0)
      fail($sformatf("first global operation after the flush, %s, completed without the partner's answer", op.name()));
    drain();
  endtask

  task automatic pulse_frst(int held);
    #(fclk_period * 0.37);
    frst_n = 1'b0;
    wait_cycles(held);
    #(0.29);
    frst_n = 1'b1;
    wait_cycles(12);
  endtask

  // The partner answers operations of an earlier session, as a remote hub may after a reset,
  // ahead of the answers it owes now.
  function automatic void send_stale_answers();
    foreach (stale_ops[i]) begin
      if (stale_ops[i].table_index < 0)
        continue;
      remote_rsp_word.push_front('{zero: '0, message: MESSAGE_COMPLETION, retry: 1'b0,
                                   tag: {2'd0, 2'(stale_ops[i].epoch), 6'(stale_ops[i].table_index)}});
      remote_rsp_due.push_front(lcycle);
      remote_rsp_op.push_front(stale_ops[i]);
      stale_answers_sent++;
    end
    stale_ops.delete();
  endfunction

  // Link operations from first grant until their completion has left hold a response slot.
  function automatic int response_holders();
    int n;
    n = model.tx_completions.size();
    foreach (model.link_live[id])
      if (model.link_live[id].placements != 0)
        n++;
    return n;
  endfunction

  task automatic wait_cycles(int n);
    repeat (n) @(negedge fclk);
  endtask

  // The clock stops after a falling edge, so it never leaves a short high phase.
  task automatic stop_lclk();
    @(negedge lclk);
    lclk_running = 1'b0;
  endtask

  task automatic start_lclk();
    lclk_running = 1'b1;
    lclk_start_cycle = cycle;
    lclk_reset_cycle = -1;
  endtask

  // Global operations wait while the lclk side is stopped, and until two of its edges after
  // it starts have released the link.
  function automatic bit lclk_held();
    return !lclk_running || cycle < lclk_start_cycle + 8;
  endfunction

  // A reset that falls while lclk is stopped meets no lclk edge, so the partner's side of the
  // bench takes it here.
  task automatic lclk_stopped_reset();
    lclk_reset_cycle = cycle;
    if (!lrst_n)
      lrst_edges = 1;
    if (!frst_n)
      lfrst_edges = 1;
    lclk_reset_edge();
  endtask

  // Placements of the operation taken with this key, or -1 before the hub has taken it.
  function automatic int placements_of(int key);
    if (!accepted_ops.exists(key))
      return -1;
    return accepted_ops[key].placements;
  endfunction

  function automatic bit agents_empty();
    for (int a = 0; a < AGENTS; a++)
      if (agent_words[a].size() != 0 || req_valid[a])
        return 0;
    return 1;
  endfunction

  function automatic bit hub_ingress_empty();
    for (int a = 0; a < AGENTS; a++)
      if (model.ingress[a].size() != 0)
        return 0;
    return 1;
  endfunction

  function automatic bit all_quiet();
    return agents_empty() && model.idle() && snoops_in_flight == 0 && remote_wanted.size() == 0
           && !lnk_rx_op_valid && model.pending_link_words() == 0;
  endfunction

  task automatic drain(int limit = 20000);
    int start;
    start = cycle;
    while (!all_quiet()) begin
      if (cycle - start > limit) begin
        fail($sformatf("not drained after %0d cycles", limit));
        return;
      end
      @(negedge fclk);
    end
    wait_cycles(20);
  endtask

  // Config packets travel like operations, so wait for the return before the next step.
  task automatic configure(int agent, logic [7:0] index, logic [15:0] data);
    logic [9:0] tag;
    int         start_cycle;
    tag = agent_tag[agent];
    accepted_ops.delete(agent * 1024 + int'(tag));
    config_access(agent, index, 1'b1, data);
    start_cycle = cycle;
    while (!accepted_ops.exists(agent * 1024 + int'(tag)) || accepted_ops[agent * 1024 + int'(tag)].placements == 0) begin
      if (cycle - start_cycle > 3000) begin
        fail($sformatf("configuration write of register %02h by agent %0d not placed", index, agent));
        return;
      end
      wait_cycles(1);
    end
  endtask

  task automatic read_register(int agent, logic [7:0] index);
    config_access(agent, index, 1'b0, 16'd0);
  endtask

  task automatic enable_link(bit identity);
    int start;
    configure(0, REG_LINK_CTRL, {14'd0, identity, 1'b1});
    start = cycle;
    while (!hub_up || model.now < model.unsettled_until) begin
      if (cycle - start > 3000) begin
        fail("link did not come up after LINK_CTRL.enable was set");
        return;
      end
      @(negedge fclk);
    end
  endtask

  task automatic reset_both();
    #(fclk_period * 0.3);
    frst_n = 1'b0;
    lrst_n = 1'b0;
    wait_cycles(10);
    #(0.37);
    lrst_n = 1'b1;
    wait_cycles(3);
    #(0.21);
    frst_n = 1'b1;
    wait_cycles(12);
  endtask

  task automatic start(bit link, bit identity = 1'b0);
    reset_both();
    if (link)
      enable_link(identity);
  endtask

  // background traffic of every agent in the mask
  bit          traffic_on = 1'b0;
  logic [15:0] traffic_agents = 16'd0;
  int          traffic_depth = 4;
  int          global_permille = 0;
  int          config_permille = 0;

  always @(negedge fclk) begin
    if (traffic_on)
      for (int a = 0; a < AGENTS; a++)
        if (traffic_agents[a] && frst_n)
          while (agent_words[a].size() < traffic_depth) begin
            if (chance(config_permille))
              config_access(a, 8'(random_below(5)), 1'b0, 16'd0);
            else if (chance(global_permille))
              send(a, global_command(), random_line());
            else
              send(a, local_command(), random_line());
          end
    if (remote_traffic_on && frst_n)
      while (remote_wanted.size() < remote_traffic_depth)
        remote_wanted.push_back('{zero: '0, tag: '0, command: 5'(random_word()), address: random_line()});
  end

  // TEST MODE
  task automatic scan_edges(int n);
    repeat (n) begin
      #(5.0);
      scan_clk = 1'b1;
      #(5.0);
      scan_clk = 1'b0;
    end
  endtask

  // In test mode frst_n gates every port release directly, so a pulse between two scan_clk
  // edges must drop the outputs and give back exactly what their registers hold.
  task automatic pulse_frst_test_mode(string what);
    logic [15:0] ready_before;
    logic [3:0]  snp_before;
    logic [3:0]  crsp_before;
    ready_before = req_ready;
    snp_before = snp_valid;
    crsp_before = crsp_valid;
    frst_n = 1'b0;
    #(1.0);
    if (req_ready != 16'd0 || snp_valid != 4'd0 || crsp_valid != 4'd0)
      fail($sformatf("test mode, %s: reqNN_ready %04h, bus valid %h, combined response valid %h with frst_n low",
                     what, req_ready, snp_valid, crsp_valid));
    frst_n = 1'b1;
    #(1.0);
    if (req_ready != ready_before || snp_valid != snp_before || crsp_valid != crsp_before)
      fail($sformatf("test mode, %s: reqNN_ready %04h, bus valid %h, combined response valid %h after an frst_n pulse, %04h, %h and %h before",
                     what, req_ready, snp_valid, crsp_valid, ready_before, snp_before, crsp_before));
  endtask

  // One local operation through the hub on scan_clk with the functional clocks stopped, then
  // back to func through a reset of both domains.
  task automatic test_mode_pins();
    request_t word;
    bus_t     bus_word;
    crsp_t    crsp_word;
    int       placed;
    int       combined;

    // functional clocks stopped
    @(negedge fclk);
    fclk_running = 1'b0;
    stop_lclk();
    test_mode = 1'b1;
    #(5.0);

    // reset on scan_clk
    lrst_n = 1'b0;
    frst_n = 1'b0;
    scan_edges(3);
    #(1.0);
    if (req_ready != 16'd0 || snp_valid != 4'd0 || crsp_valid != 4'd0)
      fail($sformatf("test mode: reqNN_ready %04h, bus valid %h, combined response valid %h with frst_n low",
                     req_ready, snp_valid, crsp_valid));
    frst_n = 1'b1;
    #(1.0);
    if (req_ready != 16'hFFFF)
      fail($sformatf("test mode: reqNN_ready %04h as frst_n rose, every port must be ready", req_ready));

    // request taken at the first edge after the release
    word = make_request(3, local_command(), random_line());
    req_data[3] = word;
    req_valid[3] = 1'b1;
    scan_edges(1);
    req_valid[3] = 1'b0;

    // snoop
    placed = -1;
    for (int e = 1; e <= 20 && placed < 0; e++) begin
      scan_edges(1);
      if (snp_valid != 4'd0)
        placed = e;
    end
    if (placed < 0) begin
      fail("test mode: the request of agent 3 never reached the bus");
    end else begin
      bus_word = snp_data[0];
      for (int q = 1; q < 4; q++)
        if (snp_data[q] != snp_data[0])
          fail($sformatf("test mode: bus copy %0d %017h differs from copy 0 %017h", q, snp_data[q], snp_data[0]));
      if (snp_valid != 4'hF || bus_word.kind != KIND_SNOOP || bus_word.source != 5'd3 || bus_word.tag != word.tag
          || bus_word.address != word.address || bus_word.command != word.command || bus_word.count != 4'd0)
        fail($sformatf("test mode: bus valid %h word %017h for the request %020h of agent 3", snp_valid, snp_data[0], word));
      pulse_frst_test_mode("bus valid");

      // partial responses at the end of the window, all done
      scan_edges(PRESP_WINDOW);
      prsp_valid = 16'hFFFF;
      prsp_retry = 16'd0;
      scan_edges(1);
      prsp_valid = 16'd0;
      combined = -1;
      for (int e = 1; e <= 10 && combined < 0; e++) begin
        scan_edges(1);
        if (crsp_valid != 4'd0)
          combined = e;
      end
      if (combined < 0) begin
        fail("test mode: no combined response for the snoop of agent 3");
      end else begin
        crsp_word = crsp_data[0];
        for (int q = 1; q < 4; q++)
          if (crsp_data[q] != crsp_data[0])
            fail($sformatf("test mode: combined response copy %0d %04h differs from copy 0 %04h", q, crsp_data[q], crsp_data[0]));
        if (crsp_valid != 4'hF || crsp_word.retry || crsp_word.source != 5'd3 || crsp_word.tag != word.tag)
          fail($sformatf("test mode: combined response valid %h word %04h for the snoop of agent 3", crsp_valid, crsp_data[0]));
        pulse_frst_test_mode("combined response valid");
      end
    end
    scan_edges(4);

    // back to func
    frst_n = 1'b0;
    scan_edges(2);
    test_mode = 1'b0;
    #(5.0);
    fclk_running = 1'b1;
    start_lclk();
    reset_both();
  endtask

  // TESTS
  task automatic run_test();
    case (test_name)
      "workload":     test_workload();
      "stream":       test_stream();
      "escalation":   test_escalation();
      "config":       test_config();
      "link":         test_link();
      "link_stall":   test_link_stall();
      "reset_fclk":   test_reset_fclk();
      "reset_lclk":   test_reset_lclk();
      "presp_errors": test_presp_errors();
      "replay_order": test_replay_order();
      "livelock":     test_livelock();
      "global_table": test_global_table();
      default:        fail($sformatf("no test named %s", test_name));
    endcase
  endtask

  function automatic logic [39:0] line_in_queue(int q);
    return {random_line()} & ~40'd3 | 40'(q);
  endfunction

  // Every agent and the link are kept busy. The first window carries local operations only, so
  // every slot is used and ingress grants rotate strictly. Mixed traffic follows.
  task automatic test_workload();
    watchdog_cycles = 24000;
    start(1);
    traffic_agents = 16'hFFFF;
    traffic_depth = 6;
    traffic_on = 1'b1;
    remote_traffic_on = 1'b1;
    wait_cycles(200);
    window_on = 1'b1;
    rotation_check = 1'b1;
    wait_cycles(2000);
    window_on = 1'b0;
    rotation_check = 1'b0;

    global_permille = 100;
    config_permille = 30;
    retry_permille = 60;
    remote_retry_permille = 100;
    tx_op_ready_permille = 850;
    tx_rsp_ready_permille = 850;
    wait_cycles(7000);
    traffic_on = 1'b0;
    remote_traffic_on = 1'b0;
    drain();

    $display("FIGURE snoop_ops_per_cycle %.3f", window_cycles == 0 ? 0.0 : real'(window_slots) / real'(window_cycles));
    $display("FIGURE crsp_latency_cycles %0d", model.worst_crsp);
    $display("FIGURE replay_latency_cycles %0d", model.worst_replay);
    $display("replays measured %0d, %0d over %0d cycles, configuration values not checked %0d",
             model.replays_measured, model.replays_over_bound, REPLAY_BOUND, model.counter_reads_skipped);
    if (window_slots != window_cycles)
      fail($sformatf("%0d of %0d slots used with requests always pending", window_slots, window_cycles));
  endtask

  // single agent streaming
  task automatic test_stream();
    watchdog_cycles = 6000;
    start(0);
    stream_agent = 5;
    for (int i = 0; i < 400; i++)
      send(5, local_command(), random_line());
    drain();
    $display("FIGURE stream_ops_per_cycle %.3f", stream_last < stream_first ? 0.0 : real'(stream_count) / real'(stream_last - stream_first + 1));
    $display("FIGURE ingress_latency_cycles %0d", ingress_latency);
    if (stream_count != 400)
      fail($sformatf("%0d of 400 streamed operations placed", stream_count));

    // two agents share the bus, and one of them has retried operations
    stream_agent = -1;
    window_on = 1'b1;
    for (int i = 0; i < 150; i++) begin
      send(2, local_command(), random_line(), i % 7 == 3 ? 1 : 0);
      send(9, global_command(), random_line());
    end
    while (!agents_empty())
      wait_cycles(1);
    window_on = 1'b0;
    drain();
    if (window_slots < window_cycles - 40)
      fail($sformatf("two streaming agents used %0d of %0d slots", window_slots, window_cycles));

    // Every agent streams against one other, so that its head waits a cycle and a new word
    // arrives as it is granted. Gaps let the queue run empty in between.
    for (int a = 0; a < AGENTS; a++) begin
      agent_gap[a] = 150;
      agent_gap[(a + 5) % AGENTS] = 150;
      for (int i = 0; i < 24; i++) begin
        send(a, local_command(), random_line());
        send((a + 5) % AGENTS, local_command(), random_line());
      end
      drain();
      agent_gap[a] = 0;
      agent_gap[(a + 5) % AGENTS] = 0;
    end
  endtask

  // An operation retried 20 times climbs the levels, with level-0 traffic and bursts of
  // remote completions (link disabled) competing for the slots.
  task automatic escalate(int agent, int retries);
    send(agent, local_command(), line_in_queue(0), retries);
    wait_cycles(5);
    send(agent + 1, local_command(), line_in_queue(1), retries / 2);
    send(agent + 2, local_command(), line_in_queue(2), retries / 4);

    // entries of different levels stacked in one queue
    send(agent + 3, local_command(), line_in_queue(2), retries - 2);
    send(agent + 4, local_command(), line_in_queue(2), 2);
    send(agent + 5, local_command(), line_in_queue(3), retries / 2 + 1);
    send(agent + 6, local_command(), line_in_queue(3), 1);
    traffic_agents = 16'h0F00;
    traffic_depth = 1;
    for (int a = 8; a < 12; a++)
      agent_gap[a] = 700;
    traffic_on = 1'b1;
    for (int burst = 0; burst < 8; burst++) begin
      wait_cycles(23 + random_below(20));
      for (int a = 12; a < 16; a++)
        for (int k = 0; k < 3; k++)
          send(a, global_command(), random_line());
    end
    traffic_on = 1'b0;
    for (int a = 8; a < 12; a++)
      agent_gap[a] = 0;
    drain();
  endtask

  task automatic test_escalation();
    watchdog_cycles = 12000;
    start(0);
    configure(0, REG_RETRY_STEP, 16'd7);
    escalate(1, 20);
    configure(0, REG_RETRY_STEP, 16'd1);
    escalate(4, 20);
    configure(0, REG_RETRY_STEP, 16'hFFF8);
    escalate(1, 6);
    configure(0, REG_RETRY_STEP, 16'd3);
    escalate(4, 12);

    // even steps, where count / step and count / (2 x step) part at other counts
    configure(0, REG_RETRY_STEP, 16'd2);
    escalate(1, 9);
    configure(0, REG_RETRY_STEP, 16'd6);
    escalate(4, 14);
    configure(0, REG_RETRY_STEP, 16'd4);
    escalate(1, 11);
  endtask

  // configuration registers
  task automatic test_config();
    logic [15:0] data [256];
    watchdog_cycles = 14000;
    start(0);
    for (int i = 0; i < 10; i++)
      read_register(i % 3, 8'(i));
    drain();

    // write then read by one agent
    for (int v = 0; v < 4; v++) begin
      logic [15:0] value;
      value = v == 0 ? 16'd5 : v == 1 ? 16'd0 : v == 2 ? 16'hFFFF : 16'h1236;
      for (int r = 0; r <= 9; r++) begin
        if (r == REG_AGENT_MASK && v == 1)
          continue;
        if (r == REG_LINK_CTRL)
          value[0] = 1'b0;
        config_access(3, 8'(r), 1'b1, value);
        read_register(3, 8'(r));
      end
    end
    drain();
    for (int a = 0; a < AGENTS; a++) begin
      config_access(a, REG_AGENT_MASK, 1'b1, 16'(random_word()));
      read_register(a, REG_AGENT_MASK);
      drain();
    end
    configure(3, REG_AGENT_MASK, 16'hFFFF);

    // two agents in the same cycles: the bus order decides
    for (int k = 0; k < 12; k++) begin
      config_access(7, REG_AGE_STEP, 1'b1, 16'(random_word()));
      read_register(9, REG_AGE_STEP);
      config_access(11, REG_RETRY_STEP, 1'b1, 16'(random_word()));
      read_register(6, REG_RETRY_STEP);
      read_register(7, REG_AGE_STEP);
    end
    drain();
    configure(0, REG_RETRY_STEP, 16'd1);
    configure(0, REG_AGE_STEP, 16'd64);

    // unmapped indices read 0 and keep nothing
    for (int i = 0; i < 256; i++)
      data[i] = 16'(random_word());
    for (int i = 10; i < 256; i++)
      config_access(i % 16, 8'(i), 1'b1, data[i]);
    drain();
    for (int i = 0; i < 256; i++)
      read_register((i * 5) % 16, 8'(i));
    drain();

    // counters
    silent_agents = 16'h0024;
    for (int i = 0; i < 6; i++)
      send(i, local_command(), random_line());
    wait_cycles(12);
    silent_agents = 16'd0;
    inject_stray(cycle + 40, 16'h0180);
    inject_stray(cycle + 41, 16'h0001);
    retry_permille = 500;
    for (int i = 0; i < 10; i++)
      send(i + 4, local_command(), random_line());
    wait_cycles(30);
    retry_permille = 0;
    drain();
    for (int r = REG_MISSING; r <= REG_SNOOPS; r++)
      read_register(2, 8'(r));
    drain();
    for (int r = REG_MISSING; r <= REG_SNOOPS; r++) begin
      configure(4, 8'(r), 16'h7777);
      read_register(5, 8'(r));
    end
    drain();

    // link status through a session start, with the acknowledge held back
    ack_hold = 1'b1;
    configure(0, REG_LINK_CTRL, 16'd3);
    wait_cycles(60);
    read_register(1, REG_LINK_STATUS);
    drain();
    ack_hold = 1'b0;
    while (!hub_up)
      wait_cycles(1);
    wait_cycles(30);
    read_register(1, REG_LINK_STATUS);
    read_register(2, REG_LINK_CTRL);
    drain();
    configure(0, REG_LINK_CTRL, 16'd0);
    wait_cycles(30);
    read_register(1, REG_LINK_STATUS);
    drain();
  endtask

  // link traffic both ways
  task automatic test_link();
    logic [39:0] line;
    int          seen;
    watchdog_cycles = 20000;
    start(1, 1'b0);

    // operations of the partner, snooped as source 16
    remote_tag_noise = 1'b1;
    retry_permille = 150;
    for (int i = 0; i < 60; i++)
      remote_wanted.push_back('{zero: '0, tag: '0, command: 5'(random_word()), address: random_line()});
    drain();

    // global operations of several agents with equal tags
    for (int a = 0; a < 6; a++)
      agent_tag[a] = 10'h155;
    remote_retry_permille = 300;
    for (int k = 0; k < 4; k++)
      for (int a = 0; a < 6; a++)
        send(a, global_command(), random_line());
    drain();
    remote_retry_permille = 0;

    // one line wanted by both sockets, for either winner
    for (int w = 0; w < 2; w++) begin
      line = random_line();
      line[2] = w[0];
      remote_hold = 1'b1;
      send(2, global_command(), line);
      seen = link_ops_seen;
      while (link_ops_seen == seen)
        wait_cycles(1);
      remote_wanted.push_back('{zero: '0, tag: '0, command: 5'h12, address: line});
      wait_cycles(80);
      remote_hold = 1'b0;
      drain();
    end

    // back-pressure on both outgoing channels, then a long stop of the response channel
    tx_op_ready_permille = 300;
    tx_rsp_ready_permille = 300;
    traffic_agents = 16'h00FF;
    traffic_depth = 2;
    global_permille = 400;
    traffic_on = 1'b1;
    remote_traffic_on = 1'b1;
    wait_cycles(1500);
    tx_rsp_stall = 1'b1;
    seen = 0;
    for (int i = 0; i < 1500 && seen < 100; i++) begin
      seen = cycle - last_link_grant;
      wait_cycles(1);
    end
    if (response_holders() != RESPONSE_SLOTS || model.link_ops.size() == 0)
      fail($sformatf("%0d link operations hold outbound response slots and %0d wait with the response channel stopped, expected %0d holding",
                     response_holders(), model.link_ops.size(), RESPONSE_SLOTS));
    remote_flush_wanted = 1'b1;
    wait_cycles(400);
    tx_rsp_stall = 1'b0;

    // a partner flush while link operations stream through the inbound FIFO
    wait_cycles(300);
    remote_flush_wanted = 1'b1;
    wait_cycles(300);
    traffic_on = 1'b0;
    remote_traffic_on = 1'b0;
    tx_op_ready_permille = 1000;
    tx_rsp_ready_permille = 1000;
    global_permille = 0;
    drain();

    // a flush started by the partner while answers are owed and link operations still retry
    remote_hold = 1'b1;
    for (int a = 0; a < 8; a++)
      send(a, global_command(), random_line());
    storm_line = random_line();
    storm_on = 1'b1;
    for (int i = 0; i < 3; i++)
      remote_wanted.push_back('{zero: '0, tag: '0, command: 5'(random_word()), address: storm_line});
    wait_cycles(150);
    remote_flush_wanted = 1'b1;
    wait_cycles(10);
    while (!partner_up)
      wait_cycles(1);
    wait_cycles(40);
    storm_on = 1'b0;
    remote_hold = 1'b0;
    send_stale_answers();
    remote_rsp_word.push_back('{zero: '0, message: MESSAGE_COMPLETION, retry: 1'b0, tag: 10'h02D});
    remote_rsp_due.push_back(lcycle);
    remote_rsp_op.push_back(null);
    drain();

    // with the link disabled a global operation completes here and nothing is sent
    configure(0, REG_LINK_CTRL, 16'd0);
    seen = link_ops_seen;
    for (int a = 0; a < 16; a++)
      send(a, global_command(), random_line());
    drain();
    if (link_ops_seen != seen)
      fail("global operations sent with the link disabled");

    // enabled again as the other socket
    enable_link(1'b1);
    for (int i = 0; i < 20; i++) begin
      send(i % 16, global_command(), random_line());
      remote_wanted.push_back('{zero: '0, tag: '0, command: 5'(random_word()), address: random_line()});
    end
    drain();
    $display("link: %0d flush requests, %0d acknowledges, %0d stale answers", flush_requests_seen, acks_seen, stale_answers_sent);
  endtask

  // outgoing operations stopped for 2,000 cycles
  task automatic test_link_stall();
    int        done_before;
    ivh_ref_op first_batch [$];
    watchdog_cycles = 40000;
    start(1);
    tx_op_stall = 1'b1;
    for (int k = 0; k < 20; k++)
      for (int a = 0; a < 8; a++) begin
        send(a, global_command(), random_line(), 1 + random_below(3));
        send(a + 8, local_command(), random_line(), random_below(3));
        send(a + 8, local_command(), random_line());
      end
    wait_cycles(2000);
    for (int a = 8; a < 16; a++)
      if (agent_words[a].size() != 0 || model.ingress[a].size() != 0)
        fail($sformatf("agent %0d still waits after 2,000 cycles of stalled link", a));
    for (int q = 0; q < QUEUES; q++)
      foreach (model.replay[q][i])
        if (model.replay[q][i].source >= 8)
          fail($sformatf("%s still in replay queue %0d behind the stalled link", model.replay[q][i].name(), q));
    if (model.awaiting.size() != TABLE_ENTRIES)
      fail($sformatf("%0d global operations outstanding during the stall, expected a full table of %0d",
                     model.awaiting.size(), TABLE_ENTRIES));

    // A partner restart answers the full table while its operations wait in the outbound FIFO.
    // The agents reissue, and the FIFO must hold the new operations without the purged ones.
    foreach (model.awaiting[key])
      first_batch.push_back(model.awaiting[key]);
    remote_flush_wanted = 1'b1;
    wait_for("the partner's session after its restart with the table full", 3000, 0);
    wait_cycles(100);
    foreach (first_batch[i])
      if (!first_batch[i].completed)
        fail($sformatf("%s not completed after the partner's restart", first_batch[i].name()));
    foreach (first_batch[i])
      send(first_batch[i].source, first_batch[i].command, first_batch[i].address);
    first_batch.delete();
    wait_cycles(600);
    if (model.awaiting.size() != TABLE_ENTRIES)
      fail($sformatf("%0d reissued operations outstanding behind the stalled link, expected %0d",
                     model.awaiting.size(), TABLE_ENTRIES));
    done_before = link_ops_seen;
    tx_op_stall = 1'b0;
    drain();
    $display("link_stall: %0d operations sent after the stall", link_ops_seen - done_before);

    // Completions fill the outbound response FIFO while the partner restarts twice and this hub
    // starts a session of its own. Every flush message waits in its register, and both sessions
    // come up once the channel moves again.
    tx_rsp_stall = 1'b1;
    remote_traffic_on = 1'b1;
    wait_cycles(400);
    remote_traffic_on = 1'b0;
    configure(0, REG_LINK_CTRL, 16'd0);
    configure(0, REG_LINK_CTRL, 16'd1);
    wait_cycles(60);
    remote_flush_wanted = 1'b1;
    wait_cycles(150);
    remote_flush_wanted = 1'b1;
    wait_cycles(150);
    tx_rsp_stall = 1'b0;
    wait_for("both sessions after two partner restarts with the response channel stopped", 3000, 1);
    read_register(2, REG_LINK_STATUS);
    drain();
    global_after_flush(6);

    // The partner restarts while global operations wait behind a stalled lnk_tx_op, and more are
    // written behind the dropped ones before the port moves again. Each round then sends more
    // operations than the outbound FIFO holds, and no rule of the FIFO may fire.
    for (int round = 0; round < 40; round++) begin
      tx_op_stall = 1'b1;
      for (int a = 0; a < 3; a++)
        send(a, global_command(), random_line());
      wait_cycles(30);
      remote_flush_wanted = 1'b1;
      wait_for("the partner's session with lnk_tx_op stalled", 2000, 0);
      for (int a = 3; a < 6; a++)
        send(a, global_command(), random_line());
      wait_cycles(30);
      tx_op_stall = 1'b0;
      for (int i = 0; i < 72; i++)
        send(i % AGENTS, global_command(), random_line());
      drain();
    end
  endtask

  // frst_n alone in mid-traffic
  task automatic test_reset_fclk();
    watchdog_cycles = 30000;
    start(1);
    traffic_agents = 16'hFFFF;
    traffic_depth = 3;
    global_permille = 100;
    retry_permille = 50;
    remote_retry_permille = 100;
    traffic_on = 1'b1;
    remote_traffic_on = 1'b1;
    for (int k = 0; k < 4; k++) begin
      int held;
      wait_cycles(300 + random_below(400));
      first_access_wanted = 16'h0001 << random_below(16) | 16'h1000;
      for (int a = 0; a < AGENTS; a++)
        if (first_access_wanted[a])
          first_access_op[a] = null;
      #(real'(random_below(1000)) * fclk_period / 1000.0);
      frst_n = 1'b0;
      held = 3 + random_below(18);
      wait_cycles(held);
      #(real'(random_below(1000)) * fclk_period / 1000.0);
      frst_n = 1'b1;
      wait_cycles(12);
      for (int a = 0; a < AGENTS; a++)
        if (first_access[a])
          fail($sformatf("agent %0d word not taken after the fclk reset", a));
      enable_link(1'b0);
    end

    // lclk stopped across frst_n in mid-traffic and started again well after the release
    for (int k = 0; k < 2; k++) begin
      int held;
      wait_cycles(300 + random_below(400));
      first_access_wanted = 16'h0001 << random_below(16);
      for (int a = 0; a < AGENTS; a++)
        if (first_access_wanted[a])
          first_access_op[a] = null;
      stop_lclk();
      wait_cycles(4 + random_below(20));
      #(real'(random_below(1000)) * fclk_period / 1000.0);
      frst_n = 1'b0;
      lclk_stopped_reset();
      held = 3 + random_below(18);
      wait_cycles(held);
      #(real'(random_below(1000)) * fclk_period / 1000.0);
      frst_n = 1'b1;
      wait_cycles(12);
      for (int a = 0; a < AGENTS; a++)
        if (first_access[a])
          fail($sformatf("agent %0d word not taken after the fclk reset with lclk stopped", a));
      read_register(1, REG_LINK_STATUS);
      wait_cycles(60 + random_below(60));
      start_lclk();
      enable_link(1'b0);
    end
    traffic_on = 1'b0;
    remote_traffic_on = 1'b0;
    drain();
    for (int a = 0; a < AGENTS; a++)
      if (first_access_op[a] != null && first_access_op[a].done < 0)
        fail($sformatf("first access of agent %0d after the fclk reset never completed", a));

    // frst_n while the partner holds the acknowledge of this hub's request. That acknowledge
    // arrives in the next session and must not end its flush.
    enable_link(1'b0);
    ack_hold = 1'b1;
    configure(0, REG_LINK_CTRL, 16'd0);
    configure(0, REG_LINK_CTRL, 16'd1);
    while (!partner_ack_due)
      wait_cycles(1);
    pulse_frst(6);
    tx_rsp_stall = 1'b1;
    configure(0, REG_LINK_CTRL, 16'd1);
    wait_cycles(40);
    ack_hold = 1'b0;
    while (partner_ack_due)
      wait_cycles(1);
    wait_cycles(60);
    send(4, global_command(), random_line());
    read_register(0, REG_LINK_STATUS);
    wait_cycles(100);
    tx_rsp_stall = 1'b0;
    wait_for("this hub's session after the old acknowledge", 2000, 1);
    drain();
    global_after_flush(5);

    // frst_n while the partner's operations wait in this hub's inbound FIFO behind a stopped
    // response channel. No completion of them may reach the partner's new table.
    tx_rsp_stall = 1'b1;
    for (int i = 0; i < 90; i++)
      remote_wanted.push_back('{zero: '0, tag: '0, command: 5'(random_word()), address: random_line()});
    wait_cycles(300);
    for (int i = 0; i < 64; i++)
      old_live[i] = remote_live[i] ? remote_live_serial[i] : -1;
    pulse_frst(8);
    tx_rsp_stall = 1'b0;
    enable_link(1'b0);
    drain();
    for (int i = 0; i < 64; i++)
      old_live[i] = -1;

    // Two restarts of the partner, each while global operations of this hub are outstanding,
    // then the partner answers the old operations after the agents have reissued them.
    remote_hold = 1'b1;
    for (int k = 0; k < 3; k++) begin
      for (int a = 0; a < 10; a++)
        send(a, global_command(), random_line());
      wait_cycles(200);
      if (k < 2) begin
        remote_flush_wanted = 1'b1;
        wait_for("the partner's session after its restart", 2000, 1);
      end
    end
    remote_hold = 1'b0;
    send_stale_answers();
    drain();
    test_mode_pins();
    $display("reset_fclk: %0d stale answers sent", stale_answers_sent);
  endtask

  // lrst_n alone in mid-traffic
  task automatic test_reset_lclk();
    ivh_ref_op   keep [int];
    ivh_ref_op   blocked;
    logic [39:0] blocked_line;
    int          release_cycle;
    watchdog_cycles = 30000;
    start(1);
    traffic_agents = 16'hFFFF;
    traffic_depth = 3;
    global_permille = 150;
    retry_permille = 50;
    remote_retry_permille = 100;
    remote_delay_max = 120;
    traffic_on = 1'b1;
    remote_traffic_on = 1'b1;
    for (int k = 0; k < 4; k++) begin
      int held;
      wait_cycles(300 + random_below(400));
      remote_first_word = '{zero: '0, tag: {2'd0, partner_epoch, 6'd63}, command: 5'(random_word()), address: random_line()};
      #(real'(random_below(1000)) / 1000.0);
      lrst_n = 1'b0;
      remote_first_armed = 1'b1;
      held = k == 1 ? 120 : 3 + random_below(28);
      if (k == 1) begin
        repeat (60) @(negedge lclk);
        read_register(0, REG_LINK_STATUS);
      end
      repeat (held) @(negedge lclk);
      #(real'(random_below(1000)) / 1000.0);
      lrst_n = 1'b1;
      while (remote_first_armed || !hub_up)
        wait_cycles(1);
    end

    // lclk stopped across lrst_n in mid-traffic. The partner's operation waits at the port and
    // is taken at the first lclk edge that the link is out of reset.
    for (int k = 0; k < 2; k++) begin
      wait_cycles(300 + random_below(400));
      remote_first_word = '{zero: '0, tag: {2'd0, partner_epoch, 6'd63}, command: 5'(random_word()), address: random_line()};
      stop_lclk();
      wait_cycles(4 + random_below(20));
      #(real'(random_below(1000)) / 1000.0);
      lrst_n = 1'b0;
      remote_first_armed = 1'b1;
      lclk_stopped_reset();
      wait_cycles(6 + random_below(24));
      #(real'(random_below(1000)) / 1000.0);
      lrst_n = 1'b1;
      wait_cycles(20);
      read_register(0, REG_LINK_STATUS);
      wait_cycles(60 + random_below(60));
      start_lclk();
      while (remote_first_armed || !hub_up)
        wait_cycles(1);
    end
    traffic_on = 1'b0;
    remote_traffic_on = 1'b0;
    drain();
    if (first_link_completions != first_link_ops.size())
      fail($sformatf("%0d of %0d link operations taken first after an lclk reset got their completion",
                     first_link_completions, first_link_ops.size()));

    // lrst_n with a table of live entries and global operations retrying in the replay queues,
    // which are combined done during the flush that follows. Each gets exactly one remote completion.
    remote_hold = 1'b1;
    for (int a = 0; a < 16; a++)
      send(a, global_command(), random_line());
    while (model.awaiting.size() < 16 || model.tx_ops.size() != 0)
      wait_cycles(1);
    wait_cycles(40);
    for (int a = 0; a < 8; a++)
      send(a, global_command(), line_in_queue(a % 4), 12);
    wait_cycles(60);
    keep = model.awaiting;
    lrst_n = 1'b0;
    repeat (30) @(negedge lclk);
    ack_hold = 1'b1;
    lrst_n = 1'b1;
    wait_cycles(180);
    ack_hold = 1'b0;
    remote_hold = 1'b0;
    wait_for("this hub's session after the lclk reset", 2000, 1);
    drain();
    foreach (keep[key])
      if (!keep[key].completed)
        fail($sformatf("%s, outstanding at the lclk reset, never completed", keep[key].name()));

    // lrst_n just after the partner's request arrived, with its acknowledge still waiting in
    // this hub. The partner must repeat its request, and both sessions come up.
    tx_rsp_stall = 1'b1;
    remote_flush_wanted = 1'b1;
    while (partner_request_due || remote_flush_wanted)
      wait_cycles(1);
    wait_cycles(20);
    lrst_n = 1'b0;
    repeat (12) @(negedge lclk);
    lrst_n = 1'b1;
    tx_rsp_stall = 1'b0;
    wait_for("both sessions after an lclk reset that lost an acknowledge", 3000, 1);
    read_register(3, REG_LINK_STATUS);
    drain();
    global_after_flush(7);

    // lrst_n, then the partner restarts after it took this hub's request and before its
    // acknowledge left. This hub, still flushing, must send its request again.
    ack_hold = 1'b1;
    lrst_n = 1'b0;
    repeat (12) @(negedge lclk);
    lrst_n = 1'b1;
    while (!partner_ack_due)
      wait_cycles(1);
    remote_flush_wanted = 1'b1;
    while (remote_flush_wanted)
      wait_cycles(1);
    ack_hold = 1'b0;
    wait_for("both sessions after a partner restart that lost this hub's acknowledge", 3000, 1);
    read_register(3, REG_LINK_STATUS);
    drain();
    global_after_flush(8);

    // A link operation waits behind a retry storm when lrst_n falls, and the storm ends while the
    // reset is still asserted. The operation must stay off the bus until the reset has ended.
    configure(0, REG_AGE_STEP, 16'd250);
    storm_line = line_in_queue(3);
    storm_on = 1'b1;
    for (int a = 0; a < 12; a++)
      for (int k = 0; k < 2; k++)
        send(a, local_command(), storm_line);
    wait_cycles(60);
    blocked_line = line_in_queue(1);
    remote_wanted.push_back('{zero: '0, tag: '0, command: 5'h07, address: blocked_line});
    blocked = null;
    while (blocked == null) begin
      foreach (model.link_live[id])
        if (model.link_live[id].address == blocked_line)
          blocked = model.link_live[id];
      wait_cycles(1);
    end
    wait_cycles(40);
    lrst_n = 1'b0;
    repeat (60) @(negedge lclk);
    storm_on = 1'b0;
    repeat (200) @(negedge lclk);
    release_cycle = cycle;
    lrst_n = 1'b1;
    wait_for("both sessions after an lclk reset with a link operation held back", 3000, 1);
    drain();
    configure(0, REG_AGE_STEP, 16'd64);
    if (blocked.placements == 0)
      fail($sformatf("%s, held back at the lclk reset, never placed", blocked.name()));
    else if (blocked.placed < release_cycle)
      fail($sformatf("%s placed at cycle %0d, before lrst_n rose at cycle %0d", blocked.name(), blocked.placed, release_cycle));
  endtask

  // partial response errors
  task automatic test_presp_errors();
    watchdog_cycles = 90000;
    start(0);

    // one masked agent silent, then three
    silent_agents = 16'h0010;
    send(2, local_command(), random_line());
    wait_cycles(12);
    silent_agents = 16'd0;
    drain();
    read_register(0, REG_MISSING);
    read_register(0, REG_RETRIES);
    drain();
    silent_agents = 16'h0700;
    send(3, local_command(), random_line());
    send(4, local_command(), random_line());
    wait_cycles(12);
    silent_agents = 16'd0;
    drain();
    read_register(0, REG_MISSING);
    drain();

    // responses with no snoop due, in idle cycles and around configuration slots
    inject_stray(cycle + 5, 16'h0040);
    inject_stray(cycle + 9, 16'h8001);
    wait_cycles(20);
    read_register(0, REG_UNEXPECTED);
    drain();
    for (int i = 0; i < 30; i++)
      inject_stray(cycle + 2 + i, 16'h0001 << (i % 16));
    for (int i = 0; i < 8; i++)
      read_register(i, REG_IDENT);
    drain();
    read_register(0, REG_UNEXPECTED);
    drain();

    // agents outside the mask answer retry and are ignored
    configure(0, REG_AGENT_MASK, 16'h00FF);
    extra_agents = 16'h1200;
    for (int i = 0; i < 10; i++)
      send(i, local_command(), random_line());
    drain();
    extra_agents = 16'd0;
    read_register(0, REG_UNEXPECTED);
    read_register(0, REG_MISSING);
    drain();

    // no agent in the mask
    configure(0, REG_AGENT_MASK, 16'h0000);
    retry_permille = 1000;
    for (int i = 0; i < 10; i++)
      send(15 - i, local_command(), random_line());
    drain();
    retry_permille = 0;
    configure(0, REG_AGENT_MASK, 16'hFFFF);

    // MISSING_COUNT saturated, every replay queue past its credits
    // configuration packets take no credit, so none may go missing from the count below
    for (int i = 0; i < 128; i++)
      read_register(i % 16, 8'(random_below(16)));
    drain();
    configure(0, REG_AGE_STEP, 16'd32);
    configure(0, REG_RETRY_STEP, 16'd3);
    silent_agents = 16'hFFFF;
    for (int i = 0; i < 560; i++)
      send(i % 16, local_command(), line_in_queue((i / 16) % 4));
    wait_cycles(4300);
    for (int i = 0; i < 4000 && model.queue_credits.sum() != 0; i++)
      wait_cycles(1);
    for (int q = 0; q < QUEUES; q++)
      if (model.queue_credits[q] != 0)
        fail($sformatf("%0d operations hold credits of replay queue %0d with every one retried, expected %0d",
                       QUEUE_CREDITS - model.queue_credits[q], q, QUEUE_CREDITS));

    // RETRY_COUNT held at its top, which takes 65,535 retried slots at about one per cycle
    for (int i = 0; i < 70000 && model.regs.retried != 16'hFFFF; i += 100)
      wait_cycles(100);
    wait_cycles(300);
    if (model.regs.retried != 16'hFFFF)
      fail($sformatf("only %0d snoops combined as retry with every agent silent", model.regs.retried));
    silent_agents = 16'd0;
    drain();
    configure(0, REG_AGE_STEP, 16'd64);
    configure(0, REG_RETRY_STEP, 16'd1);
    read_register(0, REG_MISSING);
    read_register(0, REG_RETRIES);
    drain();

    // UNEXPECTED_COUNT held at its top
    for (int i = 0; i < 4200; i++) begin
      inject_stray(cycle + 2, 16'hFFFF);
      wait_cycles(1);
    end
    wait_cycles(20);
    read_register(0, REG_UNEXPECTED);
    drain();
    for (int r = REG_MISSING; r <= REG_RETRIES; r++)
      configure(1, 8'(r), 16'd0);
    read_register(0, REG_MISSING);
    read_register(0, REG_UNEXPECTED);
    read_register(0, REG_RETRIES);
    drain();
  endtask

  // replay order and streams
  task automatic test_replay_order();
    logic [39:0] line;
    watchdog_cycles = 40000;
    start(0);

    // agent 3: A retried, the younger B done first
    for (int k = 0; k < 6; k++) begin
      send(3, local_command(), random_line(), 1 + k % 3);
      send(3, local_command(), random_line());
      drain();
    end

    // retries to one line replay in the order they were retried
    line = line_in_queue(1);
    for (int a = 0; a < 8; a++)
      send(a, local_command(), line, 2 + a % 3);
    drain();

    // a replay-only stream from one queue, at one per cycle once it is under way
    for (int a = 0; a < 12; a++) begin
      send(a, local_command(), line_in_queue(2), 3);
      send(a, local_command(), line_in_queue(2), 3);
    end
    drain();

    // the stream held back by remote completions, so that it drains from the SRAM
    for (int a = 4; a < 16; a++)
      for (int k = 0; k < 2; k++)
        send(a, global_command(), random_line());
    wait_cycles(6);
    for (int a = 0; a < 4; a++)
      for (int k = 0; k < 5; k++)
        send(a, local_command(), line_in_queue(3), 2);
    drain();

    // two back-to-back retries into one empty queue
    for (int k = 0; k < 8; k++) begin
      line = line_in_queue(k % 4);
      send(6, local_command(), line, 1);
      send(7, local_command(), line_in_queue(k % 4), 1);
      drain();
    end
    $display("FIGURE replay_latency_cycles %0d", model.worst_replay);

    // A retry into an empty queue while the other three queues replay without pause at level 3.
    // The requirements bound every replay at 7 cycles after its retry response.
    begin
      int key;
      int latency;
      int start_cycle;
      int storm_keys [$];
      bit storm_up;
      for (int i = 0; i < 18; i++) begin
        storm_keys.push_back((i % 12) * 1024 + int'(agent_tag[i % 12]));
        send(i % 12, local_command(), line_in_queue(1 + i % 3), 60);
      end
      start_cycle = cycle;
      storm_up = 0;
      while (!storm_up && cycle - start_cycle < 3000) begin
        storm_up = 1;
        foreach (storm_keys[i])
          if (placements_of(storm_keys[i]) < 3)
            storm_up = 0;
        wait_cycles(1);
      end
      key = 15 * 1024 + int'(agent_tag[15]);
      send(15, local_command(), line_in_queue(0), 1);
      start_cycle = cycle;
      while (placements_of(key) < 2 && cycle - start_cycle < 1000)
        wait_cycles(1);
      if (placements_of(key) < 2) begin
        fail("retry into an empty queue behind three replaying queues not placed again");
      end else begin
        latency = accepted_ops[key].placed - accepted_ops[key].presp;
        $display("FIGURE replay_latency_higher_heads_cycles %0d", latency);
      end
      drain();
    end

    // A retry storm in one queue holds back the retries of the other queues. Their first entries
    // bypass into the flops and the rest go to the SRAM. When the storm ends the queues drain
    // against remote completions that trickle in, and are retried again, so that retries meet
    // the last SRAM reads and bypassed entries reach the head behind others.
    enable_link(1'b0);
    remote_delay_min = 300;
    remote_delay_max = 420;
    for (int round = 0; round < 24; round++) begin
      int sent;
      int storm_queue;
      storm_queue = 3 - round % 4;
      configure(0, REG_RETRY_STEP, round % 8 < 4 ? 16'd7 : 16'd2);
      sent = link_ops_seen;
      for (int k = 0; k < 5; k++)
        for (int a = 0; a < 12; a++)
          send(a, global_command(), random_line());
      for (int i = 0; i < 800 && link_ops_seen < sent + 60; i++)
        wait_cycles(1);
      storm_line = line_in_queue(storm_queue);
      storm_on = 1'b1;
      for (int a = 0; a < 12; a++)
        for (int k = 0; k < 2; k++)
          send(a, local_command(), storm_line);
      for (int k = 0; k < 5; k++)
        for (int a = 12; a < 16; a++)
          send(a, local_command(), line_in_queue((storm_queue + 1 + (a + k + round) % 3) % 4), 1 + random_below(3));
      wait_cycles(200 + random_below(20));
      for (int a = 0; a < AGENTS; a++)
        send(a, local_command(), random_line());
      wait_cycles(40 + random_below(60));
      storm_on = 1'b0;
      drain();
    end
    remote_delay_min = 8;
    remote_delay_max = 40;
    configure(0, REG_RETRY_STEP, 16'd1);
  endtask

  // A retry storm on one line fills every slot at level 3. A writeback of every agent, a link
  // operation, a retried head in another replay queue and a remote completion must all be served.
  // In the second round two writebacks wait in queue 2 at level 2, and the second one must age
  // there as the head before it takes a slot from the storm.
  task automatic test_livelock();
    ivh_ref_op global_op;
    ivh_ref_op waiting [$];
    int        keys [$];
    logic [39:0] link_line;
    int        seen;
    int        start_cycle;
    int        age;
    bit        served;
    watchdog_cycles = 12000;
    start(1);

    // An ingress head and a link operation age to level 1 behind a storm of replays at levels 2
    // and 3, with nothing granted at level 1 since reset. Both must then be placed, one per slot.
    configure(0, REG_AGE_STEP, 16'd200);
    storm_line = line_in_queue(3);
    storm_on = 1'b1;
    for (int a = 0; a < 12; a++)
      for (int k = 0; k < 2; k++)
        send(a, local_command(), storm_line);
    wait_cycles(80);
    send(13, local_command(), line_in_queue(0));
    remote_wanted.push_back('{zero: '0, tag: '0, command: 5'h06, address: line_in_queue(1)});
    wait_cycles(280);
    storm_on = 1'b0;
    drain();

    configure(0, REG_AGE_STEP, 16'd40);
    age = 40;

    // The third round takes an age step above 128 cycles, so the age counters run over their
    // whole range before a head rises. The storm's own second placements then wait as long, and
    // the waiting operations are sent only once they have left.
    for (int round = 0; round < 3; round++) begin
      if (round == 2) begin
        configure(0, REG_AGE_STEP, 16'd160);
        age = 160;
      end
      remote_hold = 1'b1;
      send(14, global_command(), random_line());
      seen = link_ops_seen;
      while (link_ops_seen == seen)
        wait_cycles(1);
      global_op = last_accepted[14];

      storm_line = line_in_queue(3);
      storm_on = 1'b1;
      for (int a = 0; a < 12; a++)
        for (int k = 0; k < 2; k++)
          send(a, local_command(), storm_line);
      wait_cycles(300);
      while (!agents_empty() || !hub_ingress_empty())
        wait_cycles(1);

      keys.delete();
      for (int a = 0; a < AGENTS; a++) begin
        keys.push_back(a * 1024 + int'(agent_tag[a]));
        send(a, 5'h0B, line_in_queue(a % 3), round == 1 && (a == 2 || a == 5) ? 1 : 0);
      end
      keys.push_back(3 * 1024 + int'(agent_tag[3]));
      send(3, local_command(), line_in_queue(1), 1);
      link_line = line_in_queue(2);
      remote_wanted.push_back('{zero: '0, tag: '0, command: 5'h05, address: link_line});
      remote_hold = 1'b0;

      // collect the waiting operations as the hub takes them
      start_cycle = cycle;
      waiting.delete();
      while (waiting.size() < keys.size() + 1 && cycle - start_cycle < 2000) begin
        waiting.delete();
        foreach (keys[i])
          if (accepted_ops.exists(keys[i]))
            waiting.push_back(accepted_ops[keys[i]]);
        foreach (model.link_live[id])
          if (model.link_live[id].address == link_line)
            waiting.push_back(model.link_live[id]);
        foreach (model.link_ops[i])
          if (model.link_ops[i].address == link_line)
            waiting.push_back(model.link_ops[i]);
        wait_cycles(1);
      end

      // every one must be served within three age steps and a round of rotation
      served = 0;
      while (!served && cycle - start_cycle < 3 * age + 600) begin
        served = global_op.completed;
        foreach (waiting[i])
          if (waiting[i].placements < (waiting[i].retries_planned != 0 ? 2 : 1))
            served = 0;
        wait_cycles(1);
      end
      foreach (waiting[i]) begin
        int waited;
        waited = waiting[i].retries_planned != 0 ? waiting[i].placed - waiting[i].presp : waiting[i].placed - waiting[i].accepted;
        if (waiting[i].placements == 0 || (waiting[i].retries_planned != 0 && waiting[i].placements < 2))
          fail($sformatf("%s not served during the retry storm", waiting[i].name()));
        else if (waited > 3 * age + 60)
          fail($sformatf("%s waited %0d cycles during the retry storm", waiting[i].name(), waited));
      end
      if (waiting.size() != keys.size() + 1)
        fail($sformatf("%0d of %0d waiting operations taken during the retry storm", waiting.size(), keys.size() + 1));
      if (!global_op.completed)
        fail($sformatf("remote completion of %s not placed during the storm", global_op.name()));
      storm_on = 1'b0;
      drain();
    end

    // AGE_STEP falls from 100 to 32 while an ingress head has waited about 60 cycles at level 0
    // behind a storm at level 3. Having waited past the new step, the head rises at once and is
    // placed within three new steps and a round of rotation after the write.
    begin
      int write_key;
      int probe_key;
      int after;
      configure(0, REG_AGE_STEP, 16'd100);
      storm_line = line_in_queue(3);
      storm_on = 1'b1;
      for (int a = 0; a < 12; a++)
        for (int k = 0; k < 2; k++)
          send(a, local_command(), storm_line);
      wait_cycles(100);
      write_key = 14 * 1024 + int'(agent_tag[14]);
      config_access(14, REG_AGE_STEP, 1'b1, 16'd32);
      wait_cycles(240);
      probe_key = 15 * 1024 + int'(agent_tag[15]);
      send(15, local_command(), line_in_queue(0));
      start_cycle = cycle;
      while (placements_of(probe_key) < 1 && cycle - start_cycle < 1500)
        wait_cycles(1);
      if (placements_of(write_key) < 1) begin
        fail("AGE_STEP write behind the storm not placed");
      end else if (placements_of(probe_key) < 1) begin
        fail("ingress head not placed 1,500 cycles after AGE_STEP fell from 100 to 32");
      end else begin
        after = accepted_ops[probe_key].placed - accepted_ops[write_key].placed;
        $display("AGE_STEP 100 to 32 with %s waiting %0d cycles: placed %0d cycles after the write",
                 accepted_ops[probe_key].name(), accepted_ops[write_key].placed - accepted_ops[probe_key].accepted, after);
        if (after > 3 * 32 + 60)
          fail($sformatf("%s, waiting %0d cycles when AGE_STEP fell from 100 to 32, placed %0d cycles after the write",
                         accepted_ops[probe_key].name(), accepted_ops[write_key].placed - accepted_ops[probe_key].accepted, after));
      end
      storm_on = 1'b0;
      drain();
    end
  endtask

  // table of outstanding global operations
  task automatic test_global_table();
    int start_cycle;
    watchdog_cycles = 30000;
    start(1);
    for (int a = 0; a < AGENTS; a++)
      agent_tag[a] = 10'h2A0;
    remote_hold = 1'b1;
    for (int k = 0; k < 6; k++)
      for (int a = 0; a < AGENTS; a++)
        send(a, global_command(), random_line());
    start_cycle = cycle;
    while (link_ops_seen < TABLE_ENTRIES && cycle - start_cycle < 3000)
      wait_cycles(1);
    wait_cycles(500);
    if (link_ops_seen != TABLE_ENTRIES || model.awaiting.size() != TABLE_ENTRIES)
      fail($sformatf("%0d operations sent and %0d outstanding with the partner silent, expected %0d",
                     link_ops_seen, model.awaiting.size(), TABLE_ENTRIES));
    remote_retry_permille = 250;
    remote_delay_max = 300;
    remote_hold = 1'b0;
    drain();
    remote_retry_permille = 0;
    for (int a = 0; a < AGENTS; a++)
      send(a, global_command(), random_line());
    drain();

    // Full tables answered in bursts of done and retry, against local traffic, so that every
    // entry is reused soon after its completion and waits a varying time before it is placed.
    traffic_agents = 16'h0003;
    traffic_depth = 2;
    for (int round = 0; round < 6; round++) begin
      int sent;
      sent = link_ops_seen;
      remote_hold = 1'b1;
      for (int k = 0; k < 5; k++)
        for (int a = 2; a < AGENTS; a++)
          send(a, global_command(), random_line());
      start_cycle = cycle;
      while (link_ops_seen < sent + TABLE_ENTRIES && cycle - start_cycle < 3000)
        wait_cycles(1);
      remote_retry_permille = 500;
      remote_delay_max = 12 + random_below(120);
      traffic_on = round % 2 == 1;
      remote_hold = 1'b0;
      wait_cycles(300);
      traffic_on = 1'b0;
      drain();
    end

    // The table fills one held operation at a time. Before each, a trickle of global operations
    // completes while new ones are combined done, and retries that take their first cycles at the
    // head hold remote completions back, so that entries are freed and taken again around the
    // remote completions at every index.
    remote_retry_permille = 500;
    remote_delay_max = 12;
    remote_hold_marked = 1'b1;
    for (int k = 0; k < TABLE_ENTRIES; k++) begin
      for (int i = 0; i < 14; i++) begin
        logic [39:0] line;
        line = random_line();
        line[39:32] = ~HELD_LINE;
        send((k + i) % AGENTS, global_command(), line);
        if (i >= 6)
          send((k + i + 8) % AGENTS, local_command(), random_line(), 1 + random_below(2));
        wait_cycles(1 + random_below(5));
      end
      start_cycle = cycle;
      while ((model.awaiting.size() > k || !agents_empty()) && cycle - start_cycle < 600)
        wait_cycles(1);
      if (model.awaiting.size() > k)
        fail($sformatf("%0d global operations outstanding with %0d held in the table", model.awaiting.size(), k));
      if (k < TABLE_ENTRIES - 1)
        send(k % AGENTS, global_command(), {HELD_LINE, 32'(random_word())});
    end
    remote_hold_marked = 1'b0;
    drain();
    remote_retry_permille = 0;
    remote_delay_max = 40;
  endtask

  // RUN
  initial begin
    fclk_period = 1.111;
    seed = 1;
    test_name = "workload";
    model = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", fclk_period));
    trace = $test$plusargs("trace");
    void'($value$plusargs("max_errors=%d", model.max_errors));
    model.trace = trace;
    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    if (random_state == 0)
      random_state = 1;
    for (int a = 0; a < AGENTS; a++) begin
      last_first_placed[a] = -1000;
      ingress_empty_edges[a] = 0;
      agent_tag[a] = 10'(random_word());
      agent_gap[a] = 0;
      first_access_op[a] = null;
      req_data[a] = '0;
    end
    for (int i = 0; i < 64; i++) begin
      plan_cycle[i] = -1;
      stray_cycle[i] = -1;
      expect_cycle[i] = -1;
      remote_live[i] = 1'b0;
      old_live[i] = -1;
    end
    lclk_phase = 0.05 + 0.9 * real'(random_below(1000)) / 1000.0;
    fork
      forever #(fclk_period / 2.0) fclk = fclk_running ? ~fclk : 1'b0;
      begin
        #(lclk_phase);
        forever #(0.5) lclk = lclk_running ? ~lclk : 1'b0;
      end
    join_none
    $display("test %s seed %0d fclk %.3f ns lclk phase %.3f ns", test_name, seed, fclk_period, lclk_phase);
    run_test();
    finish_run();
  end

  task automatic finish_run();
    model.report_leftovers();
    if (session_pending)
      fail("this hub never sent the flush request of its last session start");
    $display("cycles %0d placed %0d snoop slots %0d done %0d completions %0d link operations out %0d link completions out %0d",
             cycle, placed_ops, model.snoop_slots, done_ops, model.completions_placed, link_ops_seen, link_completions_seen);
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", model.errors);
    $finish;
  endtask

endmodule
