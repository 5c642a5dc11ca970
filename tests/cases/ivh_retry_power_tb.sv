`timescale 1ns/1ps

// SRAM ACCESS COUNTS
package ivh_retry_power_counts;
  bit          window_on = 1'b0;
  int unsigned replay_writes [4];
  int unsigned replay_reads [4];
  int unsigned link_writes = 0;
  int unsigned link_reads = 0;
endpackage

// Bound into every SRAM macro, in RTL and in the netlist alike. A port's clock rises only through
// its gate, so an access is a rising port clock with the enable high.
module ivh_retry_power_probe (
  input logic rclk,
  input logic ren_in,
  input logic wclk,
  input logic wen_in
);
  import ivh_retry_power_counts::*;

  int queue = -1;                        // replay queue, or -1 for a link FIFO

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 9 < path.len(); i++)
      if (path.substr(i, i + 8) == "g_replay[")
        queue = int'(path[i + 9]) - int'("0");
  end

  always @(posedge wclk)
    if (window_on && wen_in) begin
      if (queue >= 0)
        replay_writes[queue]++;
      else
        link_writes++;
    end

  always @(posedge rclk)
    if (window_on && ren_in) begin
      if (queue >= 0)
        replay_reads[queue]++;
      else
        link_reads++;
    end
endmodule

bind fakeregfile_128x64 ivh_retry_power_probe u_power_probe (.rclk(rclk), .ren_in(ren_in), .wclk(wclk), .wen_in(wen_in));
bind fakeregfile_64x64 ivh_retry_power_probe u_power_probe (.rclk(rclk), .ren_in(ren_in), .wclk(wclk), .wen_in(wen_in));

module ivh_retry_power_tb;
  import ivh_retry_power_counts::*;

  localparam int AGENTS = 16;
  localparam int LINK_SOURCE = 16;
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
  int          warmup_cycles = 1500;
  int          window_cycles = 4000;
  int          retry_permille = 850;      // chance that a snoop is answered retry
  int          global_permille = 100;
  int          link_op_permille = 100;    // lclk cycles in which the partner offers an operation
  bit          retry_off = 1'b0;
  string       vcd_file = "";

  // RUN STATE
  int unsigned random_state;
  int          cycle = 0;
  int          lcycle = 0;
  int          errors = 0;
  bit          traffic_on = 1'b0;
  bit          retries_on = 1'b0;
  bit          link_watched = 1'b0;      // both resets have acted

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int permille);
    return int'(random_word() % 1000) < permille;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // OPERATIONS IN FLIGHT
  // Keyed by source x 1024 + tag. Link operations are keyed by tag bits 7:0, because the hub
  // replaces bits 9:8 with its link generation.
  int          live [int];                // first accepted at this cycle
  bit          live_global [int];
  bit          awaiting_completion [int]; // combined done, remote completion still due
  logic [9:0]  next_tag [AGENTS];
  logic [79:0] config_word = '0;
  bit          config_wanted = 1'b0;
  bit          config_returned = 1'b0;

  // FIGURES
  int          accepted_ops = 0;
  int          snoops = 0;
  int          snoops_retried = 0;
  int          done_ops = 0;
  int          remote_completions = 0;
  int          remote_completions_retry = 0;
  int          window_snoops = 0;
  int          window_retries = 0;
  int          window_lclk = 0;
  real         window_start_ns = 0.0;
  real         window_end_ns = 0.0;

  function automatic int key_of(int source, logic [9:0] tag);
    return source == LINK_SOURCE ? LINK_SOURCE * 1024 + int'(tag[7:0]) : source * 1024 + int'(tag);
  endfunction

  function automatic logic [79:0] request_word(logic [4:0] command, logic [9:0] tag, logic [39:0] line);
    return {25'(random_word()), line, tag, command};
  endfunction

  // REQUESTS
  logic [15:0] taken = 16'd0;

  task automatic take_requests();
    taken = req_valid & req_ready;
    for (int a = 0; a < AGENTS; a++)
      if (taken[a]) begin
        if (req_data[a][4:0] == COMMAND_CONFIG) begin
          config_wanted = 1'b0;
        end else begin
          if (live.exists(key_of(a, req_data[a][14:5])))
            fail($sformatf("agent %0d tag %03h accepted twice", a, req_data[a][14:5]));
          live[key_of(a, req_data[a][14:5])] = cycle;
          if (req_data[a][4])
            live_global[key_of(a, req_data[a][14:5])] = 1'b1;
          accepted_ops++;
        end
      end
  endtask

  function automatic logic [9:0] free_tag(int a);
    logic [9:0] tag;
    tag = next_tag[a];
    while (live.exists(key_of(a, tag)))
      tag++;
    next_tag[a] = tag + 10'd1;
    return tag;
  endfunction

  task automatic drive_requests();
    for (int a = 0; a < AGENTS; a++) begin
      if (req_valid[a] && !taken[a])
        continue;
      if (a == 0 && config_wanted) begin
        req_valid[a] <= 1'b1;
        req_data[a] <= config_word;
      end else if (traffic_on && frst_n) begin
        logic [4:0] command;
        command = chance(global_permille) ? 5'h10 | 5'(random_word() % 15) : 5'(random_word() % 16);
        req_valid[a] <= 1'b1;
        req_data[a] <= request_word(command, free_tag(a), {random_word(), random_word()} & 40'hFF_FFFF_FFFF);
      end else begin
        req_valid[a] <= 1'b0;
      end
    end
    taken = 16'd0;
  endtask

  // BUS AND PARTIAL RESPONSES
  // A snoop seen on the pins in cycle n is answered in cycle n + 8, and its combined response is
  // due in cycle n + 11.
  int          answer_cycle [64];
  logic [15:0] answer_retry [64];
  int          expect_cycle [64];
  logic [15:0] expect_word [64];

  task automatic watch_bus();
    logic [65:0] word;
    logic [15:0] combined;
    int          index;
    word = snp_data[0];
    if (frst_n && (snp_valid != {4{snp_valid[0]}}
                   || snp_valid[0] && (snp_data[1] != word || snp_data[2] != word || snp_data[3] != word)))
      fail("the four snp copies differ");
    if (frst_n && (crsp_valid != {4{crsp_valid[0]}}
                   || crsp_valid[0] && (crsp_data[1] != crsp_data[0] || crsp_data[2] != crsp_data[0] || crsp_data[3] != crsp_data[0])))
      fail("the four crsp copies differ");

    // snoops placed
    if (frst_n && snp_valid[0]) begin
      int source;
      source = int'(word[11:7]);
      case (word[1:0])
        KIND_SNOOP: begin
          bit retry;
          // A retry count held at 15 is answered done, so that every operation ends.
          retry = retries_on && !retry_off && word[65:62] != 4'd15 && chance(retry_permille);
          index = (cycle + PRESP_WINDOW) % 64;
          answer_cycle[index] = cycle + PRESP_WINDOW;
          answer_retry[index] = retry ? 16'd1 << (random_word() % AGENTS) : 16'd0;
          index = (cycle + PRESP_WINDOW + CRSP_AFTER_PRESP) % 64;
          expect_cycle[index] = cycle + PRESP_WINDOW + CRSP_AFTER_PRESP;
          expect_word[index] = {word[21:12], word[11:7], retry};
          snoops++;
          snoops_retried += retry;
          if (window_on) begin
            window_snoops++;
            window_retries += retry;
          end
          if (!live.exists(key_of(source, word[21:12])))
            fail($sformatf("snoop of source %0d tag %03h, which is not in flight", source, word[21:12]));
        end
        KIND_CONFIG: begin
          if (source != 0 || word[21:12] != config_word[14:5])
            fail($sformatf("configuration return to source %0d tag %03h", source, word[21:12]));
          config_returned = 1'b1;
        end
        KIND_COMPLETION: begin
          int key;
          key = key_of(source, word[21:12]);
          if (!awaiting_completion.exists(key)) begin
            fail($sformatf("remote completion of source %0d tag %03h, which awaits none", source, word[21:12]));
          end else begin
            awaiting_completion.delete(key);
            live_global.delete(key);
            live.delete(key);
            done_ops++;
          end
          remote_completions++;
          remote_completions_retry += word[22];
        end
        default: fail($sformatf("bus word of kind 3: %017h", word));
      endcase
    end

    // combined responses
    index = cycle % 64;
    combined = crsp_data[0];
    if (frst_n && expect_cycle[index] == cycle) begin
      expect_cycle[index] = -1;
      if (!crsp_valid[0] || combined != expect_word[index]) begin
        fail($sformatf("combined response %b %04h, expected %04h", crsp_valid[0], combined, expect_word[index]));
      end else if (!combined[0]) begin
        int key;
        key = key_of(int'(combined[5:1]), combined[15:6]);
        // A link operation ends when the partner takes its completion.
        if (combined[5:1] != 5'(LINK_SOURCE)) begin
          if (live_global.exists(key)) begin
            awaiting_completion[key] = 1'b1;
          end else begin
            live.delete(key);
            done_ops++;
          end
        end
      end
    end else if (frst_n && crsp_valid[0]) begin
      fail($sformatf("combined response %04h with no snoop due", combined));
    end
  endtask

  task automatic drive_partials();
    int index;
    index = (cycle + 1) % 64;
    if (answer_cycle[index] == cycle + 1) begin
      answer_cycle[index] = -1;
      prsp_valid <= 16'hFFFF;
      prsp_retry <= answer_retry[index];
    end else begin
      prsp_valid <= 16'd0;
      prsp_retry <= 16'd0;
    end
  endtask

  always @(posedge fclk) begin
    cycle++;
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
  int          link_completions_in = 0;

  always @(posedge lclk) begin
    lcycle++;
    if (window_on)
      window_lclk++;
    rx_op_taken = lnk_rx_op_valid && lnk_rx_op_ready;
    rx_rsp_taken = lnk_rx_rsp_valid && lnk_rx_rsp_ready;
    if (rx_rsp_taken && rx_rsp_is_ack)
      partner_up = 1'b1;
    if (link_watched && lnk_tx_op_valid && lnk_tx_op_ready) begin
      completion_word.push_back({51'd0, MESSAGE_COMPLETION, 1'b0, 2'b00, lnk_tx_op_data[52:45]});
      completion_due.push_back(lcycle + 12 + int'(random_word() % 16));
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
          live.delete(key_of(LINK_SOURCE, {2'b00, index}));
          link_completions_in++;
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

    if (!(lnk_rx_op_valid && !rx_op_taken)) begin
      if (partner_up && traffic_on && partner_live_count < 48 && chance(link_op_permille)) begin  // under the 62 response slots
        while (partner_live[partner_next])
          partner_next++;
        partner_live[partner_next] = 1'b1;
        partner_live_count++;
        live[key_of(LINK_SOURCE, {2'b00, partner_next})] = cycle;
        lnk_rx_op_valid <= 1'b1;
        lnk_rx_op_data <= {9'd0, 2'b00, partner_next, 5'(random_word() % 16), random_word(), 8'(random_word())};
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
      if (cycle - start > 500) begin
        fail($sformatf("configuration write of register %02h not returned", register));
        return;
      end
      wait_cycles(1);
    end
  endtask

  task automatic drain();
    int start;
    start = cycle;
    while (live.size() != 0 || completion_word.size() != 0) begin
      if (cycle - start > 20000) begin
        fail($sformatf("%0d operations still in flight after %0d cycles", live.size(), cycle - start));
        return;
      end
      wait_cycles(1);
    end
  endtask

  task automatic measure();
    wait_cycles(warmup_cycles);
    if (vcd_file != "") begin
      $dumpfile(vcd_file);
      $dumpvars(0, dut);
    end
    window_start_ns = $realtime;
    window_on = 1'b1;
    wait_cycles(window_cycles);
    window_on = 1'b0;
    window_end_ns = $realtime;
  endtask

  task automatic report();
    int unsigned writes;
    int unsigned reads;
    writes = 0;
    reads = 0;
    $display("power-retry: window %.3f ns (%.3f to %.3f ns), %0d fclk cycles at %.3f ns, %0d lclk edges",
             window_end_ns - window_start_ns, window_start_ns, window_end_ns, window_cycles, fclk_period, window_lclk);
    $display("power-retry: window snoops %0d, answered retry %0d", window_snoops, window_retries);
    for (int q = 0; q < 4; q++) begin
      $display("power-retry: replay SRAM g_replay[%0d] writes %0d reads %0d", q, replay_writes[q], replay_reads[q]);
      writes += replay_writes[q];
      reads += replay_reads[q];
    end
    $display("power-retry: replay SRAMs writes %0d reads %0d", writes, reads);
    $display("power-retry: link SRAMs writes %0d reads %0d", link_writes, link_reads);
    $display("run: cycles %0d accepted %0d snoops %0d retried %0d done %0d link out %0d link in %0d remote completions %0d (%0d marked retry)",
             cycle, accepted_ops, snoops, snoops_retried, done_ops, link_ops_out, link_completions_in,
             remote_completions, remote_completions_retry);
  endtask

  // RUN
  initial begin
    void'($value$plusargs("period_ns=%f", fclk_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("warmup=%d", warmup_cycles));
    void'($value$plusargs("window=%d", window_cycles));
    void'($value$plusargs("retry_permille=%d", retry_permille));
    void'($value$plusargs("vcd=%s", vcd_file));
    retry_off = $test$plusargs("retry_off");
    random_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    for (int a = 0; a < AGENTS; a++) begin
      req_data[a] = '0;
      next_tag[a] = 10'(random_word());
    end
    for (int i = 0; i < 64; i++) begin
      answer_cycle[i] = -1;
      expect_cycle[i] = -1;
    end
    fork
      forever #(fclk_period / 2.0) fclk = ~fclk;
      begin
        #(0.237);
        forever #(lclk_period / 2.0) lclk = ~lclk;
      end
    join_none
    $display("power-retry: fclk %.3f ns, lclk %.3f ns, seed %0d, %0d per mille of snoops answered retry",
             fclk_period, lclk_period, seed, retry_off ? 0 : retry_permille);

    // reset
    wait_cycles(10);
    #(0.31);
    lrst_n = 1'b1;
    wait_cycles(2);
    #(0.17);
    frst_n = 1'b1;
    wait_cycles(20);
    link_watched = 1'b1;

    // Ageing at its shortest and a retry step of 7 keep ingress heads level with most replay heads,
    // so new operations keep joining the retried ones and the replay queues stay deep.
    configure(REG_AGE_STEP, 16'd32);
    configure(REG_RETRY_STEP, 16'd7);
    configure(REG_LINK_CTRL, 16'd1);
    wait_cycles(100);
    if (!partner_up)
      fail("no flush request acknowledged after LINK_CTRL.enable was set");

    traffic_on = 1'b1;
    retries_on = 1'b1;
    measure();
    traffic_on = 1'b0;
    retries_on = 1'b0;
    if (window_snoops == 0)
      fail("no snoop placed in the measured window");

    // A dump cannot be stopped early ($dumpoff has no effect in Verilator), so a run that dumps
    // ends with its window.
    if (vcd_file == "")
      drain();
    report();
    if (vcd_file != "")
      $display("power-retry: the run ends with the window, so the operations in flight are not drained");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(200000.0);
    $display("BENCH FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
