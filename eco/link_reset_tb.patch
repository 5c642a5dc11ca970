--- a/tb/ivh_tb.sv
+++ b/tb/ivh_tb.sv
@@ -9,6 +9,10 @@
   logic        fclk = 1'b0;
   logic        lclk = 1'b0;
   logic        scan_clk = 1'b0;
+  bit          fclk_running = 1'b1;      // a stopped clock is held low
+  bit          lclk_running = 1'b1;
+  int          lclk_start_cycle = -1000; // fclk cycle at which lclk last started again
+  int          lclk_reset_cycle = -1;    // fclk cycle of a reset taken while lclk was stopped
   logic        frst_n = 1'b1;
   logic        lrst_n = 1'b1;
   logic        test_mode = 1'b0;
@@ -376,6 +380,7 @@
       first_access = first_access_wanted;
       first_access_wanted = 16'd0;
       model.reset();
+      model.link_status = 3'b100;   // the link is in reset until the lclk side releases
       for (int i = 0; i < 64; i++) begin
         plan_cycle[i] = -1;
         stray_cycle[i] = -1;
@@ -504,13 +509,15 @@
       if (!head.configuration && model.queue_credits[queue_of(head.address)] <= 2)
         continue;
       if (head.global_op && (model.link_down || model.flush_pending || cycle < model.unsettled_until + 8
-                             || model.awaiting.size() >= TABLE_ENTRIES - 8))
+                             || model.awaiting.size() >= TABLE_ENTRIES - 8 || lclk_held()))
         continue;
       fail($sformatf("bus idle while %s waits since cycle %0d", head.name(), due));
     end
   endtask
 
   task automatic first_placement(bus_t word, ivh_ref_op op);
+    if ((op.global_op || op.source == LINK_SOURCE) && lclk_reset_cycle >= 0 && cycle > lclk_reset_cycle + 8)
+      fail($sformatf("first grant of %s while lclk is stopped after a reset at cycle %0d", op.name(), lclk_reset_cycle));
     if (op.source < AGENTS) begin
       last_first_placed[op.source] = cycle;
       if (ingress_latency < 0 && placed_ops == 1)
@@ -687,6 +694,8 @@
     end else if (lfrst_edges != 0) begin
       lfrst_edges = 0;
       lfrst_release = lcycle;
+      if (lrst_n)
+        model.link_status[2] = 1'b0;
     end
     if (lrst_n && lrst_edges != 0) begin
       lrst_edges = 0;
@@ -1174,6 +1183,35 @@
     repeat (n) @(negedge fclk);
   endtask
 
+  // The clock stops after a falling edge, so it never leaves a short high phase.
+  task automatic stop_lclk();
+    @(negedge lclk);
+    lclk_running = 1'b0;
+  endtask
+
+  task automatic start_lclk();
+    lclk_running = 1'b1;
+    lclk_start_cycle = cycle;
+    lclk_reset_cycle = -1;
+  endtask
+
+  // Global operations wait while the lclk side is stopped, and until two of its edges after
+  // it starts have released the link.
+  function automatic bit lclk_held();
+    return !lclk_running || cycle < lclk_start_cycle + 8;
+  endfunction
+
+  // A reset that falls while lclk is stopped meets no lclk edge, so the partner's side of the
+  // bench takes it here.
+  task automatic lclk_stopped_reset();
+    lclk_reset_cycle = cycle;
+    if (!lrst_n)
+      lrst_edges = 1;
+    if (!frst_n)
+      lfrst_edges = 1;
+    lclk_reset_edge();
+  endtask
+
   function automatic bit agents_empty();
     for (int a = 0; a < AGENTS; a++)
       if (agent_words[a].size() != 0 || req_valid[a])
@@ -1283,6 +1321,128 @@
         remote_wanted.push_back('{zero: '0, tag: '0, command: 5'(random_word()), address: random_line()});
   end
 
