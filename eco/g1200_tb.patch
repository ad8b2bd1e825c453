diff -ruN a/tb/l2pc_reg_driver.sv b/tb/l2pc_reg_driver.sv
--- a/tb/l2pc_reg_driver.sv
+++ b/tb/l2pc_reg_driver.sv
@@ -18,6 +18,10 @@
   bit          busy;
   // set by the testbench while it drives the port from elsewhere
   bit          idle_check = 1'b1;
+  // Delay of a new request after its cfg_clk edge. Some simulators let the
+  // bridge take a request raised at the edge itself at that edge, others
+  // at the next one.
+  real         request_delay_ns = 0.0;
 
   initial begin
     reg_req = 1'b0;
@@ -42,6 +46,7 @@
 
     @(posedge cfg_clk);
     while (!cfg_rst_n || reg_ack) @(posedge cfg_clk);
+    if (request_delay_ns > 0.0) #(request_delay_ns);
     reg_we <= write;
     reg_addr <= address;
     reg_wdata <= data;
diff -ruN a/tb/l2pc_tb.sv b/tb/l2pc_tb.sv
--- a/tb/l2pc_tb.sv
+++ b/tb/l2pc_tb.sv
@@ -1512,7 +1512,12 @@
     end
     foreach (unused[number]) reg_expect(unused[number], 32'd0, '1, " (unused)");
 
