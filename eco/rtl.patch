diff -ruN a/rtl/l2pc_rrip.sv b/rtl/l2pc_rrip.sv
--- a/rtl/l2pc_rrip.sv
+++ b/rtl/l2pc_rrip.sv
@@ -4,6 +4,7 @@
 // dirty bits from the register file, or from one of the two operations just ahead of us on the
 // same set, and end the cycle in flops. The register file is written from those flops one edge
 // later, so the bypass is two deep: the flops themselves, and the write that lands with our read.
+// A re-dirty compares tags like a lookup and only sets the dirty bit of the way it finds.
 module l2pc_rrip
   import l2pc_pkg::*;
 (
@@ -22,6 +23,8 @@
   input  logic                    op_request,
   input  logic                    op_fill,
   input  logic                    op_flush,
+  input  logic                    op_redirty,
+  input  logic [WAYS-1:0]         op_ways,
   input  logic [SET_W-1:0]        op_set,
   input  logic [TAG_W-1:0]        op_tag,
   input  logic                    op_write,
@@ -68,6 +71,7 @@
   logic [WAYS-1:0]                dirty;
   logic [WAYS-1:0]                valid;
   logic [WAYS-1:0]                match;
+  logic [WAYS-1:0]                redirty_match;
   logic [RRPV_W-1:0]              value_max;
   logic [RRPV_W-1:0]              age_step;
   logic [WAYS-1:0]                at_max;
@@ -132,6 +136,7 @@
     for (int w = 0; w < WAYS; w++) begin
       valid[w] = tag_row[32*w + 31];
       match[w] = op_request & valid[w] & (tag_row[32*w +: TAG_W] == op_tag);
+      redirty_match[w] = op_redirty & valid[w] & (tag_row[32*w +: TAG_W] == op_tag);
     end
   end
 
@@ -154,7 +159,7 @@
   // first way of each kind, flat
   always_comb begin
     any_invalid = ~&valid;
-    flush_candidate = valid & dirty;
+    flush_candidate = valid & dirty & op_ways;
     for (int w = 0; w < WAYS; w++) begin
       first_at_max[w] = at_max[w] & ~|(at_max & ((WAYS'(1) << w) - WAYS'(1)));
       first_invalid[w] = ~valid[w] & ~|(~valid & ((WAYS'(1) << w) - WAYS'(1)));
@@ -189,10 +194,10 @@
   // select by operation
   always_comb begin
     next_values = hit_values;
-    next_dirty = hit_dirty;
+    next_dirty = hit_dirty | redirty_match;
     next_pick = first_dirty;
     next_pick_dirty = |flush_candidate;
-    next_write = |match;
+    next_write = |match | |redirty_match;
     if (op_fill) begin
       next_values = fill_values;
       next_dirty = fill_dirty;
@@ -231,7 +236,7 @@
       pick_way <= next_pick;
       pick_dirty <= (op_fill | op_flush) & next_pick_dirty;
       way_index <= next_index;
-      near_valid <= (op_request | op_fill | op_flush) & next_write;
+      near_valid <= (op_request | op_fill | op_flush | op_redirty) & next_write;
       state_set <= op_set;
       near_values <= next_values;
       near_dirty <= next_dirty;
diff -ruN a/rtl/l2pc_slice.sv b/rtl/l2pc_slice.sv
--- a/rtl/l2pc_slice.sv
+++ b/rtl/l2pc_slice.sv
@@ -99,6 +99,8 @@
   logic                           op_request;
   logic                           op_fill;
   logic                           op_flush;
+  logic                           op_redirty;
+  logic [WAYS-1:0]                op_ways;
   logic [SET_W-1:0]               op_set;
   logic [TAG_W-1:0]               op_tag;
   logic                           op_write;
@@ -173,7 +175,15 @@
   logic                           writeback_room;
   logic                           writeback_empty;
   logic                           writeback_alloc;
+  logic                           writeback_flush;
   logic [LINE_W-1:0]              writeback_line;
+  logic                           redirty_valid;
+  logic [MISS_ID_W-1:0]           redirty_id;
+  logic [SET_W-1:0]               redirty_set;
+  logic [LINE_W-1:0]              redirty_line;
+  logic                           redirty_take;
+  logic                           redirty_free;
+  logic [MISS_ID_W-1:0]           redirty_free_id;
 
   // response
   logic                           pipe_respond;
@@ -217,6 +227,8 @@
     .op_request      (op_request),
     .op_fill         (op_fill),
     .op_flush        (op_flush),
+    .op_redirty      (op_redirty),
+    .op_ways         (op_ways),
     .op_set          (op_set),
     .op_tag          (op_tag),
     .op_write        (op_write),
@@ -276,7 +288,15 @@
     .writeback_room  (writeback_room),
     .writeback_empty (writeback_empty),
     .writeback_alloc (writeback_alloc),
+    .writeback_flush (writeback_flush),
     .writeback_line  (writeback_line),
+    .redirty_valid   (redirty_valid),
+    .redirty_id      (redirty_id),
+    .redirty_set     (redirty_set),
+    .redirty_line    (redirty_line),
+    .redirty_take    (redirty_take),
+    .redirty_free    (redirty_free),
+    .redirty_free_id (redirty_free_id),
     .pipe_respond    (pipe_respond),
     .pipe_lookup     (pipe_lookup),
     .pipe_tag        (pipe_tag),
@@ -310,6 +330,8 @@
     .op_request    (op_request),
     .op_fill       (op_fill),
     .op_flush      (op_flush),
+    .op_redirty    (op_redirty),
+    .op_ways       (op_ways),
     .op_set        (op_set),
     .op_tag        (op_tag),
     .op_write      (op_write),
@@ -400,6 +422,7 @@
     .rst_n           (rst_n),
     .scan_en         (scan_en),
     .alloc           (writeback_alloc),
+    .alloc_flush     (writeback_flush),
     .alloc_line      (writeback_line),
     .read_line       (read_line),
     .issue_line      (issue_line),
@@ -409,6 +432,13 @@
     .write_done      (write_done),
     .room            (writeback_room),
     .empty           (writeback_empty),
+    .redirty_valid   (redirty_valid),
+    .redirty_id      (redirty_id),
+    .redirty_set     (redirty_set),
+    .redirty_line    (redirty_line),
+    .redirty_take    (redirty_take),
+    .redirty_free    (redirty_free),
+    .redirty_free_id (redirty_free_id),
     .mem_wb_valid    (mem_wb_valid),
     .mem_wb_line     (mem_wb_line),
     .mem_wb_id       (mem_wb_id),
diff -ruN a/rtl/l2pc_slice_pipe.sv b/rtl/l2pc_slice_pipe.sv
--- a/rtl/l2pc_slice_pipe.sv
+++ b/rtl/l2pc_slice_pipe.sv
@@ -4,7 +4,9 @@
 // replay from the retry queue, a fill install, a flush step, or the reset sweep. A request
 // reads tags and values at edge 3, resolves hit or miss at edge 4, and accesses its entry at
 // edge 5, so a hit answers from the response register at edge 6. A fill takes three slots
-// (tag read and victim choice, an empty slot, tag write), and a flush step two.
+// (tag read and victim choice, an empty slot, tag write), and a flush step two. A re-dirty
+// takes one slot ahead of all but the sweep and those sequences. The flush walks forward over
+// sets and ways in passes, and walks again while other writes leave dirty lines behind it.
 module l2pc_slice_pipe
   import l2pc_pkg::*;
 (
@@ -50,6 +52,8 @@
   output logic                    op_request,
   output logic                    op_fill,
   output logic                    op_flush,
+  output logic                    op_redirty,
+  output logic [WAYS-1:0]         op_ways,
   output logic [SET_W-1:0]        op_set,
   output logic [TAG_W-1:0]        op_tag,
   output logic                    op_write,
@@ -115,7 +119,15 @@
   input  logic                    writeback_room,
   input  logic                    writeback_empty,
   output logic                    writeback_alloc,
+  output logic                    writeback_flush,
   output logic [LINE_W-1:0]       writeback_line,
+  input  logic                    redirty_valid,
+  input  logic [MISS_ID_W-1:0]    redirty_id,
+  input  logic [SET_W-1:0]        redirty_set,
+  input  logic [LINE_W-1:0]       redirty_line,
+  output logic                    redirty_take,
+  output logic                    redirty_free,
+  output logic [MISS_ID_W-1:0]    redirty_free_id,
 
   // response
   output logic                    pipe_respond,
@@ -176,8 +188,25 @@
   logic                           issue_any;
   logic [REC_W-1:0]               issue_record;
   logic [SET_W-1:0]               issue_set;
-  logic [SET_W-1:0]               flush_set;
   logic [SETS-1:0]                set_dirty;
+  logic                           issue_redirty;
+
+  // flush walk
+  logic [SET_W-1:0]               walk_set;
+  logic [WAY_W-1:0]               walk_way;
+  logic                           walk_busy;
+  logic                           walk_again;
+  logic                           walk_set_dirty;
+  logic                           walk_dirty;
+  logic [SET_W-1:0]               walk_set_next;
+  logic [WAY_W-1:0]               walk_way_next;
+  logic                           walk_busy_next;
+  logic                           walk_again_next;
+  logic [SETS-1:0]                set_dirty_next;
+  logic                           walk_next_set;
+  logic                           flush_in_flight;
+  logic                           dirty_write;
+  logic [WAYS-1:0]                walk_ways;
 
   // stage 3
   logic                           s3_request;
@@ -185,6 +214,8 @@
   logic                           s3_fill;
   logic                           s3_flush;
   logic                           s3_fill_write;
+  logic                           s3_redirty;
+  logic [WAYS-1:0]                s3_ways;
   logic [REC_W-1:0]               s3_record;
   logic [SET_W-1:0]               s3_set;
   logic [MISS_ID_W-1:0]           s3_entry;
@@ -202,6 +233,8 @@
   logic                           s4_fill;
   logic                           s4_flush;
   logic                           s4_fill_write;
+  logic                           s4_redirty;
+  logic                           s4_fill_dirty;
   logic [REC_W-1:0]               s4_record;
   logic [SET_W-1:0]               s4_set;
   logic [MISS_ID_W-1:0]           s4_entry;
@@ -341,39 +374,98 @@
     .empty          (retry_empty)
   );
 
-  // flush walk: lowest set that still holds a dirty line
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      set_dirty <= '0;
+    end else if (state_write) begin
+      set_dirty[state_set] <= state_dirty;
+    end
+  end
+
+  // flush walk: a pointer moves forward over sets and ways, and a pass starts again from set 0
+  // while an update or a dirty install has landed at or behind it. A re-dirty never restarts
+  // the walk, so a line whose writes keep failing is written once a pass and the flush ends.
+  // The pointer's own dirty bit is kept in a flop, loaded from the next pointer and the next
+  // dirty vector, so the 64-way select stays off the issue path.
+  assign walk_set_dirty = walk_dirty;
+  assign flush_in_flight = s3_flush | s4_flush | (sequence_state == SEQ_FLUSH_GAP);
+  assign walk_next_set = walk_busy & ~flush_in_flight & ~walk_set_dirty;
+  assign dirty_write = (request_hit & s4_write) | (s4_fill & s4_fill_dirty);
+
+  always_comb begin
+    for (int w = 0; w < WAYS; w++) begin
+      walk_ways[w] = WAY_W'(w) >= walk_way;
+    end
+  end
+
   always_comb begin
-    flush_set = '0;
-    for (int s = SETS - 1; s >= 0; s--) begin
-      if (set_dirty[s]) begin
-        flush_set = SET_W'(s);
+    walk_set_next = walk_set;
+    walk_way_next = walk_way;
+    walk_busy_next = walk_busy;
+    walk_again_next = walk_again;
+    if (!flush_request) begin
+      walk_set_next = '0;
+      walk_way_next = '0;
+      walk_busy_next = 1'b0;
+      walk_again_next = 1'b1;
+    end else if (!walk_busy) begin
+      if (walk_again) begin
+        walk_busy_next = 1'b1;
+        walk_set_next = '0;
+        walk_way_next = '0;
+        walk_again_next = dirty_write;
+      end else if (dirty_write) begin
+        walk_again_next = 1'b1;
+      end
+    end else begin
+      if (dirty_write && s4_set <= walk_set) begin
+        walk_again_next = 1'b1;
+      end
+      if (s4_flush && pick_dirty && way_index != WAY_W'(WAYS - 1)) begin
+        walk_way_next = way_index + WAY_W'(1);
+      end else if (s4_flush || walk_next_set) begin
+        walk_way_next = '0;
+        walk_set_next = walk_set + SET_W'(1);
+        if (walk_set == SET_W'(SETS - 1)) begin
+          walk_busy_next = 1'b0;
+        end
       end
     end
+    set_dirty_next = set_dirty;
+    if (state_write) begin
+      set_dirty_next[state_set] = state_dirty;
+    end
   end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      set_dirty <= '0;
-    end else if (state_write) begin
-      set_dirty[state_set] <= state_dirty;
+      walk_set <= '0;
+      walk_way <= '0;
+      walk_busy <= 1'b0;
+      walk_again <= 1'b1;
+      walk_dirty <= 1'b0;
+    end else begin
+      walk_set <= walk_set_next;
+      walk_way <= walk_way_next;
+      walk_busy <= walk_busy_next;
+      walk_again <= walk_again_next;
+      walk_dirty <= set_dirty_next[walk_set_next];
     end
   end
 
-  // issue: sweep, then the slots a fill or flush step holds, then installs, flush steps,
-  // replays and new requests. A fill or flush step waits until the one ahead has taken its
-  // writeback buffer and slot.
   always_comb begin
-    maintenance_ok = sweep_done & (sequence_state == SEQ_IDLE)
+    issue_redirty = sweep_done & (sequence_state == SEQ_IDLE) & redirty_valid;
+    maintenance_ok = sweep_done & (sequence_state == SEQ_IDLE) & ~redirty_valid
                    & ~s3_fill & ~s3_flush & ~s4_fill & ~s4_flush & writeback_room;
     issue_fill = maintenance_ok & install_ready;
-    issue_flush = maintenance_ok & ~install_ready & flush_request & (|set_dirty);
+    issue_flush = maintenance_ok & ~install_ready & flush_request & walk_busy & walk_set_dirty;
     issue_fill_write = sequence_state == SEQ_FILL_WRITE;
-    request_ok = sweep_done & (sequence_state == SEQ_IDLE) & ~issue_fill & ~issue_flush
+    request_ok = sweep_done & (sequence_state == SEQ_IDLE) & ~redirty_valid & ~issue_fill & ~issue_flush
                & response_room & ~drain_valid;
     issue_replay = request_ok & ~retry_empty & ~retry_need & ~replay_busy;
     issue_new = request_ok & retry_empty & (in_valid | ~buffer_empty);
     issue_request = issue_replay | issue_new;
-    issue_any = issue_request | issue_fill | issue_flush | issue_fill_write;
+    issue_any = issue_request | issue_fill | issue_flush | issue_fill_write | issue_redirty;
   end
 
   always_comb begin
@@ -385,10 +477,12 @@
       issue_record = buffer_head;
     end
     issue_record_line = issue_record[LINE_LSB +: LINE_W];
-    if (issue_fill) begin
+    if (issue_redirty) begin
+      issue_set = redirty_set;
+    end else if (issue_fill) begin
       issue_set = set_of(install_line);
     end else if (issue_flush) begin
-      issue_set = flush_set;
+      issue_set = walk_set;
     end else begin
       issue_set = set_of(issue_record_line);
     end
@@ -400,7 +494,8 @@
   assign claim = issue_request;
 
   // tag SRAM port
-  assign tag_read = issue_request | issue_fill | issue_flush;
+  assign tag_read = issue_request | issue_fill | issue_flush | issue_redirty;
+  assign redirty_take = issue_redirty;
   assign tag_fill_write = issue_fill_write;
   assign tag_fill_tenant = s4_tenant;
   assign tag_fill_tag = tag_of(s4_line);
@@ -452,12 +547,14 @@
       s3_fill <= 1'b0;
       s3_flush <= 1'b0;
       s3_fill_write <= 1'b0;
+      s3_redirty <= 1'b0;
     end else begin
       s3_request <= issue_request;
       s3_replay <= issue_replay;
       s3_fill <= issue_fill;
       s3_flush <= issue_flush;
       s3_fill_write <= issue_fill_write;
+      s3_redirty <= issue_redirty;
     end
   end
 
@@ -481,8 +578,10 @@
       s3_far <= 1'b0;
       s3_same_near <= 1'b0;
       s3_same_far <= 1'b0;
+      s3_ways <= '0;
     end else begin
       s3_record <= issue_record;
+      s3_ways <= walk_ways;
       s3_set <= issue_set;
       s3_entry <= install_id;
       s3_way <= '0;
@@ -501,6 +600,10 @@
         s3_entry <= s4_entry;
         s3_way <= way_index;
       end
+      if (issue_redirty) begin
+        s3_record[LINE_LSB +: LINE_W] <= redirty_line;
+        s3_entry <= redirty_id;
+      end
     end
   end
 
@@ -508,6 +611,8 @@
   assign op_request = s3_request;
   assign op_fill = s3_fill;
   assign op_flush = s3_flush;
+  assign op_redirty = s3_redirty;
+  assign op_ways = s3_ways;
   assign op_set = s3_set;
   assign op_tag = tag_of(s3_line);
   assign op_write = s3_record[WRITE_BIT];
@@ -525,6 +630,8 @@
       s4_fill <= 1'b0;
       s4_flush <= 1'b0;
       s4_fill_write <= 1'b0;
+      s4_redirty <= 1'b0;
+      s4_fill_dirty <= 1'b0;
       s4_match <= '0;
       s4_pending <= '0;
     end else begin
@@ -533,6 +640,8 @@
       s4_fill <= s3_fill;
       s4_flush <= s3_flush;
       s4_fill_write <= s3_fill_write;
+      s4_redirty <= s3_redirty;
+      s4_fill_dirty <= s3_fill & s3_fill_dirty;
       s4_match <= miss_match & ~releasing;
       s4_pending <= pending_match & ~write_done;
     end
@@ -541,7 +650,7 @@
   // stage 4 data
   l2pc_clock_gate u_s4_gate (
     .clk         (clk),
-    .enable      (s3_request | s3_fill | s3_flush | s3_fill_write | ~rst_n),
+    .enable      (s3_request | s3_fill | s3_flush | s3_fill_write | s3_redirty | ~rst_n),
     .test_enable (scan_en),
     .gated_clk   (s4_clk)
   );
@@ -664,6 +773,9 @@
   assign install_done = s4_fill_write;
   assign install_done_id = s4_entry;
   assign writeback_alloc = (s4_fill | s4_flush) & pick_dirty;
+  assign writeback_flush = s4_flush;
+  assign redirty_free = s4_redirty;
+  assign redirty_free_id = s4_entry;
   assign writeback_line = line_of(tag_select, s4_set);
 
   // response and policy event at edge 5
@@ -698,10 +810,10 @@
     if (!rst_n) begin
       mem_flush_done <= 1'b0;
     end else begin
-      mem_flush_done <= flush_request & mem_flush & ~|set_dirty & (sequence_state == SEQ_IDLE)
-                      & ~in_valid & buffer_empty & retry_empty
-                      & ~s3_request & ~s3_fill & ~s3_flush & ~s3_fill_write
-                      & ~s4_request & ~s4_fill & ~s4_flush & ~s4_fill_write
+      mem_flush_done <= flush_request & mem_flush & ~walk_busy & ~walk_again & (sequence_state == SEQ_IDLE)
+                      & ~in_valid & buffer_empty & retry_empty & ~redirty_valid
+                      & ~s3_request & ~s3_fill & ~s3_flush & ~s3_fill_write & ~s3_redirty
+                      & ~s4_request & ~s4_fill & ~s4_flush & ~s4_fill_write & ~s4_redirty
                       & ~miss_busy & writeback_empty;
     end
   end
@@ -726,6 +838,7 @@
 
   single_joined_entry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) request_miss |-> (join_vector & (join_vector - 1'b1)) == '0);
   no_alloc_clash: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(do_alloc && handoff));
+  walk_dirty_follows: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) walk_dirty == set_dirty[walk_set]);
   handoff_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) handoff |-> !replay_busy);
 
 endmodule
