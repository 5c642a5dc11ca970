`timescale 1ns/1ps

package ivh_ref;

  // SIZES AND LATENCIES
  localparam int AGENTS = 16;
  localparam int LINK_SOURCE = 16;
  localparam int QUEUES = 4;
  localparam int QUEUE_CREDITS = 128;
  localparam int TABLE_ENTRIES = 64;
  localparam int RESPONSE_SLOTS = 62;
  localparam int PRESP_WINDOW = 8;
  localparam int CRSP_DELAY = 3;
  localparam int REPLAY_DELAY = 6;
  localparam int REPLAY_BOUND = 7;
  localparam int REPLAY_DEEP = 10;
  localparam int LEVEL_COMPLETION = 4;
  localparam int GENERATIONS = 4;           // link generation, tag bits 9:8 of a snooped link operation
  localparam int SESSION_NUMBERS = 16;      // session number, tag bits 3:0 of a flush message
  localparam int FLUSH_TAG_BITS = 5;        // session number and restart flag

  // CODES
  localparam logic [4:0] CONFIG_COMMAND = 5'h1F;
  localparam logic [1:0] KIND_SNOOP = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;
  localparam logic [1:0] KIND_COMPLETION = 2'd2;
  localparam logic [1:0] MESSAGE_COMPLETION = 2'd0;
  localparam logic [1:0] MESSAGE_FLUSH = 2'd1;
  localparam logic [1:0] MESSAGE_ACK = 2'd2;

  // REGISTER INDICES
  localparam logic [7:0] REG_IDENT = 8'h00;
  localparam logic [7:0] REG_RETRY_STEP = 8'h01;
  localparam logic [7:0] REG_AGE_STEP = 8'h02;
  localparam logic [7:0] REG_AGENT_MASK = 8'h03;
  localparam logic [7:0] REG_LINK_CTRL = 8'h04;
  localparam logic [7:0] REG_MISSING = 8'h05;
  localparam logic [7:0] REG_UNEXPECTED = 8'h06;
  localparam logic [7:0] REG_RETRIES = 8'h07;
  localparam logic [7:0] REG_SNOOPS = 8'h08;
  localparam logic [7:0] REG_LINK_STATUS = 8'h09;
  localparam logic [15:0] IDENT_VALUE = 16'h1A07;

  // WORD FORMATS
  typedef struct packed {
    logic [15:0] data;
    logic        write;
    logic [7:0]  index;
    logic [39:0] address;
    logic [9:0]  tag;
    logic [4:0]  command;
  } request_t;

  typedef struct packed {
    logic [3:0]  count;
    logic [39:0] address;
    logic [9:0]  tag;
    logic [4:0]  source;
    logic [4:0]  command;
    logic [1:0]  kind;
  } bus_t;

  typedef struct packed {
    logic [9:0] tag;
    logic [4:0] source;
    logic       retry;
  } crsp_t;

  typedef struct packed {
    logic [8:0]  zero;
    logic [9:0]  tag;
    logic [4:0]  command;
    logic [39:0] address;
  } link_op_t;

  typedef struct packed {
    logic [50:0] zero;
    logic [1:0]  message;
    logic        retry;
    logic [9:0]  tag;
  } link_rsp_t;

  // FLUSH MESSAGES
  function automatic int flush_number(link_rsp_t word);
    return int'(word.tag[3:0]);
  endfunction

  function automatic bit flush_restart(link_rsp_t word);
    return word.tag[4];
  endfunction

  function automatic link_rsp_t flush_word(logic [1:0] message, int number, bit restart);
    link_rsp_t word;
    word = '0;
    word.message = message;
    word.tag = {5'd0, restart, 4'(number)};
    return word;
  endfunction

  // RULES
  function automatic bit is_config(logic [4:0] command);
    return command == CONFIG_COMMAND;
  endfunction

  function automatic bit is_global(logic [4:0] command);
    return command[4] && command != CONFIG_COMMAND;
  endfunction

  function automatic int queue_of(logic [39:0] address);
    return int'(address[1:0]);
  endfunction

  function automatic int next_count(int count);
    return count >= 15 ? 15 : count + 1;
  endfunction

  function automatic int step_of(logic [2:0] step);
    return step == 3'd0 ? 1 : int'(step);
  endfunction

  function automatic int age_of(logic [7:0] age);
    return age < 8'd32 ? 32 : int'(age);
  endfunction

  function automatic int replay_level(int count, logic [2:0] step);
    int level;
    level = 1 + count / step_of(step);
    return level > 3 ? 3 : level;
  endfunction

  // Highest level that a head can have reached after waiting this long.
  function automatic int aged_level(int base, int waited, logic [7:0] age);
    int level;
    if (base >= 3)
      return base;
    level = base + (waited < 0 ? 0 : waited) / age_of(age);
    return level > 3 ? 3 : level;
  endfunction

  function automatic int ones(logic [15:0] bits);
    int n;
    n = 0;
    for (int i = 0; i < 16; i++)
      n += int'(bits[i]);
    return n;
  endfunction

  // CONFIGURATION REGISTERS
  class ivh_ref_regs;
    logic [2:0]  retry_step;
    logic [7:0]  age_step;
    logic [15:0] agent_mask;
    logic [1:0]  link_ctrl;
    logic [15:0] missing;
    logic [15:0] unexpected;
    logic [15:0] retried;
    logic [15:0] snoops;

    function new();
      reset();
    endfunction

    function void reset();
      retry_step = 3'd1;
      age_step = 8'd64;
      agent_mask = 16'hFFFF;
      link_ctrl = 2'd0;
      missing = 16'd0;
      unexpected = 16'd0;
      retried = 16'd0;
      snoops = 16'd0;
    endfunction

    function logic [15:0] read(logic [7:0] index, logic [2:0] link_status);
      case (index)
        REG_IDENT:       return IDENT_VALUE;
        REG_RETRY_STEP:  return {13'd0, retry_step};
        REG_AGE_STEP:    return {8'd0, age_step};
        REG_AGENT_MASK:  return agent_mask;
        REG_LINK_CTRL:   return {14'd0, link_ctrl};
        REG_MISSING:     return missing;
        REG_UNEXPECTED:  return unexpected;
        REG_RETRIES:     return retried;
        REG_SNOOPS:      return snoops;
        REG_LINK_STATUS: return {13'd0, link_status};
        default:         return 16'd0;
      endcase
    endfunction

    // A write takes effect in its slot, and the return carries the new value.
    function logic [15:0] access(logic [7:0] index, logic write, logic [15:0] data, logic [2:0] link_status);
      if (write) begin
        case (index)
          REG_RETRY_STEP: retry_step = data[2:0];
          REG_AGE_STEP:   age_step = data[7:0];
          REG_AGENT_MASK: agent_mask = data;
          REG_LINK_CTRL:  link_ctrl = data[1:0];
          REG_MISSING:    missing = 16'd0;
          REG_UNEXPECTED: unexpected = 16'd0;
          REG_RETRIES:    retried = 16'd0;
          REG_SNOOPS:     snoops = 16'd0;
          default: ;
        endcase
      end
      return read(index, link_status);
    endfunction

    function void add_missing(int n);
      int sum;
      sum = int'(missing) + n;
      missing = sum > 16'hFFFF ? 16'hFFFF : 16'(sum);
    endfunction

    function void add_unexpected(int n);
      int sum;
      sum = int'(unexpected) + n;
      unexpected = sum > 16'hFFFF ? 16'hFFFF : 16'(sum);
    endfunction

    function void add_retry();
      if (retried != 16'hFFFF)
        retried = retried + 16'd1;
    endfunction

    function void add_snoop();
      snoops = snoops + 16'd1;
    endfunction
  endclass

  // OPERATION RECORD
  class ivh_ref_op;
    int          id;
    int          source;
    logic [4:0]  command;
    logic [9:0]  tag;               // as snooped
    logic [9:0]  link_tag;          // as received on the link
    logic [39:0] address;
    bit          configuration;
    logic [7:0]  index;
    logic        write;
    logic [15:0] data;
    bit          global_op;
    int          accepted;
    int          count;             // retry count of its next placement
    int          placements;
    int          placed;
    int          presp;
    int          head_since;        // the cycle it may have become its queue's head
    bit          queue_empty;       // found its replay queue otherwise empty
    bit          second;            // second of two back-to-back retries into an empty queue
    bit          bypassed;          // found at most two entries ahead, none of them through the SRAM
    logic [15:0] mask;              // agent mask at its last placement
    int          retries_planned;   // placements that the agents answer with retry
    int          done;
    bit          local_completion;  // link disabled at done: completed without the link
    bit          may_complete_locally;
    bit          disrupted;         // a link reset or flush met it, so a retry completion is allowed
    int          table_index;
    int          epoch;
    int          answer;            // remote answer: -1 none, 0 done, 1 retry
    int          answered;
    bit          completed;
    bit          may_vanish;        // received on the link before an lclk reset emptied the FIFOs
    bit          before_flush;      // received on the link before the partner's last flush request
    int          passed_completions; // slots taken from it by remote completions while it was due
    int          passed_replays;     // by replay heads of its level or above
    int          passed_others;      // by aged ingress or link heads

    function new(int id_value);
      id = id_value;
      count = 0;
      placements = 0;
      placed = -1;
      presp = -1;
      queue_empty = 0;
      retries_planned = 0;
      done = -1;
      table_index = -1;
      epoch = -1;
      answer = -1;
      answered = -1;
    endfunction

    function string name();
      return $sformatf("op %0d (source %0d tag %03h address %010h command %02h)", id, source, tag, address, command);
    endfunction
  endclass

  // EXPECTED LINK WORD
  class ivh_ref_expect;
    ivh_ref_op op;
    bit        may_drop;
    bit        must_drop;
  endclass

  // HUB MODEL
  class ivh_ref_hub;
    ivh_ref_regs regs;
    int          now;                      // fclk cycle
    int          errors;
    int          next_id;
    int          max_errors = 20;
    bit          trace;

    ivh_ref_op   ingress[AGENTS][$];
    ivh_ref_op   link_ops[$];
    ivh_ref_op   replay[QUEUES][$];
    int          last_replay_placed[QUEUES];
    int          starved_until;            // a starved head just left, and its flag may still be seen
    int          ingress_last[AGENTS];     // last first placement of each agent
    int          link_last;                // last first placement of a link operation
    int          queue_credits[QUEUES];
    ivh_ref_op   awaiting[int];            // global operations from first grant to remote completion
    ivh_ref_op   sent_ops[int];            // by table index
    ivh_ref_expect tx_ops[$];              // done global operations, in done order
    ivh_ref_expect tx_completions[$];      // done link operations, in done order
    ivh_ref_op   dropped_completions[$];
    ivh_ref_op   link_live[int];           // link operations taken and not yet done, by id

    // link state as the bench knows it
    bit          link_down;                // enabled but in lclk reset or flushing
    bit          link_reset;               // lclk domain in reset
    int          unsettled_until;          // cycle before which the fclk side may still see an older state
    int          enable_changed;           // cycle of the last LINK_CTRL.enable change
    int          generation;               // expected tag bits 9:7 of link operations, -1 unknown
    bit          flush_pending;            // a partner flush request taken, its acknowledge not yet sent
    int          epoch;                    // expected tag bit 6 of outgoing operations, -1 unknown
    logic [2:0]  link_status;
    logic [2:0]  link_status_care;         // LINK_STATUS bits that the bench can predict

    // figures
    int          worst_crsp;
    int          worst_replay;
    int          replays_measured;
    int          replays_over_bound;
    int          snoop_slots;
    int          completions_placed;
    int          counter_reads_skipped;

    // last events that move the counters
    int          last_counter_event;
    int          last_snoop_placed;

    function new();
      regs = new();
      errors = 0;
      next_id = 0;
      worst_crsp = 0;
      worst_replay = 0;
      replays_measured = 0;
      replays_over_bound = 0;
      snoop_slots = 0;
      completions_placed = 0;
      counter_reads_skipped = 0;
      reset();
    endfunction

    function void error(string message);
      errors++;
      $display("ERROR cycle %0d: %s", now, message);
      if (errors >= max_errors) begin
        $display("BENCH FAIL: %0d errors, stopping", errors);
        $finish;
      end
    endfunction

    // An fclk reset clears everything that the hub holds.
    function void reset();
      regs.reset();
      for (int a = 0; a < AGENTS; a++) begin
        ingress[a].delete();
        ingress_last[a] = -1000;
      end
      link_ops.delete();
      link_last = -1000;
      for (int q = 0; q < QUEUES; q++) begin
        replay[q].delete();
        last_replay_placed[q] = -1000;
        queue_credits[q] = QUEUE_CREDITS;
      end
      awaiting.delete();
      sent_ops.delete();
      tx_ops.delete();
      tx_completions.delete();
      link_live.delete();
      link_down = 0;
      link_reset = 0;
      unsettled_until = 0;
      enable_changed = -1000;
      generation = -1;
      flush_pending = 0;
      epoch = -1;
      link_status = 3'd0;
      link_status_care = 3'b111;
      last_counter_event = -1000;
      starved_until = -1000;
      last_snoop_placed = -1000;
    endfunction

    // REQUESTS
    function ivh_ref_op accept_request(int agent, request_t word);
      ivh_ref_op op;
      op = new(next_id++);
      op.source = agent;
      op.command = word.command;
      op.tag = word.tag;
      op.link_tag = word.tag;
      op.address = word.address;
      op.configuration = is_config(word.command);
      op.index = word.index;
      op.write = word.write;
      op.data = word.data;
      op.global_op = is_global(word.command);
      op.accepted = now;
      ingress[agent].push_back(op);
      return op;
    endfunction

    function ivh_ref_op accept_link_op(link_op_t word);
      ivh_ref_op op;
      op = new(next_id++);
      op.source = LINK_SOURCE;
      op.command = word.command;
      op.link_tag = word.tag;
      op.tag = word.tag;
      op.address = word.address;
      op.accepted = now;
      link_ops.push_back(op);
      link_live[op.id] = op;
      return op;
    endfunction

    // Highest level that the operation on the bus can have had at its grant.
    function int placed_level(bus_t word, ivh_ref_op op);
      if (word.kind == KIND_COMPLETION)
        return LEVEL_COMPLETION;
      if (op == null)
        return LEVEL_COMPLETION;
      if (word.kind == KIND_SNOOP && op.placements > 1)
        return aged_level(replay_level(op.count, regs.retry_step), now - op.head_since, regs.age_step);
      return aged_level(0, now - op.accepted, regs.age_step);
    endfunction

    // A replay head that is due must be on the bus unless an operation of its level or above takes the slot.
    function void check_priority(bus_t word, bit valid, ivh_ref_op placed);
      for (int q = 0; q < QUEUES; q++) begin
        ivh_ref_op head;
        int level;
        if (replay[q].size() == 0)
          continue;
        head = replay[q][0];
        if (head == placed)
          continue;
        level = replay_level(head.count, regs.retry_step);
        if (now < head_eligible(q)) begin
          if (in_boost_window(q) && valid && !(word.kind == KIND_SNOOP && placed != null && placed.placements > 1)
              && !boost_may_be_suspended(head) && !higher_replay_may_compete(head, level))
            error($sformatf("%s, through the bypass, lost its first cycle at the head (%0d) to kind %0d source %0d",
                            head.name(), now, word.kind, word.source));
          continue;
        end
        if (valid && word.kind == KIND_COMPLETION)
          head.passed_completions++;
        else if (valid && word.kind == KIND_SNOOP && placed != null && placed.placements > 1)
          head.passed_replays++;
        else if (valid)
          head.passed_others++;
        if (!valid)
          error($sformatf("bus idle while replay head %s at level %0d waits since cycle %0d", head.name(), level, head_eligible(q)));
        else if (placed_level(word, placed) < level)
          error($sformatf("%s at level %0d lost cycle %0d to a lower level (kind %0d source %0d count %0d)",
                          head.name(), level, now, word.kind, word.source, word.count));
        else if (in_boost_window(q) && !boost_may_be_suspended(head)
                 && !higher_replay_may_compete(head, level)
                 && !(word.kind == KIND_SNOOP && placed != null && placed.placements > 1))
          error($sformatf("%s, through the bypass, lost cycle %0d of its first two at the head to kind %0d source %0d",
                          head.name(), now, word.kind, word.source));
      end
    endfunction

    // A retry that bypassed the SRAM reaches the head 6 cycles after its partial responses, or the
    // cycle after the entry before it left, and wins its first two cycles there.
    function bit in_boost_window(int q);
      ivh_ref_op head;
      int        first;
      head = replay[q][0];
      if (!head.bypassed)
        return 0;
      first = later(head.presp + REPLAY_DELAY, last_replay_placed[q] + 1);
      return now >= first && now <= first + 1;
    endfunction

    // A retry that went straight into its empty queue beats everything but replay heads of its level
    // or above in its first two cycles, unless some head or completion has waited a full age step at
    // the top of its range. The bench cannot see those waits, so it allows the suspension whenever
    // one may have happened.
    function bit boost_may_be_suspended(ivh_ref_op head);
      int age;
      age = age_of(regs.age_step);
      if (now <= starved_until)
        return suspended_by(head);
      for (int a = 0; a < AGENTS; a++)
        if (ingress[a].size() != 0 && now - later(ingress[a][0].accepted, ingress_last[a]) >= 4 * age)
          return suspended_by(ingress[a][0]);
      foreach (link_ops[i])
        if (!link_ops[i].may_vanish) begin
          if (now - later(link_ops[i].accepted, link_last) >= 4 * age)
            return suspended_by(link_ops[i]);
          break;
        end
      for (int q = 0; q < QUEUES; q++)
        if (replay[q].size() != 0 && replay[q][0] != head && now - later(replay[q][0].presp, last_replay_placed[q]) >= age)
          return suspended_by(replay[q][0]);
      foreach (awaiting[key]) begin
        ivh_ref_op op;
        op = awaiting[key];
        if (op.answer >= 0 && now - op.answered >= age)
          return suspended_by(op);
        if (op.done >= 0 && (op.local_completion || op.may_complete_locally || op.disrupted) && now - op.done >= age)
          return suspended_by(op);
      end
      return 0;
    endfunction

    // Another queue's head may be at the arbiter from 6 cycles after its partial responses. Entries
    // granted in the last three cycles are still listed, so the first four of each queue are
    // considered, each at the highest level that ageing can have given it.
    function bit higher_replay_may_compete(ivh_ref_op head, int level);
      for (int q = 0; q < QUEUES; q++)
        foreach (replay[q][i]) begin
          ivh_ref_op other;
          int        since;
          if (i >= 4)
            break;
          other = replay[q][i];
          if (other == head || now < other.presp + REPLAY_DELAY)
            continue;
          since = later(other.presp, last_replay_placed[q] - 4);
          if (aged_level(replay_level(other.count, regs.retry_step), now - since, regs.age_step) > level)
            return 1;
        end
      return 0;
    endfunction

    function int later(int a, int b);
      return a > b ? a : b;
    endfunction

    function bit suspended_by(ivh_ref_op op);
      if (trace)
        $display("%0d boost may be suspended by the wait of %s", now, op.name());
      return 1;
    endfunction

    // A head that found its queue empty is due 6 cycles after its partial responses, and the second
    // of two back-to-back retries within 7. An entry deeper in the queue has been through the SRAM,
    // so it is held only to the one-per-cycle drain once 10 cycles have passed.
    function int head_eligible(int q);
      ivh_ref_op head;
      int        due;
      head = replay[q][0];
      if (head.queue_empty)
        return head.presp + REPLAY_DELAY;
      due = head.presp + (head.second ? REPLAY_BOUND : REPLAY_DEEP);
      if (last_replay_placed[q] + 1 > due)
        due = last_replay_placed[q] + 1;
      return due;
    endfunction

    // BUS SLOTS
    function ivh_ref_op place(bus_t word);
      ivh_ref_op op;
      int q;
      op = null;
      case (word.kind)
        KIND_SNOOP: begin
          if (word.count == 4'd0 && word.source < LINK_SOURCE) begin
            if (ingress[word.source].size() == 0) begin
              error($sformatf("snoop from agent %0d tag %03h with nothing accepted", word.source, word.tag));
              return null;
            end
            op = ingress[word.source][0];
            if (op.configuration || op.tag != word.tag || op.address != word.address || op.command != word.command) begin
              error($sformatf("snoop source %0d tag %03h address %010h command %02h, expected %s",
                              word.source, word.tag, word.address, word.command, op.name()));
              return null;
            end
            void'(ingress[word.source].pop_front());
            if (now - later(op.accepted, ingress_last[word.source]) >= 4 * age_of(regs.age_step))
              starved_until = now + 2;
            ingress_last[word.source] = now;
            first_grant(op);
          end else if (word.count == 4'd0 && word.source == LINK_SOURCE) begin
            forever begin
              if (link_ops.size() == 0) begin
                error($sformatf("link snoop tag %03h address %010h with nothing received", word.tag, word.address));
                return null;
              end
              op = link_ops[0];
              if (op.link_tag[7:0] == word.tag[7:0] && op.address == word.address && op.command == word.command)
                break;
              if (!op.may_vanish) begin
                error($sformatf("link snoop tag %03h address %010h command %02h, expected %s",
                                word.tag, word.address, word.command, op.name()));
                return null;
              end
              void'(link_ops.pop_front());
            end
            if (link_reset && now >= unsettled_until)
              error($sformatf("first grant of %s while the lclk domain is in reset", op.name()));
            if (generation < 0)
              generation = int'(word.tag[9:8]);
            else if (now >= unsettled_until && !flush_pending && int'(word.tag[9:8]) != generation
                     && !(op.before_flush && int'(word.tag[9:8]) == (generation + GENERATIONS - 1) % GENERATIONS))
              error($sformatf("link snoop tag %03h carries generation %0d, expected %0d", word.tag, word.tag[9:8], generation));
            op.tag = word.tag;
            void'(link_ops.pop_front());
            if (now - later(op.accepted, link_last) >= 4 * age_of(regs.age_step))
              starved_until = now + 2;
            link_last = now;
            first_grant(op);
          end else if (word.count != 4'd0 && word.source <= LINK_SOURCE) begin
            q = queue_of(word.address);
            if (replay[q].size() == 0) begin
              error($sformatf("replay from queue %0d (source %0d tag %03h count %0d) with the queue empty",
                              q, word.source, word.tag, word.count));
              return null;
            end
            op = replay[q][0];
            if (op.source != int'(word.source) || op.tag != word.tag || op.address != word.address
                || op.command != word.command || op.count != int'(word.count)) begin
              error($sformatf("replay source %0d tag %03h address %010h command %02h count %0d, expected %s count %0d",
                              word.source, word.tag, word.address, word.command, word.count, op.name(), op.count));
              return null;
            end
            void'(replay[q].pop_front());
            // It has aged only as the head, from the grant of the entry before it (3 cycles before
            // that entry reached the bus, plus one of margin).
            op.head_since = later(op.presp, last_replay_placed[q] - 4);
            if (now - later(op.presp, last_replay_placed[q]) >= age_of(regs.age_step))
              starved_until = now + 2;
            last_replay_placed[q] = now;
            if (op.queue_empty) begin
              int latency;
              latency = now - op.presp;
              replays_measured++;
              if (latency > worst_replay)
                worst_replay = latency;
              // Over the bound is legal only when operations of its level or above took the slots,
              // which check_priority has judged cycle by cycle.
              if (latency > REPLAY_BOUND) begin
                replays_over_bound++;
                $display("note cycle %0d: %s back on the bus %0d cycles after its partial responses, passed over by %0d remote completions, %0d replays and %0d others",
                         now, op.name(), latency, op.passed_completions, op.passed_replays, op.passed_others);
              end
            end
            op.passed_completions = 0;
            op.passed_replays = 0;
            op.passed_others = 0;
          end else begin
            error($sformatf("snoop word with source %0d", word.source));
            return null;
          end
          op.placements++;
          op.placed = now;
          op.mask = regs.agent_mask;
          regs.add_snoop();
          snoop_slots++;
          last_snoop_placed = now;
        end

        KIND_CONFIG: begin
          logic [15:0] value;
          if (word.source >= LINK_SOURCE || ingress[word.source].size() == 0) begin
            error($sformatf("configuration return to source %0d tag %03h with nothing accepted", word.source, word.tag));
            return null;
          end
          op = ingress[word.source][0];
          if (!op.configuration || op.tag != word.tag) begin
            error($sformatf("configuration return to source %0d tag %03h, expected %s", word.source, word.tag, op.name()));
            return null;
          end
          void'(ingress[word.source].pop_front());
          if (now - later(op.accepted, ingress_last[word.source]) >= 4 * age_of(regs.age_step))
            starved_until = now + 2;
          ingress_last[word.source] = now;
          op.placements = 1;
          op.placed = now;
          if (word.count != 4'd0 || word.address[39:16] != 24'd0 || word.command != CONFIG_COMMAND)
            error($sformatf("configuration return word %017h carries stray bits", word));
          value = regs.access(op.index, op.write, op.data, link_status);
          if (!config_value_known(op.index))
            counter_reads_skipped++;
          else if ((word.address[15:0] ^ value) & (op.index == REG_LINK_STATUS ? {13'd0, link_status_care} : 16'hFFFF))
            error($sformatf("configuration %s of register %02h by agent %0d returned %04h, expected %04h",
                            op.write ? "write" : "read", op.index, op.source, word.address[15:0], value));
        end

        KIND_COMPLETION: begin
          int key;
          key = int'(word.source) * 1024 + int'(word.tag);
          if (!awaiting.exists(key)) begin
            error($sformatf("remote completion to source %0d tag %03h that nothing awaits", word.source, word.tag));
            return null;
          end
          op = awaiting[key];
          if (word.command != 5'd0 || word.count != 4'd0 || word.address[39:1] != 39'd0)
            error($sformatf("remote completion word %017h carries stray bits", word));
          check_completion(op, word.address[0]);
          awaiting.delete(key);
          op.completed = 1;
          completions_placed++;
        end

        default: begin
          error($sformatf("bus word of kind 3: %017h", word));
          return null;
        end
      endcase
      return op;
    endfunction

    function bit config_value_known(logic [7:0] index);
      case (index)
        REG_MISSING, REG_UNEXPECTED, REG_RETRIES:
          return now - last_counter_event > 12;
        REG_SNOOPS:
          return now - last_snoop_placed > 4;
        REG_LINK_STATUS:
          return now >= unsettled_until;
        default:
          return 1;
      endcase
    endfunction

    function void first_grant(ivh_ref_op op);
      int q;
      q = queue_of(op.address);
      queue_credits[q]--;
      if (queue_credits[q] < 0)
        error($sformatf("replay queue %0d has %0d operations holding credits", q, QUEUE_CREDITS - queue_credits[q]));
      if (op.global_op) begin
        int key;
        key = op.source * 1024 + int'(op.tag);
        if (awaiting.exists(key))
          error($sformatf("%s granted while an operation with its source and tag awaits completion", op.name()));
        awaiting[key] = op;
        if (awaiting.size() > TABLE_ENTRIES)
          error($sformatf("%0d global operations outstanding, the table has %0d", awaiting.size(), TABLE_ENTRIES));
        if (link_down && now >= unsettled_until && regs.link_ctrl[0])
          error($sformatf("first grant of %s while the link is down", op.name()));
      end
    endfunction

    function void check_completion(ivh_ref_op op, bit retry);
      if (op.done < 0) begin
        error($sformatf("remote completion of %s before it was combined as done", op.name()));
        return;
      end
      // An enable change executes some stages before the pins show its slot.
      if (op.local_completion) begin
        if (retry && !(op.done >= enable_changed - 8 && op.done <= enable_changed + 8))
          error($sformatf("%s completed as retry with the link disabled", op.name()));
        return;
      end
      if (op.may_complete_locally && !retry)
        return;
      if (op.answer >= 0) begin
        if (!op.disrupted && retry != bit'(op.answer))
          error($sformatf("%s completed with retry %0d, the remote side answered %0d", op.name(), retry, op.answer));
        else if (op.disrupted && !retry && op.answer != 0)
          error($sformatf("%s completed as done, the remote side answered retry", op.name()));
        return;
      end
      if (!retry)
        error($sformatf("%s completed as done before the remote side answered", op.name()));
      else if (!op.disrupted)
        error($sformatf("%s completed as retry with no answer and no link reset or flush", op.name()));
    endfunction

    // PARTIAL AND COMBINED RESPONSES
    // Expected combined response of a snoop slot, from the partial responses given.
    function crsp_t combine(ivh_ref_op op, logic [15:0] valid, logic [15:0] retry);
      crsp_t result;
      logic [15:0] missing;
      logic [15:0] stray;
      missing = op.mask & ~valid;
      stray = ~op.mask & valid;
      regs.add_missing(ones(missing));
      regs.add_unexpected(ones(stray));
      if (missing != 16'd0 || stray != 16'd0)
        last_counter_event = now;
      result.retry = |(op.mask & (retry | ~valid));
      result.source = 5'(op.source);
      result.tag = op.tag;
      op.presp = now;
      return result;
    endfunction

    // Partial responses in a cycle with no snoop slot due.
    function void stray(logic [15:0] valid);
      if (valid != 16'd0) begin
        regs.add_unexpected(ones(valid));
        last_counter_event = now;
      end
    endfunction

    // The combined response is on the pins: a retry goes to its replay queue, a done operation
    // returns its credits and goes on to the link where it must.
    function void combined(ivh_ref_op op, bit retry);
      int q;
      q = queue_of(op.address);
      if (now - op.presp > worst_crsp)
        worst_crsp = now - op.presp;
      if (retry) begin
        regs.add_retry();
        last_counter_event = now;
        op.queue_empty = replay[q].size() == 0 && last_replay_placed[q] <= op.presp;
        op.bypassed = replay[q].size() <= 2;
        foreach (replay[q][i])
          if (!replay[q][i].bypassed)
            op.bypassed = 0;
        op.second = (replay[q].size() == 0 && !op.queue_empty) || (replay[q].size() == 1 && replay[q][0].queue_empty);
        op.count = next_count(op.count);
        replay[q].push_back(op);
        if (trace)
          $display("%0d retry %s into queue %0d behind %0d, %s", now, op.name(), q, replay[q].size() - 1,
                   op.queue_empty ? "queue empty" : "queue busy");
        return;
      end
      queue_credits[q]++;
      op.done = now;
      if (op.source == LINK_SOURCE) begin
        ivh_ref_expect expect_word;
        bit            stale;
        stale = !flush_pending && generation >= 0 && int'(op.tag[9:8]) != generation;
        link_live.delete(op.id);
        expect_word = new();
        expect_word.op = op;
        expect_word.may_drop = link_reset || stale || op.before_flush || flush_pending || now < unsettled_until;
        expect_word.must_drop = (link_reset || stale || op.before_flush) && !flush_pending && now >= unsettled_until;
        tx_completions.push_back(expect_word);
      end else if (op.global_op) begin
        if (!regs.link_ctrl[0] && now >= unsettled_until) begin
          op.local_completion = 1;
        end else begin
          ivh_ref_expect expect_word;
          expect_word = new();
          expect_word.op = op;
          expect_word.may_drop = link_down || now < unsettled_until || !regs.link_ctrl[0];
          if (flush_pending)
            op.disrupted = 1;
          expect_word.must_drop = link_reset && now >= unsettled_until;
          if (expect_word.may_drop)
            op.disrupted = 1;
          op.may_complete_locally = !regs.link_ctrl[0] || now < unsettled_until;
          tx_ops.push_back(expect_word);
        end
      end
    endfunction

    // LINK
    // A global operation leaves on lnk_tx_op.
    function ivh_ref_op link_op_sent(link_op_t word);
      ivh_ref_op op;
      int index;
      if (word.zero != 9'd0 || word.tag[9:8] != 2'd0)
        error($sformatf("outgoing link operation %016h carries stray bits", word));
      forever begin
        if (tx_ops.size() == 0) begin
          error($sformatf("outgoing link operation %016h that no done global operation explains", word));
          return null;
        end
        op = tx_ops[0].op;
        if (op.address == word.address && op.command == word.command && !tx_ops[0].must_drop)
          break;
        if (!tx_ops[0].may_drop) begin
          error($sformatf("outgoing link operation %016h, expected %s", word, op.name()));
          return null;
        end
        op.disrupted = 1;
        void'(tx_ops.pop_front());
      end
      void'(tx_ops.pop_front());
      index = int'(word.tag[5:0]);
      if (sent_ops.exists(index) && !sent_ops[index].completed)
        error($sformatf("table index %0d sent for %s while %s still holds it", index, op.name(), sent_ops[index].name()));
      // The epoch holds for a whole session.
      if (epoch >= 0 && !op.disrupted && int'(word.tag[7:6]) != epoch)
        error($sformatf("%s sent with epoch %0d, the session's operations carry %0d", op.name(), word.tag[7:6], epoch));
      if (epoch < 0 && !op.disrupted)
        epoch = int'(word.tag[7:6]);
      op.table_index = index;
      op.epoch = int'(word.tag[7:6]);
      sent_ops[index] = op;
      return op;
    endfunction

    // The remote side's answer has been taken by the hub. Returns the operation, or null for a stale tag.
    function ivh_ref_op link_answer(logic [9:0] tag, bit retry);
      ivh_ref_op op;
      int index;
      index = int'(tag[5:0]);
      if (!sent_ops.exists(index))
        return null;
      op = sent_ops[index];
      if (op.completed || op.answer >= 0 || op.epoch != int'(tag[7:6]))
        return null;
      op.answer = int'(retry);
      op.answered = now;
      return op;
    endfunction

    // A completion of a link operation leaves on lnk_tx_rsp.
    function ivh_ref_op link_completion_sent(link_rsp_t word);
      ivh_ref_op op;
      if (word.zero != 51'd0 || word.retry || word.tag[9:8] != 2'd0)
        error($sformatf("outgoing completion %016h carries stray bits", word));
      forever begin
        if (tx_completions.size() == 0) begin
          if (trace)
            foreach (dropped_completions[i])
              $display("dropped earlier: %s", dropped_completions[i].name());
          error($sformatf("outgoing completion %016h that no done link operation explains", word));
          return null;
        end
        op = tx_completions[0].op;
        if (op.link_tag[7:0] == word.tag[7:0] && !tx_completions[0].must_drop)
          break;
        if (op.link_tag[7:0] == word.tag[7:0] && op.before_flush) begin
          error($sformatf("completion %016h of %s, received before the partner's flush request, sent after the acknowledge",
                          word, op.name()));
          void'(tx_completions.pop_front());
          return op;
        end
        if (!tx_completions[0].may_drop) begin
          error($sformatf("outgoing completion %016h, expected one for %s", word, op.name()));
          return null;
        end
        void'(tx_completions.pop_front());
        if (trace)
          dropped_completions.push_back(op);
      end
      void'(tx_completions.pop_front());
      if (op.before_flush && !flush_pending)
        error($sformatf("completion %016h of %s, received before the partner's flush request, sent after the acknowledge",
                        word, op.name()));
      return op;
    endfunction

    // A reset or flush met the link: every table entry may now be answered with retry.
    function void disrupt(int settle);
      foreach (awaiting[key])
        awaiting[key].disrupted = 1;
      foreach (tx_ops[i]) begin
        tx_ops[i].may_drop = 1;
        tx_ops[i].op.disrupted = 1;
      end
      foreach (tx_completions[i])
        tx_completions[i].may_drop = 1;
      if (now + settle > unsettled_until)
        unsettled_until = now + settle;
    endfunction

    // The hub answers a partner flush request when it has room for the acknowledge, so the new epoch
    // and generation are certain only once the acknowledge has left.
    function void partner_flush_taken();
      disrupt(24);
      flush_pending = 1;
      foreach (link_live[id])
        link_live[id].before_flush = 1;
    endfunction

    // Called once for every request that the acknowledge covers.
    function void partner_flush_acknowledged();
      disrupt(24);
      flush_pending = 0;
      epoch = -1;
      if (generation >= 0)
        generation = (generation + 1) % GENERATIONS;
    endfunction

    // An lclk reset empties the link FIFOs, so link operations not yet snooped are gone.
    function void link_fifos_emptied();
      foreach (link_ops[i])
        link_ops[i].may_vanish = 1;
    endfunction

    // IDLE
    function bit idle();
      for (int a = 0; a < AGENTS; a++)
        if (ingress[a].size() != 0)
          return 0;
      for (int q = 0; q < QUEUES; q++)
        if (replay[q].size() != 0)
          return 0;
      foreach (link_ops[i])
        if (!link_ops[i].may_vanish)
          return 0;
      return awaiting.size() == 0;
    endfunction

    function int pending_link_words();
      int n;
      n = 0;
      foreach (tx_ops[i])
        if (!tx_ops[i].may_drop)
          n++;
      foreach (tx_completions[i])
        if (!tx_completions[i].may_drop)
          n++;
      return n;
    endfunction

    function void report_leftovers();
      for (int a = 0; a < AGENTS; a++)
        foreach (ingress[a][i])
          error($sformatf("%s accepted and never placed", ingress[a][i].name()));
      for (int q = 0; q < QUEUES; q++)
        foreach (replay[q][i])
          error($sformatf("%s retried and never replayed", replay[q][i].name()));
      foreach (link_ops[i])
        if (!link_ops[i].may_vanish)
          error($sformatf("%s received and never snooped", link_ops[i].name()));
      foreach (awaiting[key])
        error($sformatf("%s never got its remote completion", awaiting[key].name()));
      foreach (tx_ops[i])
        if (!tx_ops[i].may_drop)
          error($sformatf("%s never sent to the remote side", tx_ops[i].op.name()));
      foreach (tx_completions[i])
        if (!tx_completions[i].may_drop)
          error($sformatf("completion of %s never sent", tx_completions[i].op.name()));
    endfunction
  endclass

endpackage