-    // read and write
+    // read and write, every bit of WINDOW at 1 once, kept across a write
+    // to another register
+    reg_write(ADDR_WINDOW, 32'h0000_5A5A);
+    reg_expect(ADDR_WINDOW, 32'h0000_5A5A, 32'hFFFF, " (WINDOW, bits of 0x5A5A)");
+    reg_write(ADDR_RD_ERR_COUNT, 32'd0);
+    reg_expect(ADDR_WINDOW, 32'h0000_5A5A, 32'hFFFF, " (WINDOW, bits of 0x5A5A after another write)");
     reg_write(ADDR_WINDOW, 32'hFFFF_A5A5);
     reg_expect(ADDR_WINDOW, 32'h0000_A5A5, 32'hFFFF, " (WINDOW)");
     for (int tenant = 0; tenant < TENANTS; tenant++) reg_write(ADDR_TARGET + 16'(4 * tenant), 32'h1000 * tenant + 32'h0F0F);
@@ -1935,10 +1940,32 @@
     if (u_dram.b_log.size() < count) complain($sformatf("%0d write responses after %0d cycles, expected %0d", u_dram.b_log.size(), limit, count));
   endtask
 
+  // Core edge of the last register access, from the pins, for a request
+  // raised between cfg_clk edges. The bridge takes it at the next cfg_clk
+  // edge, its synchronizer at the core edge after that, and the register
+  // file performs the access three core edges later.
+  localparam int REGISTER_ACCESS_EDGES = 3;
+  longint unsigned register_access_cycle;
+  realtime         register_request_lead;
+
+  initial begin
+    forever begin
+      realtime taken;
+      @(posedge reg_req);
+      @(posedge cfg_clk);
+      taken = $realtime;
+      register_access_cycle = cycle + REGISTER_ACCESS_EDGES;
+      @(posedge core_clk);
+      register_request_lead = $realtime - taken;
+    end
+  end
+
   // Hands every write response that DRAM has sent since the last call to
-  // the reference model.
-  function automatic void account_writes();
-    while (write_responses_seen < u_dram.b_log.size()) begin
+  // the reference model, or only those that WR_ERR_COUNT has taken by the
+  // given core edge. A response presented at edge n is transferred at n + 1
+  // and counted at n + 2.
+  function automatic void account_writes(longint unsigned counted_by = '1);
+    while (write_responses_seen < u_dram.b_log.size() && u_dram.b_log[write_responses_seen].cycle + 2 <= counted_by) begin
       logic [LINE_W-1:0] line;
       line = u_dram.b_log[write_responses_seen].line[LINE_W-1:0];
       if (u_dram.b_log[write_responses_seen].resp[1]) model.write_failed(line, !no_longer_cached.exists(line));
@@ -1954,8 +1981,14 @@
                {" (WR_ERR_LINE_HI", what, ")"});
   endtask
 
+  // A clear drops every error counted up to its own edge, so the model
+  // takes those before it and the later ones after it. Its request rises
+  // between cfg_clk edges, so that the edge is the same in every simulator.
   task automatic clear_write_errors();
+    u_reg.request_delay_ns = cfg_period_ns / 4.0;
     reg_write(ADDR_WR_ERR_COUNT, 32'd0);
+    u_reg.request_delay_ns = 0.0;
+    account_writes(register_access_cycle);
     model.clear_write_errors();
   endtask
 
@@ -3565,6 +3598,187 @@
   endtask
 
   // ------------------------------------------------------------------
+  // write_error_clear: WR_ERR_COUNT written at each core edge from one
+  // before a failed write's B transfer to six after it
+
+  // core edge of the last B transfer with an error response
+  longint unsigned error_response_cycle;
+
+  always @(posedge core_clk) begin
+    if (core_rst_n && axi_bvalid === 1'b1 && axi_bready === 1'b1 && axi_bresp[1] === 1'b1) error_response_cycle = cycle;
+  end
+
+  // place of a time in its core_clk cycle, as a fraction of the period
+  function automatic real core_phase(realtime moment);
+    real periods;
+    periods = (moment - core_edge_time) / core_period_ns;
+    return periods - $rtoi(periods);
+  endfunction
+
+  // Waits for a cfg_clk edge from which a clear started at once is
+  // performed at a core edge known in advance, and returns that edge. The
+  // bridge takes the request two cfg_clk edges later. Both cfg_clk edges
+  // are kept well inside a core cycle, so that no race between the clocks
+  // decides the cycle.
+  task automatic align_register_access(output longint unsigned performed);
+    real start_phase;
+    real request_phase;
+    do begin
+      @(posedge cfg_clk);
+      start_phase = core_phase($realtime);
+      request_phase = core_phase($realtime + 2.0 * cfg_period_ns);
+    end while (start_phase < 0.1 || start_phase > 0.9 || request_phase < 0.1 || request_phase > 0.9);
+    performed = cycle + longint'($rtoi(start_phase + 2.0 * cfg_period_ns / core_period_ns)) + REGISTER_ACCESS_EDGES;
+  endtask
+
+  // the three registers, and the model's view of them
+  task automatic expect_write_error_state(int unsigned count, bit recorded, logic [LINE_W-1:0] line, string what);
+    reg_expect(ADDR_WR_ERR_COUNT, 32'(count), 32'h0000_FFFF, {" (WR_ERR_COUNT", what, ")"});
+    reg_expect(ADDR_WR_ERR_LINE_LO, recorded ? line[31:0] : 32'd0, '1, {" (WR_ERR_LINE_LO", what, ")"});
+    reg_expect(ADDR_WR_ERR_LINE_HI, recorded ? {1'b1, 30'd0, line[32]} : 32'd0, '1, {" (WR_ERR_LINE_HI", what, ")"});
+    if (model.write_errors != count || model.write_error_seen != recorded || recorded && model.first_write_error != line) begin
+      complain($sformatf("reference model%s: %0d write errors, first line %h (%s)", what, model.write_errors,
+                         model.first_write_error, model.write_error_seen ? "recorded" : "none"));
+    end
+  endtask
+
+  // The first line of each case is evicted with its failed write held, and
+  // the write's B transfer is placed against a write of WR_ERR_COUNT. After
+  // the clear, the second line's eviction write fails too. An error that
+  // the count takes at or before the clear's edge goes with its line, and a
+  // later one stays, its line ahead of the second.
+  task automatic test_write_error_clear();
+    localparam int EARLIEST = -1;
+    localparam int LATEST = 6;
+    localparam int SET = 12;
+    localparam int BURST = 5;
+    logic [LINE_W-1:0] burst[$];
+    longint unsigned cleared;
+    int burst_responses;
+    bit covered[int];
+
+    u_dram.read_latency = 40;
+    u_dram.write_latency = 20;
+    for (int offset = EARLIEST; offset <= LATEST; offset++) begin
+      int slice;
+      int unsigned serial;
+      int responses;
+      int distance;
+      bit dropped;
+      longint unsigned planned;
+      logic [LINE_W-1:0] first_set[WAYS];
+      logic [LINE_W-1:0] second_set[WAYS];
+      logic [LINE_W-1:0] first;
+      logic [LINE_W-1:0] second;
+      string what;
+
+      // way 0 of two full sets, dirty
+      slice = offset - EARLIEST;
+      serial = 32'h0037_0000 + 32 * slice;
+      fill_set(slice, SET, serial, first_set);
+      fill_set(slice, SET + 32, serial + 16, second_set);
+      first = first_set[0];
+      second = second_set[0];
+      update_line(0, first, slice);
+      update_line(1, second, slice);
+      wait_idle();
+
+      // the first evicted, its response held
+      u_dram.fail_write[dram_line(first)] = 1'b1;
+      u_dram.hold_write[dram_line(first)] = '1;
+      issue(2, OP_LOOKUP, page(make_line(slice, SET, serial + 8), 0), '0, 4'd0);
+      wait_idle();
+      wait_for_writes(first, 1);
+      cycles(u_dram.write_latency + 10);
+      no_longer_cached[first] = 1'b1;
+      responses = u_dram.b_log.size();
+
+      // the clear, offset edges after the B transfer
+      align_register_access(planned);
+      u_dram.hold_write[dram_line(first)] = planned - longint'(offset) - 1;
+      clear_write_errors();
+      wait_for_responses(responses + 1);
+      cycles(10);
+      account_writes();
+      distance = int'(longint'(register_access_cycle) - longint'(error_response_cycle));
+      dropped = distance >= 1;
+      what = $sformatf(" with the clear %0d edges after the B transfer", distance);
+      $display("write_error_clear: WR_ERR_COUNT written at core edge %0d, %0d edges after the B transfer of line %h, which it %s",
+               register_access_cycle, distance, first, dropped ? "drops" : "keeps");
+      if (register_access_cycle != planned) complain($sformatf("WR_ERR_COUNT written at core edge %0d, planned for %0d", register_access_cycle, planned));
+      if (register_request_lead < 0.05 * core_period_ns || register_request_lead > 0.95 * core_period_ns) begin
+        complain($sformatf("register request taken %0.3f ns before a core edge, too close to tell the edge", register_request_lead));
+      end
+      covered[distance] = 1'b1;
+
+      // before the second error
+      expect_write_error_state(dropped ? 0 : 1, !dropped, first, {what, ", before the second error"});
+
+      // the second evicted after the clear, its write failing
+      u_dram.fail_write[dram_line(second)] = 1'b1;
+      issue(3, OP_LOOKUP, page(make_line(slice, SET + 32, serial + 24), 0), '0, 4'd0);
+      wait_idle();
+      wait_for_responses(responses + 2);
+      cycles(10);
+      no_longer_cached[second] = 1'b1;
+      account_writes();
+      expect_write_error_state(dropped ? 1 : 2, 1'b1, dropped ? second : first, {what, ", after the second error"});
+    end
+
+    for (int offset = EARLIEST; offset <= LATEST; offset++) begin
+      if (!covered.exists(offset)) complain($sformatf("no clear %0d edges after a B transfer", offset));
+    end
+
+    // Five failed flush writes answered on consecutive edges, with the
+    // clear at the edge that counts the fifth, then the fourth and so on to
+    // the first. The lines of the errors that it drops, five down to one,
+    // are still on their way, and only the next line may be recorded. The
+    // lines stay dirty, so every flush writes them again.
+    for (int number = 0; number < BURST; number++) begin
+      burst.push_back(make_line(number, SET + 8, 32'h0037_1000 + number));
+      update_line(number % CHANNELS, burst[number], number);
+    end
+    wait_idle();
+    for (int dropped = BURST; dropped >= 1; dropped--) begin
+      int unsigned writes_before[BURST];
+      string what;
+      what = $sformatf(" after a burst of %0d errors with the clear at error %0d", BURST, dropped);
+      foreach (burst[number]) begin
+        writes_before[number] = writes_of_line(burst[number]);
+        u_dram.fail_write[dram_line(burst[number])] = 1'b1;
+        u_dram.hold_write[dram_line(burst[number])] = '1;
+      end
+      start_flush();
+      foreach (burst[number]) wait_for_writes(burst[number], writes_before[number] + 1);
+      cycles(u_dram.write_latency + 10);
+      burst_responses = u_dram.b_log.size();
+
+      // error n (from 0) transferred at the clear's edge less dropped, plus n
+      align_register_access(cleared);
+      foreach (burst[number]) u_dram.hold_write[dram_line(burst[number])] = cleared - dropped - 1 + number;
+      clear_write_errors();
+      if (register_access_cycle != cleared) complain($sformatf("burst: WR_ERR_COUNT written at core edge %0d, planned for %0d", register_access_cycle, cleared));
+      flush_and_wait();
+      account_writes();
+      for (int number = 0; number < BURST; number++) begin
+        if (u_dram.b_log[burst_responses + number].line[LINE_W-1:0] != burst[number]
+            || u_dram.b_log[burst_responses + number].cycle != cleared - dropped - 1 + number) begin
+          complain($sformatf("burst: response %0d is of line %h at core edge %0d, planned for line %h at %0d", number,
+                             u_dram.b_log[burst_responses + number].line[LINE_W-1:0], u_dram.b_log[burst_responses + number].cycle,
+                             burst[number], cleared - dropped - 1 + number));
+        end
+      end
+      $display("write_error_clear: WR_ERR_COUNT written at core edge %0d, B transfers of a burst of %0d errors from edge %0d to %0d, of which it drops %0d",
+               cleared, BURST, error_response_cycle - BURST + 1, error_response_cycle, dropped);
+      if (error_response_cycle != cleared - dropped + BURST - 1) begin
+        complain($sformatf("burst: last B transfer at core edge %0d, planned for %0d", error_response_cycle, cleared - dropped + BURST - 1));
+      end
+      expect_write_error_state(BURST - dropped, dropped < BURST, burst[dropped % BURST], what);
+      end_flush();
+    end
+  endtask
+
+  // ------------------------------------------------------------------
   // run control
 
   // watchdog
@@ -3586,7 +3800,7 @@
                         "flush_drop_raise", "flush_core_reset_regs", "flush_cfg_reset", "flush_idle_time",
                         "redirty_walk_leaves_set", "abandoned_flush", "target_registers",
                         "response_credits", "full_miss_table", "handoff_policy", "merge_round_robin",
-                        "write_error_slots", "plain_set_insertion"};
+                        "write_error_slots", "plain_set_insertion", "write_error_clear"};
     foreach (parts[part]) begin
       if (part > 0) begin
         wait_idle();
@@ -3630,6 +3844,7 @@
         "merge_round_robin": test_merge_round_robin();
         "write_error_slots": test_write_error_slots();
         "plain_set_insertion": test_plain_set_insertion();
+        "write_error_clear": test_write_error_clear();
       endcase
     end
   endtask
@@ -3698,6 +3913,7 @@
       "merge_round_robin": test_merge_round_robin();
       "write_error_slots": test_write_error_slots();
       "plain_set_insertion": test_plain_set_insertion();
+      "write_error_clear": test_write_error_clear();
       "write_errors": test_write_errors();
       "xcheck": test_xcheck();
       default: complain($sformatf("unknown test %s", test_name));