diff -ruN a/rtl/l2pc_writeback.sv b/rtl/l2pc_writeback.sv
--- a/rtl/l2pc_writeback.sv
+++ b/rtl/l2pc_writeback.sv
@@ -4,7 +4,9 @@
 // line buffer for the data read from the entry SRAMs. Buffers leave in allocation order, and the
 // buffer is free once its transfer is sent, while the slot stays until the write is answered.
 // A buffer waits while an earlier write of the same line is still unanswered, because AXI
-// does not order two writes with different IDs.
+// does not order two writes with different IDs. A flush step's slot whose write is answered
+// with an error stays taken, marked, until the pipeline has made its line dirty again. A marked
+// slot still holds back a later write of its line, for the few cycles until its re-dirty.
 module l2pc_writeback
   import l2pc_pkg::*;
 (
@@ -14,6 +16,7 @@
 
   // eviction or flush at this edge, data one cycle later
   input  logic                    alloc,
+  input  logic                    alloc_flush,
   input  logic [LINE_W-1:0]       alloc_line,
   input  logic [LINE_BITS-1:0]    read_line,
 
@@ -28,6 +31,15 @@
   output logic                    room,
   output logic                    empty,
 
+  // re-dirty of a marked slot: taken at issue, freed when it leaves the loop
+  output logic                    redirty_valid,
+  output logic [MISS_ID_W-1:0]    redirty_id,
+  output logic [SET_W-1:0]        redirty_set,
+  output logic [LINE_W-1:0]       redirty_line,
+  input  logic                    redirty_take,
+  input  logic                    redirty_free,
+  input  logic [MISS_ID_W-1:0]    redirty_free_id,
+
   // writebacks
   output logic                    mem_wb_valid,
   output logic [LINE_W-1:0]       mem_wb_line,
@@ -49,6 +61,11 @@
   logic [MISS_ENTRIES-1:0]        slot_valid;
   logic [MISS_ENTRIES-1:0]        slot_sent;
   logic [LINE_W-1:0]              slot_line [MISS_ENTRIES];
+  logic [MISS_ENTRIES-1:0]        slot_flush;
+  logic [MISS_ENTRIES-1:0]        slot_marked;
+  logic [MISS_ENTRIES-1:0]        waiting;
+  logic                           next_any;
+  logic [MISS_ID_W-1:0]           next_id;
   logic                           slot_free_any;
   logic [MISS_ID_W-1:0]           slot_free_id;
 
@@ -104,7 +121,7 @@
   always_comb begin
     for (int s = 0; s < MISS_ENTRIES; s++) begin
       write_done[s] = done_valid & (done_id == MISS_ID_W'(s));
-      head_match[s] = slot_valid[s] & ~write_done[s] & (slot_line[s] == head_line);
+      head_match[s] = slot_valid[s] & ~slot_marked[s] & ~write_done[s] & (slot_line[s] == head_line);
     end
   end
 
@@ -113,7 +130,7 @@
       issue_match <= '0;
     end else begin
       for (int s = 0; s < MISS_ENTRIES; s++) begin
-        issue_match[s] <= slot_valid[s] & ~write_done[s] & (slot_line[s] == issue_line);
+        issue_match[s] <= slot_valid[s] & ~slot_marked[s] & ~write_done[s] & (slot_line[s] == issue_line);
       end
     end
   end
@@ -123,6 +140,8 @@
     if (!rst_n) begin
       slot_valid <= '0;
       slot_sent <= '0;
+      slot_flush <= '0;
+      slot_marked <= '0;
       for (int s = 0; s < MISS_ENTRIES; s++) begin
         slot_line[s] <= '0;
       end
@@ -132,8 +151,20 @@
           slot_valid[s] <= 1'b1;
           slot_sent[s] <= 1'b0;
           slot_line[s] <= alloc_line;
+          slot_flush[s] <= alloc_flush;
+          slot_marked[s] <= 1'b0;
         end else if (write_done[s]) begin
+          if (done_error && slot_flush[s]) begin
+            slot_marked[s] <= 1'b1;
+          end else begin
+            slot_valid[s] <= 1'b0;
+          end
+        end else if (redirty_free && redirty_free_id == MISS_ID_W'(s)) begin
           slot_valid[s] <= 1'b0;
+          slot_marked[s] <= 1'b0;
+        end
+        if (redirty_take && redirty_id == MISS_ID_W'(s)) begin
+          slot_flush[s] <= 1'b0;
         end
         if (send && a_slot == MISS_ID_W'(s)) begin
           slot_sent[s] <= 1'b1;
@@ -142,6 +173,44 @@
     end
   end
 
+  // re-dirty candidate: the lowest marked slot still waiting, held in flops so that the
+  // tag address sees no slot select
+  always_comb begin
+    waiting = slot_marked & slot_flush;
+    if (redirty_take) begin
+      waiting[redirty_id] = 1'b0;
+    end
+    next_any = 1'b0;
+    next_id = '0;
+    for (int s = MISS_ENTRIES - 1; s >= 0; s--) begin
+      if (waiting[s]) begin
+        next_any = 1'b1;
+        next_id = MISS_ID_W'(s);
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      redirty_valid <= 1'b0;
+      redirty_id <= '0;
+      redirty_set <= '0;
+    end else if (!redirty_valid || redirty_take) begin
+      redirty_valid <= next_any;
+      redirty_id <= next_id;
+      redirty_set <= set_of(slot_line[next_id]);
+    end
+  end
+
+  always_comb begin
+    redirty_line = '0;
+    for (int s = 0; s < MISS_ENTRIES; s++) begin
+      if (redirty_id == MISS_ID_W'(s)) begin
+        redirty_line = slot_line[s];
+      end
+    end
+  end
+
   // send the front buffer once no earlier write of its line is open
   always_comb begin
     a_line = '0;
@@ -255,6 +324,7 @@
   end
 
   alloc_with_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) alloc |-> slot_free_any);
+  redirty_of_marked: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) redirty_take |-> redirty_valid & slot_marked[redirty_id] & slot_flush[redirty_id]);
   buffer_for_capture: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) capture |-> (a_load | b_load));
 
 endmodule
