`timescale 1ns/1ps

module ivh_replay_exceptions_tb;

  localparam int AGENTS = 16;
  localparam int QUEUES = 4;
  localparam int LINK_SOURCE = 16;
  localparam int LINK_OP = 20;
  localparam int COMPLETION = 21;
  localparam logic [1:0] KIND_SNOOP = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;
  localparam logic [1:0] KIND_COMPLETION = 2'd2;
  localparam logic [1:0] MESSAGE_COMPLETION = 2'd0;
  localparam logic [1:0] MESSAGE_FLUSH = 2'd1;
  localparam logic [1:0] MESSAGE_ACK = 2'd2;
  localparam logic [4:0] COMMAND_CONFIG = 5'h1F;
  localparam logic [7:0] REG_RETRY_STEP = 8'h01;
  localparam logic [7:0] REG_AGE_STEP = 8'h02;
  localparam logic [7:0] REG_LINK_CTRL = 8'h04;
  localparam int PRESP_WINDOW = 8;
  localparam int CRSP_AFTER_PRESP = 3;
  localparam int GRANT_TO_PINS = 3;        // grant, registered grant (B), bus register (Q), pins
  localparam int PRESP_TO_HEAD = 3;        // partial responses to the first cycle at the arbiter
  localparam int TRACE = 1024;

  // CLOCKS, RESETS AND TEST PINS
  real         fclk_period = 1.111;
  real         lclk_period = 1.000;
  logic        fclk = 1'b0;
  logic        lclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        frst_n = 1'b0;
  logic        lrst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 16'd0;
  logic [15:0] scan_out;

  // AGENT PORTS
  logic [15:0] req_valid = 16'd0;
  logic [79:0] req_data [AGENTS];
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

  // RUN SETTINGS
  int          seed = 1;
  int          rounds = 200;              // retry storms
  int          cascades = 40;
  bit          no_suspension = 1'b0;      // leave out the traffic that suspends the boost
  bit          trace_on = 1'b0;

  // TRAFFIC SETTINGS OF THE CURRENT PHASE
  string       phase = "reset";
  int          age_step = 64;
  int          retry_step = 1;
  bit          traffic_on = 1'b0;
  logic [15:0] traffic_agents = 16'hFFFF;
  int          request_permille = 1000;   // chance that an idle agent offers a word
  int          global_permille = 0;
  int          retry_permille = 0;        // chance that a background snoop is answered retry
  int          link_op_permille = 0;      // lclk cycles in which the partner offers an operation

  // RUN STATE
  int unsigned random_state;
  int          cycle = 0;
  int          lcycle = 0;
  int          errors = 0;
  bit          link_watched = 1'b0;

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

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // OPERATIONS IN FLIGHT
  // Keyed by source x 1024 + tag. Link operations are keyed by tag bits 7:0, because the hub
  // replaces bits 9:8 with its link generation.
  int          live [int];                // accepted at this cycle
  bit          live_global [int];
  bit          awaiting_completion [int];
  int          planned [int];             // placements still to be answered retry
  int          presp_of [int];            // cycle of the last partial responses
  bit          empty_of [int];            // its replay queue was otherwise empty
  logic [9:0]  next_tag [AGENTS];
  logic [79:0] agent_words [AGENTS][$];   // directed words, ahead of the background
  int          agent_plans [AGENTS][$];
  logic [79:0] config_word = '0;
  bit          config_wanted = 1'b0;
  bit          config_returned = 1'b0;

  function automatic int key_of(int source, logic [9:0] tag);
    return source == LINK_SOURCE ? LINK_SOURCE * 1024 + int'(tag[7:0]) : source * 1024 + int'(tag);
  endfunction

  function automatic logic [9:0] free_tag(int a);
    logic [9:0] tag;
    tag = next_tag[a];
    while (live.exists(key_of(a, tag)))
      tag++;
    next_tag[a] = tag + 10'd1;
    return tag;
  endfunction

  function automatic logic [39:0] line_in_queue(int q);
    return ({random_word(), random_word()} & 40'hFF_FFFF_FFFC) | 40'(q);
  endfunction

  function automatic logic [4:0] command_of(bit global_op);
    return global_op ? 5'h10 | 5'(random_below(15)) : 5'(random_below(16));
  endfunction

  // Tags are given when the word is offered, so a directed word only names its line and plan.
  function automatic void send(int a, bit global_op, logic [39:0] line, int retries);
    agent_words[a].push_back({25'(random_word()), line, 10'd0, command_of(global_op)});
    agent_plans[a].push_back(retries);
  endfunction

  // REQUESTS
  logic [15:0] taken = 16'd0;
  bit          offered_directed [AGENTS];
  int          offered_plan [AGENTS];

  task automatic take_requests();
    taken = req_valid & req_ready;
    for (int a = 0; a < AGENTS; a++)
      if (taken[a]) begin
        int key;
        if (req_data[a][4:0] == COMMAND_CONFIG) begin
          config_wanted = 1'b0;
          continue;
        end
        key = key_of(a, req_data[a][14:5]);
        if (live.exists(key))
          fail($sformatf("agent %0d tag %03h accepted twice", a, req_data[a][14:5]));
        live[key] = cycle;
        if (req_data[a][4])
          live_global[key] = 1'b1;
        if (offered_directed[a]) begin
          planned[key] = offered_plan[a];
          void'(agent_words[a].pop_front());
          void'(agent_plans[a].pop_front());
        end
      end
  endtask

  task automatic drive_requests();
    for (int a = 0; a < AGENTS; a++) begin
      if (req_valid[a] && !taken[a])
        continue;
      offered_directed[a] = 1'b0;
      if (a == 0 && config_wanted) begin
        req_valid[a] <= 1'b1;
        req_data[a] <= config_word;
      end else if (frst_n && agent_words[a].size() != 0) begin
        logic [79:0] word;
        word = agent_words[a][0];
        word[14:5] = free_tag(a);
        offered_directed[a] = 1'b1;
        offered_plan[a] = agent_plans[a][0];
        req_valid[a] <= 1'b1;
        req_data[a] <= word;
      end else if (frst_n && traffic_on && traffic_agents[a] && chance(request_permille)) begin
        req_valid[a] <= 1'b1;
        req_data[a] <= {25'(random_word()), line_in_queue(random_below(QUEUES)), free_tag(a), command_of(chance(global_permille))};
      end else begin
        req_valid[a] <= 1'b0;
      end
    end
    taken = 16'd0;
  endtask

  // ARBITER VIEW
  // Sampled at each fclk edge before it acts, so a value belongs to the cycle that the edge ends,
  // as the bus and partial-response pins do. Read from rtl/ivh_arbiter.sv by name:
  //   replay_first, replay_second  the two cycles of a bypassed head's boost window
  //   boost, boost_pick            heads boosted in the cycle, and the one granted
  //   replay_above                 a replay head of a higher level in another queue
  //   starving                     the boost suspension
  //   age_starved, completion_starved  the waits that raise it in the next cycle
  //   granted                      the grant of the cycle, three cycles before the pins
  logic [3:0]  first_at [TRACE];
  logic [3:0]  second_at [TRACE];
  logic [3:0]  boost_at [TRACE];
  logic [3:0]  pick_at [TRACE];
  logic [3:0]  above_at [TRACE];
  bit          starving_at [TRACE];
  logic [21:0] starved_at [TRACE];        // bit 21 the remote completion
  logic [21:0] granted_at [TRACE];
  int          suspended_cycles = 0;

  task automatic sample_arbiter();
    int index;
    index = cycle % TRACE;
    first_at[index] = dut.u_arbiter.replay_first;
    second_at[index] = dut.u_arbiter.replay_second;
    boost_at[index] = dut.u_arbiter.boost;
    pick_at[index] = dut.u_arbiter.boost_pick;
    above_at[index] = dut.u_arbiter.replay_above;
    starving_at[index] = dut.u_arbiter.starving;
    starved_at[index] = {dut.u_arbiter.completion_starved, dut.u_arbiter.age_starved};
    granted_at[index] = dut.u_arbiter.granted;
    suspended_cycles += dut.u_arbiter.starving;
  endtask

  // RETRIES MEASURED
  // A retry that found its queue otherwise empty is judged over its boost window, the cycle it
  // first reaches the arbiter and, if not granted there, the next.
  typedef enum int {PLAIN, HIGHER, SUSPENDED, TWO_BOOSTS, ONE_QUEUE_TWICE, MIXED} judgement_t;
  localparam int JUDGEMENTS = 6;
  string       judgement_name [JUDGEMENTS] = '{"plain", "higher_heads", "suspended", "two_boosts", "one_queue_twice", "mixed"};
  int          measured [JUDGEMENTS];
  int          worst [JUDGEMENTS];
  string       worst_note [JUDGEMENTS];
  int          window_missing = 0;
  int          replay_keys [QUEUES][$];
  int          last_replay_placed [QUEUES];

  function automatic string grant_name(logic [21:0] grant);
    for (int r = 0; r < 22; r++)
      if (grant[r])
        return r < 16 ? $sformatf("agent %0d", r) : r < LINK_OP ? $sformatf("replay %0d", r - 16)
               : r == LINK_OP ? "link op" : "completion";
    return "none";
  endfunction

  function automatic string starved_names(logic [21:0] starved);
    string names;
    names = "";
    for (int r = 0; r < 22; r++)
      if (starved[r])
        names = {names, names == "" ? "" : ", ", grant_name(22'(1) << r)};
    return names == "" ? "none" : names;
  endfunction

  // Slots taken from the retry between its first cycle at the arbiter and its grant.
  function automatic string passed_over(int first, int grant_cycle);
    int completions;
    int replays;
    int boosted;
    int ingress;
    int link_ops;
    int idle;
    completions = 0;
    replays = 0;
    boosted = 0;
    ingress = 0;
    link_ops = 0;
    idle = 0;
    for (int t = first; t < grant_cycle; t++) begin
      logic [21:0] grant;
      grant = granted_at[t % TRACE];
      if (grant == '0)
        idle++;
      else if (grant[COMPLETION])
        completions++;
      else if (grant[LINK_OP])
        link_ops++;
      else if (|grant[19:16])
        if (|pick_at[t % TRACE])
          boosted++;
        else
          replays++;
      else
        ingress++;
    end
    return $sformatf("passed over by %0d remote completions, %0d boosted replays, %0d other replays, %0d ingress heads, %0d link operations, %0d idle",
                     completions, boosted, replays, ingress, link_ops, idle);
  endfunction

  task automatic judge(int key, int q, int placed);
    int         presp;
    int         first;
    int         grant_cycle;
    int         cycles;
    int         latency;
    bit         above;
    bit         suspended;
    judgement_t judgement;
    string      note;
    presp = presp_of[key];
    first = presp + PRESP_TO_HEAD;
    grant_cycle = placed - GRANT_TO_PINS;
    latency = placed - presp;
    if (placed - presp >= TRACE - 8) begin
      fail($sformatf("retry of key %0d back %0d cycles after its partial responses, beyond the arbiter trace", key, latency));
      return;
    end
    if (!granted_at[grant_cycle % TRACE][16 + q]) begin
      fail($sformatf("queue %0d placed at %0d without its grant at %0d", q, placed, grant_cycle));
      return;
    end
    if (!first_at[first % TRACE][q]) begin
      window_missing++;
      return;
    end
    cycles = grant_cycle == first ? 1 : 2;
    above = 1'b0;
    suspended = 1'b1;
    for (int t = first; t < first + cycles; t++) begin
      above |= above_at[t % TRACE][q];
      suspended &= starving_at[t % TRACE];
    end
    if (above)
      judgement = HIGHER;
    else if (suspended)
      judgement = SUSPENDED;
    else if (cycles == 1)
      judgement = PLAIN;
    else if (boost_at[first % TRACE][q] && boost_at[(first + 1) % TRACE][q]
             && pick_at[first % TRACE] != 4'(1 << q) && pick_at[(first + 1) % TRACE] != 4'(1 << q))
      judgement = pick_at[first % TRACE] != pick_at[(first + 1) % TRACE] ? TWO_BOOSTS : ONE_QUEUE_TWICE;
    else if (!starving_at[first % TRACE] && !starving_at[(first + 1) % TRACE] && grant_cycle == first + 1)
      judgement = PLAIN;
    else
      judgement = MIXED;
    measured[judgement]++;
    note = $sformatf("%s: queue %0d, partial responses at %0d, first at the arbiter %0d, granted %0d, on the pins %0d, %s",
                     phase, q, presp, first, grant_cycle, placed, passed_over(first, grant_cycle));
    if (judgement == SUSPENDED)
      note = {note, $sformatf(", suspended by %s", starved_names(starved_at[(first - 1) % TRACE]))};
    if (judgement == TWO_BOOSTS)
      note = {note, $sformatf(", boost cycles to %s and %s", grant_name({2'd0, pick_at[first % TRACE], 16'd0}),
                              grant_name({2'd0, pick_at[(first + 1) % TRACE], 16'd0}))};
    if (trace_on && judgement != PLAIN)
      $display("%0d %s latency %0d, %s", cycle, judgement_name[judgement], latency, note);
    if (latency > worst[judgement]) begin
      worst[judgement] = latency;
      worst_note[judgement] = $sformatf("AGE_STEP %0d, RETRY_STEP %0d, %s", age_step, retry_step, note);
    end
  endtask

  // BUS AND PARTIAL RESPONSES
  // A snoop seen on the pins in cycle n is answered in cycle n + 8, and its combined response is
  // due in cycle n + 11.
  int          answer_cycle [64];
  int          answer_key [64];
  logic [15:0] answer_retry [64];
  int          expect_cycle [64];
  int          expect_key [64];
  int          expect_queue [64];
  logic [15:0] expect_word [64];
  int          snoops = 0;
  int          snoops_retried = 0;
  int          remote_completions = 0;
  int          done_ops = 0;

  function automatic bit answer_retry_to(int key, logic [65:0] word);
    if (word[65:62] == 4'd15)
      return 1'b0;
    if (planned.exists(key)) begin
      if (planned[key] == 0)
        return 1'b0;
      planned[key]--;
      return 1'b1;
    end
    return chance(retry_permille);
  endfunction

  task automatic watch_bus();
    logic [65:0] word;
    int          index;
    word = snp_data[0];
    if (frst_n && (snp_valid != {4{snp_valid[0]}}
                   || snp_valid[0] && (snp_data[1] != word || snp_data[2] != word || snp_data[3] != word)))
      fail("the four snp copies differ");
    if (frst_n && snp_valid[0]) begin
      int source;
      int key;
      source = int'(word[11:7]);
      key = key_of(source, word[21:12]);
      case (word[1:0])
        KIND_SNOOP: begin
          bit retry;
          if (!live.exists(key))
            fail($sformatf("snoop of source %0d tag %03h, which is not in flight", source, word[21:12]));
          if (word[65:62] != 4'd0) begin
            int q;
            q = int'(word[23:22]);
            if (replay_keys[q].size() == 0 || replay_keys[q][0] != key) begin
              fail($sformatf("replay of source %0d tag %03h from queue %0d out of order", source, word[21:12], q));
            end else begin
              void'(replay_keys[q].pop_front());
              if (empty_of[key])
                judge(key, q, cycle);
            end
            last_replay_placed[q] = cycle;
          end
          retry = answer_retry_to(key, word);
          index = (cycle + PRESP_WINDOW) % 64;
          answer_cycle[index] = cycle + PRESP_WINDOW;
          answer_key[index] = key;
          answer_retry[index] = retry ? 16'd1 << random_below(AGENTS) : 16'd0;
          index = (cycle + PRESP_WINDOW + CRSP_AFTER_PRESP) % 64;
          expect_cycle[index] = cycle + PRESP_WINDOW + CRSP_AFTER_PRESP;
          expect_key[index] = key;
          expect_queue[index] = int'(word[23:22]);
          expect_word[index] = {word[21:12], word[11:7], retry};
          snoops++;
          snoops_retried += retry;
        end
        KIND_CONFIG: begin
          if (source != 0 || word[21:12] != config_word[14:5])
            fail($sformatf("configuration return to source %0d tag %03h", source, word[21:12]));
          config_returned = 1'b1;
        end
        KIND_COMPLETION: begin
          if (!awaiting_completion.exists(key)) begin
            fail($sformatf("remote completion of source %0d tag %03h, which awaits none", source, word[21:12]));
          end else begin
            awaiting_completion.delete(key);
            live_global.delete(key);
            planned.delete(key);
            live.delete(key);
            done_ops++;
            // An operation that the remote side did not complete is issued again.
            if (word[22])
              send(source, 1'b1, line_in_queue(random_below(QUEUES)), 0);
          end
          remote_completions++;
        end
        default: fail($sformatf("bus word of kind 3: %017h", word));
      endcase
    end

    // partial responses sampled at this edge
    index = cycle % 64;
    if (answer_cycle[index] == cycle)
      presp_of[answer_key[index]] = cycle;

    // combined responses
    index = cycle % 64;
    if (frst_n && expect_cycle[index] == cycle) begin
      logic [15:0] combined;
      int          key;
      combined = crsp_data[0];
      key = expect_key[index];
      expect_cycle[index] = -1;
      if (crsp_valid != {4{crsp_valid[0]}} || !crsp_valid[0] || combined != expect_word[index]) begin
        fail($sformatf("combined response %b %04h, expected %04h", crsp_valid[0], combined, expect_word[index]));
      end else if (combined[0]) begin
        int q;
        q = expect_queue[index];
        empty_of[key] = replay_keys[q].size() == 0 && last_replay_placed[q] <= presp_of[key];
        replay_keys[q].push_back(key);
      end else if (combined[5:1] != 5'(LINK_SOURCE)) begin
        if (live_global.exists(key)) begin
          awaiting_completion[key] = 1'b1;
        end else begin
          planned.delete(key);
          live.delete(key);
          done_ops++;
        end
      end
    end else if (frst_n && crsp_valid[0]) begin
      fail($sformatf("combined response %04h with no snoop due", crsp_data[0]));
    end
  endtask

  task automatic drive_partials();
    int index;
    index = (cycle + 1) % 64;
    if (answer_cycle[index] == cycle + 1) begin
      prsp_valid <= 16'hFFFF;
      prsp_retry <= answer_retry[index];
    end else begin
      prsp_valid <= 16'd0;
      prsp_retry <= 16'd0;
    end
  endtask

  always @(posedge fclk) begin
    cycle++;
    if (frst_n)
      sample_arbiter();
    take_requests();
    watch_bus();
  end

  always @(negedge fclk) begin
    drive_requests();
    drive_partials();
  end

  // LINK PARTNER
  // The partner acknowledges every flush request, completes every global operation some edges
  // later, and offers operations of its own once its first acknowledge has left.
  bit          partner_up = 1'b0;
  bit          ack_due = 1'b0;
  logic [3:0]  ack_number;
  logic [63:0] completion_word [$];
  int          completion_due [$];
  bit          partner_live [256];
  int          partner_live_count = 0;
  logic [7:0]  partner_next = 8'd0;
  bit          rx_op_taken;
  bit          rx_rsp_taken;
  bit          rx_rsp_is_ack;
  int          link_ops_out = 0;
  int          link_ops_in = 0;

  always @(posedge lclk) begin
    lcycle++;
    rx_op_taken = lnk_rx_op_valid && lnk_rx_op_ready;
    rx_rsp_taken = lnk_rx_rsp_valid && lnk_rx_rsp_ready;
    if (rx_rsp_taken && rx_rsp_is_ack)
      partner_up = 1'b1;
    if (rx_op_taken)
      link_ops_in++;
    if (link_watched && lnk_tx_op_valid && lnk_tx_op_ready) begin
      completion_word.push_back({51'd0, MESSAGE_COMPLETION, 1'b0, 2'b00, lnk_tx_op_data[52:45]});
      completion_due.push_back(lcycle + 12 + random_below(16));
      link_ops_out++;
    end
    if (link_watched && lnk_tx_rsp_valid && lnk_tx_rsp_ready) begin
      case (lnk_tx_rsp_data[12:11])
        MESSAGE_FLUSH: begin
          ack_due = 1'b1;
          ack_number = lnk_tx_rsp_data[3:0];
        end
        MESSAGE_COMPLETION: begin
          logic [7:0] index;
          index = lnk_tx_rsp_data[7:0];
          if (!partner_live[index] || lnk_tx_rsp_data[10])
            fail($sformatf("link completion %016h", lnk_tx_rsp_data));
          partner_live[index] = 1'b0;
          partner_live_count--;
          planned.delete(key_of(LINK_SOURCE, {2'b00, index}));
          live.delete(key_of(LINK_SOURCE, {2'b00, index}));
          done_ops++;
        end
        default: fail($sformatf("lnk_tx_rsp word %016h", lnk_tx_rsp_data));
      endcase
    end
  end

  always @(negedge lclk) begin
    if (!(lnk_rx_rsp_valid && !rx_rsp_taken)) begin
      rx_rsp_is_ack = 1'b0;
      if (ack_due) begin
        ack_due = 1'b0;
        rx_rsp_is_ack = 1'b1;
        lnk_rx_rsp_valid <= 1'b1;
        lnk_rx_rsp_data <= {51'd0, MESSAGE_ACK, 7'd0, ack_number};
      end else if (completion_word.size() != 0 && completion_due[0] <= lcycle) begin
        lnk_rx_rsp_valid <= 1'b1;
        lnk_rx_rsp_data <= completion_word.pop_front();
        void'(completion_due.pop_front());
      end else begin
        lnk_rx_rsp_valid <= 1'b0;
      end
    end
    rx_rsp_taken = 1'b0;

    // Under the 62 response slots.
    if (!(lnk_rx_op_valid && !rx_op_taken)) begin
      if (partner_up && traffic_on && partner_live_count < 48 && chance(link_op_permille)) begin
        while (partner_live[partner_next])
          partner_next++;
        partner_live[partner_next] = 1'b1;
        partner_live_count++;
        live[key_of(LINK_SOURCE, {2'b00, partner_next})] = cycle;
        lnk_rx_op_valid <= 1'b1;
        lnk_rx_op_data <= {9'd0, 2'b00, partner_next, 5'(random_below(16)), random_word(), 8'(random_word())};
        partner_next++;
      end else begin
        lnk_rx_op_valid <= 1'b0;
      end
    end
    rx_op_taken = 1'b0;
  end

  // STEPS
  task automatic wait_cycles(int n);
    repeat (n) @(negedge fclk);
  endtask

  task automatic configure(logic [7:0] register, logic [15:0] data);
    int start;
    config_word = {data, 1'b1, register, 40'd0, free_tag(0), COMMAND_CONFIG};
    config_returned = 1'b0;
    config_wanted = 1'b1;
    start = cycle;
    while (!config_returned) begin
      if (cycle - start > 3000) begin
        fail($sformatf("configuration write of register %02h not returned", register));
        return;
      end
      wait_cycles(1);
    end
  endtask

  task automatic set_steps(int age, int retry);
    configure(REG_AGE_STEP, 16'(age));
    configure(REG_RETRY_STEP, 16'(retry));
    age_step = age < 32 ? 32 : age;
    retry_step = retry == 0 ? 1 : retry;
  endtask

  function automatic bit agents_idle();
    for (int a = 0; a < AGENTS; a++)
      if (agent_words[a].size() != 0 || req_valid[a])
        return 0;
    return 1;
  endfunction

  task automatic drain();
    int start;
    traffic_on = 1'b0;
    start = cycle;
    while (live.size() != 0 || completion_word.size() != 0 || !agents_idle()) begin
      if (cycle - start > 20000) begin
        fail($sformatf("%0d operations still in flight after %0d cycles", live.size(), cycle - start));
        return;
      end
      wait_cycles(1);
    end
    wait_cycles(20);
  endtask

  // CASES
  // Every agent and the link partner are busy, retries reach every replay queue and global
  // operations bring remote completions, with ageing at its least.
  task automatic mixed_traffic(int round);
    phase = $sformatf("mixed round %0d", round);
    set_steps(32, 1 + round % 7);
    request_permille = 700 + random_below(300);
    global_permille = 100 + random_below(300);
    retry_permille = 100 + random_below(500);
    link_op_permille = 100 + random_below(300);
    traffic_on = 1'b1;
    wait_cycles(4000);
    drain();
  endtask

  // A few operations retried at every placement circulate through the replay queues, each one
  // bypassing into its empty queue and boosted there, so the boosted grants hold off the remote
  // completions and ingress heads until one of them has waited a full age step at level 3.
  task automatic retry_storm(int round, int operations, int retries, int step, int spacing);
    phase = $sformatf("storm round %0d, %0d operations retried %0d times, %0d cycles apart", round, operations, retries, spacing);
    set_steps(32, step);
    request_permille = 1000;
    global_permille = 300;
    retry_permille = 0;
    link_op_permille = 300;
    traffic_on = 1'b1;
    wait_cycles(200);
    for (int k = 0; k < operations; k++) begin
      send(k % AGENTS, 1'b0, line_in_queue(random_below(QUEUES)), retries);
      wait_cycles(spacing);
    end
    wait_cycles(300 + 15 * retries);
    drain();
  endtask

  // Fourteen operations placed in consecutive slots fill every slot with their own boosted
  // replays, 14 cycles apart, until the heads of agents 14 and 15 wait a full age step at level 3
  // and suspend the boost. When the suspension ends, the replays that lost their first cycle to
  // it meet the next arrivals in their second. The queue order below puts queue 3 and queue 2
  // between two lower queues, and 7 slots from their last use so that they are otherwise empty.
  localparam int CASCADE [14] = '{1, 3, 0, 1, 2, 0, 0, 1, 3, 0, 1, 2, 0, 0};

  task automatic cascade_storm(int round, int step, int offset);
    phase = $sformatf("cascade round %0d, background %0d cycles after the storm", round, offset);
    set_steps(32, step);
    request_permille = 1000;
    global_permille = 300;
    retry_permille = 0;
    link_op_permille = 0;
    for (int k = 0; k < 14; k++)
      send(k, 1'b0, line_in_queue(CASCADE[k]), 14);
    wait_cycles(offset);
    traffic_agents = 16'hC000;
    traffic_on = !no_suspension;
    wait_cycles(400);
    drain();
    traffic_agents = 16'hFFFF;
  endtask

  // Bursts of operations from many agents, each retried a few times, so that retries of several
  // queues reach the arbiter in neighbouring cycles. The background is light and nothing ages a
  // full step.
  task automatic retry_bursts(int round, int bursts);
    phase = $sformatf("bursts round %0d", round);
    set_steps(64, 1 + round % 4);
    request_permille = 50;
    global_permille = 100;
    retry_permille = 0;
    link_op_permille = 20;
    traffic_on = 1'b1;
    for (int b = 0; b < bursts; b++) begin
      int size;
      size = 4 + random_below(12);
      for (int k = 0; k < size; k++)
        send(random_below(AGENTS), chance(100), line_in_queue(random_below(QUEUES)), 1 + random_below(4));
      wait_cycles(20 + random_below(40));
    end
    drain();
  endtask

  // RUN
  initial begin
    void'($value$plusargs("period_ns=%f", fclk_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("cascades=%d", cascades));
    no_suspension = $test$plusargs("no_suspension");
    trace_on = $test$plusargs("trace");
    random_state = 32'h6A09E667 ^ (seed * 32'h9E3779B9);
    if (random_state == 0)
      random_state = 1;
    for (int a = 0; a < AGENTS; a++) begin
      req_data[a] = '0;
      next_tag[a] = 10'(random_word());
    end
    for (int i = 0; i < 64; i++) begin
      answer_cycle[i] = -1;
      expect_cycle[i] = -1;
    end
    for (int j = 0; j < JUDGEMENTS; j++) begin
      measured[j] = 0;
      worst[j] = 0;
      worst_note[j] = "none";
    end
    for (int q = 0; q < QUEUES; q++)
      last_replay_placed[q] = -1000;
    fork
      forever #(fclk_period / 2.0) fclk = ~fclk;
      begin
        #(0.237);
        forever #(lclk_period / 2.0) lclk = ~lclk;
      end
    join_none
    if (no_suspension)
      $display("replay-exceptions: fclk %.3f ns, seed %0d, %0d cascade storms, suspension traffic off", fclk_period, seed, cascades);
    else
      $display("replay-exceptions: fclk %.3f ns, seed %0d, %0d retry storms, %0d cascade storms", fclk_period, seed, rounds, cascades);

    // reset
    wait_cycles(10);
    #(0.31);
    lrst_n = 1'b1;
    wait_cycles(2);
    #(0.17);
    frst_n = 1'b1;
    wait_cycles(20);
    link_watched = 1'b1;
    configure(REG_LINK_CTRL, 16'd1);
    wait_cycles(100);
    if (!partner_up)
      fail("no flush request acknowledged after LINK_CTRL.enable was set");

    // A storm of more operations than its 14 slots leaves ingress heads waiting, so only the
    // cascade storm, which fits, runs when the suspension traffic is off.
    if (!no_suspension) begin
      for (int round = 0; round < 3; round++)
        mixed_traffic(round);
      for (int round = 0; round < rounds; round++)
        retry_storm(round, 10 + random_below(8), 8 + random_below(7), 1 + random_below(7), random_below(8));
    end
    for (int round = 0; round < cascades; round++)
      cascade_storm(round, 1 + random_below(3), 10 + random_below(60));
    for (int round = 0; round < 4; round++)
      retry_bursts(round, 50);

    report();
  end

  task automatic report();
    bit reached;
    $display("replay-exceptions: cycles %0d snoops %0d retried %0d done %0d remote completions %0d link operations in %0d out %0d",
             cycle, snoops, snoops_retried, done_ops, remote_completions, link_ops_in, link_ops_out);
    $display("replay-exceptions: boost suspended in %0d cycles", suspended_cycles);
    for (int j = 0; j < JUDGEMENTS; j++)
      $display("replay-exceptions: %-16s %5d retries into an otherwise empty queue, worst %0d cycles",
               judgement_name[j], measured[j], worst[j]);
    if (window_missing != 0)
      $display("replay-exceptions: %0d retries into an otherwise empty queue with no boost window at the arbiter", window_missing);
    $display("replay-exceptions: boost suspended in both boost cycles, %0d retries measured", measured[SUSPENDED]);
    $display("replay-exceptions: both boost cycles taken by boosted retries of two other queues, %0d retries measured", measured[TWO_BOOSTS]);
    $display("worst suspended: %s", worst_note[SUSPENDED]);
    $display("worst two boosts: %s", worst_note[TWO_BOOSTS]);
    if (measured[SUSPENDED] != 0)
      $display("FIGURE replay_latency_suspended_cycles %0d", worst[SUSPENDED]);
    if (measured[TWO_BOOSTS] != 0)
      $display("FIGURE replay_latency_two_boosts_cycles %0d", worst[TWO_BOOSTS]);

    // The figures are listed misses, so only a case not reached or a bench error fails the run.
    reached = measured[SUSPENDED] != 0 && measured[TWO_BOOSTS] != 0;
    if (measured[SUSPENDED] == 0)
      $display("BENCH FAIL: suspended case not reached, no retry measured whose boost cycles fell in a suspension");
    if (measured[TWO_BOOSTS] == 0)
      $display("BENCH FAIL: two-boosts case not reached, no retry measured whose two boost cycles went to boosted retries of two other queues");
    if (errors != 0)
      $display("BENCH FAIL: %0d errors", errors);
    if (!reached || errors != 0)
      $fatal(1, "replay-exceptions failed");
    $display("BENCH PASS");
    $finish;
  endtask

endmodule