+  // TEST MODE
+  task automatic scan_edges(int n);
+    repeat (n) begin
+      #(5.0);
+      scan_clk = 1'b1;
+      #(5.0);
+      scan_clk = 1'b0;
+    end
+  endtask
+
+  // In test mode frst_n gates every port release directly, so a pulse between two scan_clk
+  // edges must drop the outputs and give back exactly what their registers hold.
+  task automatic pulse_frst_test_mode(string what);
+    logic [15:0] ready_before;
+    logic [3:0]  snp_before;
+    logic [3:0]  crsp_before;
+    ready_before = req_ready;
+    snp_before = snp_valid;
+    crsp_before = crsp_valid;
+    frst_n = 1'b0;
+    #(1.0);
+    if (req_ready != 16'd0 || snp_valid != 4'd0 || crsp_valid != 4'd0)
+      fail($sformatf("test mode, %s: reqNN_ready %04h, bus valid %h, combined response valid %h with frst_n low",
+                     what, req_ready, snp_valid, crsp_valid));
+    frst_n = 1'b1;
+    #(1.0);
+    if (req_ready != ready_before || snp_valid != snp_before || crsp_valid != crsp_before)
+      fail($sformatf("test mode, %s: reqNN_ready %04h, bus valid %h, combined response valid %h after an frst_n pulse, %04h, %h and %h before",
+                     what, req_ready, snp_valid, crsp_valid, ready_before, snp_before, crsp_before));
+  endtask
+
+  // One local operation through the hub on scan_clk with the functional clocks stopped, then
+  // back to func through a reset of both domains.
+  task automatic test_mode_pins();
+    request_t word;
+    bus_t     bus_word;
+    crsp_t    crsp_word;
+    int       placed;
+    int       combined;
+
+    // functional clocks stopped
+    @(negedge fclk);
+    fclk_running = 1'b0;
+    stop_lclk();
+    test_mode = 1'b1;
+    #(5.0);
+
+    // reset on scan_clk
+    lrst_n = 1'b0;
+    frst_n = 1'b0;
+    scan_edges(3);
+    #(1.0);
+    if (req_ready != 16'd0 || snp_valid != 4'd0 || crsp_valid != 4'd0)
+      fail($sformatf("test mode: reqNN_ready %04h, bus valid %h, combined response valid %h with frst_n low",
+                     req_ready, snp_valid, crsp_valid));
+    frst_n = 1'b1;
+    #(1.0);
+    if (req_ready != 16'hFFFF)
+      fail($sformatf("test mode: reqNN_ready %04h as frst_n rose, every port must be ready", req_ready));
+
+    // request taken at the first edge after the release
+    word = make_request(3, local_command(), random_line());
+    req_data[3] = word;
+    req_valid[3] = 1'b1;
+    scan_edges(1);
+    req_valid[3] = 1'b0;
+
+    // snoop
+    placed = -1;
+    for (int e = 1; e <= 20 && placed < 0; e++) begin
+      scan_edges(1);
+      if (snp_valid != 4'd0)
+        placed = e;
+    end
+    if (placed < 0) begin
+      fail("test mode: the request of agent 3 never reached the bus");
+    end else begin
+      bus_word = snp_data[0];
+      for (int q = 1; q < 4; q++)
+        if (snp_data[q] != snp_data[0])
+          fail($sformatf("test mode: bus copy %0d %017h differs from copy 0 %017h", q, snp_data[q], snp_data[0]));
+      if (snp_valid != 4'hF || bus_word.kind != KIND_SNOOP || bus_word.source != 5'd3 || bus_word.tag != word.tag
+          || bus_word.address != word.address || bus_word.command != word.command || bus_word.count != 4'd0)
+        fail($sformatf("test mode: bus valid %h word %017h for the request %020h of agent 3", snp_valid, snp_data[0], word));
+      pulse_frst_test_mode("bus valid");
+
+      // partial responses at the end of the window, all done
+      scan_edges(PRESP_WINDOW);
+      prsp_valid = 16'hFFFF;
+      prsp_retry = 16'd0;
+      scan_edges(1);
+      prsp_valid = 16'd0;
+      combined = -1;
+      for (int e = 1; e <= 10 && combined < 0; e++) begin
+        scan_edges(1);
+        if (crsp_valid != 4'd0)
+          combined = e;
+      end
+      if (combined < 0) begin
+        fail("test mode: no combined response for the snoop of agent 3");
+      end else begin
+        crsp_word = crsp_data[0];
+        for (int q = 1; q < 4; q++)
+          if (crsp_data[q] != crsp_data[0])
+            fail($sformatf("test mode: combined response copy %0d %04h differs from copy 0 %04h", q, crsp_data[q], crsp_data[0]));
+        if (crsp_valid != 4'hF || crsp_word.retry || crsp_word.source != 5'd3 || crsp_word.tag != word.tag)
+          fail($sformatf("test mode: combined response valid %h word %04h for the snoop of agent 3", crsp_valid, crsp_data[0]));
+        pulse_frst_test_mode("combined response valid");
+      end
+    end
+    scan_edges(4);
+
+    // back to func
+    frst_n = 1'b0;
+    scan_edges(2);
+    test_mode = 1'b0;
+    #(5.0);
+    fclk_running = 1'b1;
+    start_lclk();
+    reset_both();
+  endtask
+
   // TESTS
   task automatic run_test();
     case (test_name)
@@ -1740,6 +1900,33 @@
           fail($sformatf("agent %0d word not taken after the fclk reset", a));
       enable_link(1'b0);
     end
+
+    // lclk stopped across frst_n in mid-traffic and started again well after the release
+    for (int k = 0; k < 2; k++) begin
+      int held;
+      wait_cycles(300 + random_below(400));
+      first_access_wanted = 16'h0001 << random_below(16);
+      for (int a = 0; a < AGENTS; a++)
+        if (first_access_wanted[a])
+          first_access_op[a] = null;
+      stop_lclk();
+      wait_cycles(4 + random_below(20));
+      #(real'(random_below(1000)) * fclk_period / 1000.0);
+      frst_n = 1'b0;
+      lclk_stopped_reset();
+      held = 3 + random_below(18);
+      wait_cycles(held);
+      #(real'(random_below(1000)) * fclk_period / 1000.0);
+      frst_n = 1'b1;
+      wait_cycles(12);
+      for (int a = 0; a < AGENTS; a++)
+        if (first_access[a])
+          fail($sformatf("agent %0d word not taken after the fclk reset with lclk stopped", a));
+      read_register(1, REG_LINK_STATUS);
+      wait_cycles(60 + random_below(60));
+      start_lclk();
+      enable_link(1'b0);
+    end
     traffic_on = 1'b0;
     remote_traffic_on = 1'b0;
     drain();
@@ -1801,6 +1988,7 @@
     remote_hold = 1'b0;
     send_stale_answers();
     drain();
+    test_mode_pins();
     $display("reset_fclk: %0d stale answers sent", stale_answers_sent);
   endtask
 
@@ -1838,6 +2026,28 @@
       while (remote_first_armed || !hub_up)
         wait_cycles(1);
     end
+
+    // lclk stopped across lrst_n in mid-traffic. The partner's operation waits at the port and
+    // is taken at the first lclk edge that the link is out of reset.
+    for (int k = 0; k < 2; k++) begin
+      wait_cycles(300 + random_below(400));
+      remote_first_word = '{zero: '0, tag: {2'd0, partner_epoch, 6'd63}, command: 5'(random_word()), address: random_line()};
+      stop_lclk();
+      wait_cycles(4 + random_below(20));
+      #(real'(random_below(1000)) / 1000.0);
+      lrst_n = 1'b0;
+      remote_first_armed = 1'b1;
+      lclk_stopped_reset();
+      wait_cycles(6 + random_below(24));
+      #(real'(random_below(1000)) / 1000.0);
+      lrst_n = 1'b1;
+      wait_cycles(20);
+      read_register(0, REG_LINK_STATUS);
+      wait_cycles(60 + random_below(60));
+      start_lclk();
+      while (remote_first_armed || !hub_up)
+        wait_cycles(1);
+    end
     traffic_on = 1'b0;
     remote_traffic_on = 1'b0;
     drain();
@@ -2350,10 +2560,10 @@
     end
     lclk_phase = 0.05 + 0.9 * real'(random_below(1000)) / 1000.0;
     fork
-      forever #(fclk_period / 2.0) fclk = ~fclk;
+      forever #(fclk_period / 2.0) fclk = fclk_running ? ~fclk : 1'b0;
       begin
         #(lclk_phase);
-        forever #(0.5) lclk = ~lclk;
+        forever #(0.5) lclk = lclk_running ? ~lclk : 1'b0;
       end
     join_none
     $display("test %s seed %0d fclk %.3f ns lclk phase %.3f ns", test_name, seed, fclk_period, lclk_phase);
