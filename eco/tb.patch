diff -ruN a/tb/l2pc_dram_model.sv b/tb/l2pc_dram_model.sv
--- a/tb/l2pc_dram_model.sv
+++ b/tb/l2pc_dram_model.sv
@@ -42,6 +42,13 @@
     dram_line_t          line;
   } address_t;
 
+  typedef struct {
+    longint unsigned     cycle;
+    logic [AXI_ID_W-1:0] id;
+    dram_line_t          line;
+    logic [1:0]          resp;
+  } event_t;
+
   // settings, written by the testbench
   dram_store   store;
   // Read latency in cycles from the AR handshake to the R beat, chosen so
@@ -62,6 +69,15 @@
   bit fail_read[dram_line_t];
   bit fail_write[dram_line_t];
 
+  // lasting write errors: the BRESP of every write of a line, or of every write
+  logic [1:0] fail_write_always[dram_line_t];
+  bit         fail_every_write;
+  logic [1:0] every_write_resp = 2'b10;
+
+  // R and B beats of a line held back until the given cycle ('1 holds them)
+  longint unsigned hold_read[dram_line_t];
+  longint unsigned hold_write[dram_line_t];
+
   // record of traffic since the last reset
   int unsigned reads_of[dram_line_t];
   int unsigned writes_of[dram_line_t];
@@ -78,6 +94,10 @@
   longint unsigned ar_log[$];
   logic [AXI_ID_W-1:0] ar_log_id[$];
 
+  // write addresses as taken and write responses as sent
+  event_t   aw_log[$];
+  event_t   b_log[$];
+
   beat_t    reads[$];
   beat_t    writes[$];
   address_t write_addresses[$];
@@ -90,6 +110,8 @@
   bit       b_presented;
   beat_t    r_beat;
   beat_t    b_beat;
+  int       next_read_index;
+  int       next_write_index;
 
   // the testbench hands over the store it shares with its reference model
   initial rng = new(64'd7);
@@ -119,6 +141,8 @@
     ar_cycle_of.delete();
     ar_log.delete();
     ar_log_id.delete();
+    aw_log.delete();
+    b_log.delete();
     read_count = 0;
     write_count = 0;
     write_errors = 0;
@@ -157,11 +181,32 @@
       if (fail_write.exists(address.line)) begin
         beat.resp = 2'b10;
         fail_write.delete(address.line);
+      end else if (fail_write_always.exists(address.line)) begin
+        beat.resp = fail_write_always[address.line];
+      end else if (fail_every_write) begin
+        beat.resp = every_write_resp;
       end
       schedule(writes, beat);
     end
   endfunction
 
+  // first beat of a queue that is due and not held, or -1
+  function automatic int next_read();
+    foreach (reads[index]) begin
+      if (reads[index].due > now) return -1;
+      if (!hold_read.exists(reads[index].line) || hold_read[reads[index].line] <= now) return index;
+    end
+    return -1;
+  endfunction
+
+  function automatic int next_write();
+    foreach (writes[index]) begin
+      if (writes[index].due > now) return -1;
+      if (!hold_write.exists(writes[index].line) || hold_write[writes[index].line] <= now) return index;
+    end
+    return -1;
+  endfunction
+
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       clear();
@@ -227,6 +272,7 @@
         writes_of[address.line] = writes_of.exists(address.line) ? writes_of[address.line] + 1 : 1;
         write_count++;
         write_addresses.push_back(address);
+        aw_log.push_back('{cycle: now, id: awid, line: address.line, resp: 2'b00});
       end
       if (wvalid && wready) begin
         write_data.push_back(wdata);
@@ -246,13 +292,18 @@
       end
 
       // next beats
-      if (!r_presented && reads.size() > 0 && reads[0].due <= now) begin
-        r_beat = reads.pop_front();
+      next_read_index = r_presented ? -1 : next_read();
+      if (next_read_index >= 0) begin
+        r_beat = reads[next_read_index];
+        reads.delete(next_read_index);
         r_presented = 1'b1;
       end
-      if (!b_presented && writes.size() > 0 && writes[0].due <= now) begin
-        b_beat = writes.pop_front();
+      next_write_index = b_presented ? -1 : next_write();
+      if (next_write_index >= 0) begin
+        b_beat = writes[next_write_index];
+        writes.delete(next_write_index);
         b_presented = 1'b1;
+        b_log.push_back('{cycle: now, id: b_beat.id, line: b_beat.line, resp: b_beat.resp});
         if (b_beat.resp == 2'b00) begin
           store.write(b_beat.line, b_beat.data);
         end else begin
diff -ruN a/tb/l2pc_ref_model.sv b/tb/l2pc_ref_model.sv
--- a/tb/l2pc_ref_model.sv
+++ b/tb/l2pc_ref_model.sv
@@ -82,6 +82,14 @@
     bit failing[logic [LINE_W-1:0]];
     bit unknown[logic [LINE_W-1:0]];
 
+    // write errors as WR_ERR_COUNT and WR_ERR_LINE_LO/HI hold them
+    int unsigned       write_errors;
+    bit                write_error_seen;
+    logic [LINE_W-1:0] first_write_error;
+
+    // lines whose flush write failed while they were cached, so dirty again
+    bit kept[logic [LINE_W-1:0]];
+
     function new(dram_store store);
       dram = store;
       map_base = 2'd0;
@@ -135,9 +143,49 @@
       entries.delete();
       failing.delete();
       unknown.delete();
+      kept.delete();
+      clear_write_errors();
       map_base = 2'd0;
     endfunction
 
+    // The line's updates since its last good write are gone, and the map
+    // of that line is DRAM's again.
+    function void lose(logic [LINE_W-1:0] line);
+      for (int index = 0; index < LINE_ENTRIES; index++) entries.delete({line, 3'(index)});
+      kept.delete(line);
+    endfunction
+
+    // A write answered with an error, counted whatever its kind. A flush
+    // write of a line that is still cached when the slice reads its tag
+    // again makes the line dirty again. Every other failed write, an
+    // eviction's or one whose line has been replaced, is lost.
+    function void write_failed(logic [LINE_W-1:0] line, bit still_cached);
+      if (write_errors < 32'hFFFF) write_errors++;
+      if (!write_error_seen) first_write_error = line;
+      write_error_seen = 1'b1;
+      if (still_cached) kept[line] = 1'b1;
+      else lose(line);
+    endfunction
+
+    function void write_done(logic [LINE_W-1:0] line);
+      kept.delete(line);
+    endfunction
+
+    // a register write to WR_ERR_COUNT
+    function void clear_write_errors();
+      write_errors = 0;
+      write_error_seen = 1'b0;
+      first_write_error = '0;
+    endfunction
+
+    // A flush may end once every line made dirty by anything but a failed
+    // write is in DRAM. Returns the entries of the line that DRAM lacks,
+    // or 0 for a line kept dirty by a failed flush write.
+    function int unflushed(logic [LINE_W-1:0] line);
+      if (kept.exists(line)) return 0;
+      return compare_line(line);
+    endfunction
+
     // Compares DRAM with the map for one line; returns the number of entries that differ
     function int compare_line(logic [LINE_W-1:0] line);
       logic [LINE_BITS-1:0] stored;
diff -ruN a/tb/l2pc_tb.sv b/tb/l2pc_tb.sv
--- a/tb/l2pc_tb.sv
+++ b/tb/l2pc_tb.sv
@@ -235,6 +235,7 @@
   int               cfg_reset_age;
   bit               flush_closed;
   bit               accept_closed;
+  int               write_responses_seen;
 
   // measurements
   longint unsigned  accepted_total;
@@ -556,6 +557,7 @@
       model.core_reset();
       u_dram.map_base = 2'd0;
       flush_closed = 1'b0;
+      write_responses_seen = 0;
     end
     if (cfg) cfg_rst_n = 1'b0;
     #(RESET_NS);
@@ -1647,8 +1649,6 @@
   // agree with what DRAM saw. Policy -1 is a merged fill of both policies.
   function automatic void judge(int slice, logic [LINE_W-1:0] line, int policy, bit lower_by_one, bit missed);
     int alive;
-    bit fill_counts;
-    fill_counts = 1'b0;
     alive = 0;
     for (int phase = 0; phase < PHASES; phase++) begin
       logic [1:0] insert;
@@ -1658,9 +1658,10 @@
       hit = touch(guess[slice][phase], line, insert, lower_by_one);
       if (hit == missed) guess_alive[slice][phase] = 1'b0;
       else alive++;
-      if (!hit && policy > 0) fill_counts = 1'b1;
     end
-    if (fill_counts) policy1_fills[slice]++;
+    // The count is the slice's own, so it moves only on a real fill, even
+    // where a guess that now dies had predicted a miss.
+    if (missed && policy > 0) policy1_fills[slice]++;
     if (alive == 0 && !replacement_failed[slice]) begin
       replacement_failed[slice] = 1'b1;
       complain($sformatf("slice %0d: line %h %s, which no choice of victims in the specification explains",
@@ -1884,6 +1885,827 @@
   endtask
 
   // ------------------------------------------------------------------
+  // write errors during a flush
+
+  // lines that the run knows to be gone from the cache when their failed
+  // write comes back, so that the write is lost
+  bit no_longer_cached[logic [LINE_W-1:0]];
+
+  function automatic dram_line_t dram_line(logic [LINE_W-1:0] line);
+    return {model.map_base, line};
+  endfunction
+
+  function automatic int unsigned writes_of_line(logic [LINE_W-1:0] line);
+    return u_dram.writes_of.exists(dram_line(line)) ? u_dram.writes_of[dram_line(line)] : 0;
+  endfunction
+
+  task automatic expect_writes(logic [LINE_W-1:0] line, int unsigned count, string what);
+    if (writes_of_line(line) != count) begin
+      complain($sformatf("%s: line %h written %0d times, expected %0d", what, line, writes_of_line(line), count));
+    end
+  endtask
+
+  task automatic wait_for_reads(logic [LINE_W-1:0] line, int unsigned count, int limit = 4000);
+    int waited;
+    waited = 0;
+    while (reads_of_line(line) < count && waited < limit) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (reads_of_line(line) < count) complain($sformatf("line %h not read %0d times after %0d cycles", line, count, limit));
+  endtask
+
+  task automatic wait_for_writes(logic [LINE_W-1:0] line, int unsigned count, int limit = 4000);
+    int waited;
+    waited = 0;
+    while (writes_of_line(line) < count && waited < limit) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (writes_of_line(line) < count) complain($sformatf("line %h not written %0d times after %0d cycles", line, count, limit));
+  endtask
+
+  task automatic wait_for_responses(int count, int limit = 4000);
+    int waited;
+    waited = 0;
+    while (u_dram.b_log.size() < count && waited < limit) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (u_dram.b_log.size() < count) complain($sformatf("%0d write responses after %0d cycles, expected %0d", u_dram.b_log.size(), limit, count));
+  endtask
+
+  // Hands every write response that DRAM has sent since the last call to
+  // the reference model.
+  function automatic void account_writes();
+    while (write_responses_seen < u_dram.b_log.size()) begin
+      logic [LINE_W-1:0] line;
+      line = u_dram.b_log[write_responses_seen].line[LINE_W-1:0];
+      if (u_dram.b_log[write_responses_seen].resp[1]) model.write_failed(line, !no_longer_cached.exists(line));
+      else model.write_done(line);
+      write_responses_seen++;
+    end
+  endfunction
+
+  task automatic expect_write_error_registers(string what);
+    reg_expect(ADDR_WR_ERR_COUNT, model.write_errors, 32'h0000_FFFF, {" (WR_ERR_COUNT", what, ")"});
+    reg_expect(ADDR_WR_ERR_LINE_LO, model.first_write_error[31:0], '1, {" (WR_ERR_LINE_LO", what, ")"});
+    reg_expect(ADDR_WR_ERR_LINE_HI, {model.write_error_seen, 30'd0, model.first_write_error[32]}, 32'h8000_0001,
+               {" (WR_ERR_LINE_HI", what, ")"});
+  endtask
+
+  task automatic clear_write_errors();
+    reg_write(ADDR_WR_ERR_COUNT, 32'd0);
+    model.clear_write_errors();
+  endtask
+
+  task automatic start_flush();
+    reg_write(ADDR_CTRL, 32'd1);
+    flush_closed = 1'b1;
+  endtask
+
+  // DRAM after a flush: every line holds the map, but those that a failed
+  // flush write left dirty
+  task automatic check_flushed(logic [LINE_W-1:0] lines[$], string what);
+    foreach (lines[number]) begin
+      int differ;
+      differ = model.unflushed(lines[number]);
+      if (differ != 0) complain($sformatf("%s: line %h lacks %0d entries in DRAM", what, lines[number], differ));
+    end
+  endtask
+
+  task automatic expect_flush_writes(int unsigned count, string what);
+    int unsigned writes_before;
+    writes_before = u_dram.write_count;
+    flush_and_wait();
+    account_writes();
+    end_flush();
+    if (u_dram.write_count - writes_before != count) begin
+      complain($sformatf("%s: %0d lines written, expected %0d", what, u_dram.write_count - writes_before, count));
+    end
+  endtask
+
+  function automatic void update_line(int channel, logic [LINE_W-1:0] line, int index);
+    issue(channel, OP_UPDATE, page(line, index), rng.next() & 32'h7FFF_FFFF, 4'd0);
+  endfunction
+
+  // Eight lines in one set, each hit once after all are in. Every
+  // re-reference value is then 0, so the next fill into the set ages them
+  // all to 3 and evicts way 0, which holds the first line.
+  task automatic fill_set(int slice, int set, int unsigned serial, output logic [LINE_W-1:0] lines[WAYS]);
+    for (int way = 0; way < WAYS; way++) lines[way] = make_line(slice, set, serial + way);
+    issue(0, OP_LOOKUP, page(lines[0], 0), '0, 4'd0);
+    wait_idle();
+    for (int way = 1; way < WAYS; way++) issue(way % CHANNELS, OP_LOOKUP, page(lines[way], 0), '0, 4'd0);
+    wait_idle();
+    for (int way = 0; way < WAYS; way++) issue(way % CHANNELS, OP_LOOKUP, page(lines[way], 1), '0, 4'd0);
+    wait_idle();
+  endtask
+
+  // ------------------------------------------------------------------
+  // flush_write_error: one flush write fails, the next flush saves the line
+
+  task automatic test_flush_write_error();
+    logic [LINE_W-1:0] lines[$];
+    logic [LINE_W-1:0] failing;
+
+    u_dram.write_latency = 30;
+    for (int number = 0; number < 16; number++) begin
+      lines.push_back(make_line(number % SLICES, number < 8 ? 3 + number : 60 - number, 32'h0021_0000 + number));
+      update_line(number % CHANNELS, lines[number], number % 8);
+    end
+    wait_idle();
+    failing = lines[5];
+    u_dram.fail_write[dram_line(failing)] = 1'b1;
+
+    // The error comes back while the walk is still going, behind it.
+    flush_and_wait();
+    account_writes();
+    foreach (lines[number]) expect_writes(lines[number], 1, "first flush");
+    if (u_dram.write_errors != 1) complain($sformatf("DRAM answered %0d write errors, expected 1", u_dram.write_errors));
+    check_flushed(lines, "first flush");
+    expect_write_error_registers(" after the first flush");
+    end_flush();
+
+    // the line is still cached with its updates
+    for (int index = 0; index < LINE_ENTRIES; index++) issue(index % CHANNELS, OP_LOOKUP, page(failing, index), '0, 4'd0);
+    wait_idle();
+    expect_reads(failing, 1, "line whose flush write failed");
+
+    expect_flush_writes(1, "second flush");
+    expect_writes(failing, 2, "second flush");
+    check_flushed(lines, "second flush");
+    if (model.kept.size() != 0) complain("a line is still dirty after the second flush");
+    expect_write_error_registers(" after the second flush");
+
+    expect_flush_writes(0, "third flush");
+  endtask
+
+  // ------------------------------------------------------------------
+  // flush_all_errors: DRAM fails every write, and each flush still ends
+
+  task automatic test_flush_all_errors();
+    logic [LINE_W-1:0] lines[$];
+    logic [LINE_W-1:0] full_set[WAYS];
+    logic [LINE_W-1:0] marker;
+    logic [LINE_W-1:0] late;
+    longint unsigned flush_start;
+    int unsigned writes_before[logic [LINE_W-1:0]];
+    int image_before;
+
+    // DRAM keeps what earlier parts of a run wrote, so only growth counts
+    image_before = u_dram.store.written.size();
+    reg_write(ADDR_WINDOW, 32'hFFFF);
+    u_dram.read_latency = 40;
+    u_dram.write_latency = 20;
+
+    // every way of slice 1's last set, set 0 of each slice, and lines between
+    fill_set(1, 63, 32'h0022_0000, full_set);
+    for (int way = 0; way < WAYS; way++) begin
+      lines.push_back(full_set[way]);
+      update_line(way % CHANNELS, full_set[way], way);
+    end
+    for (int slice = 0; slice < SLICES; slice++) lines.push_back(make_line(slice, 0, 32'h0022_0100 + slice));
+    for (int number = 0; number < 24; number++) lines.push_back(make_line(number % SLICES, 1 + (7 * number) % 62, 32'h0022_0200 + number));
+    for (int number = WAYS; number < lines.size(); number++) update_line(number % CHANNELS, lines[number], number % 8);
+    marker = make_line(3, 20, 32'h0022_0300);
+    lines.push_back(marker);
+    update_line(0, marker, 0);
+    wait_idle();
+
+    // A dense walk in slice 7 reuses its slots while free ones remain, so
+    // that a flush step can take a slot in the cycle after its re-dirty.
+    for (int number = 0; number < 40; number++) begin
+      lines.push_back(make_line(7, 2 + number, 32'h0022_0500 + number));
+      update_line(number % CHANNELS, lines[lines.size() - 1], number % 8);
+    end
+    wait_idle();
+
+    // SLVERR for half of the lines, DECERR for the rest
+    foreach (lines[number]) begin
+      if (number % 2 == 0) u_dram.fail_write_always[dram_line(lines[number])] = 2'b10;
+    end
+    u_dram.fail_every_write = 1'b1;
+    u_dram.every_write_resp = 2'b11;
+
+    // first flush: one write a line, all failing
+    flush_start = cycle;
+    flush_and_wait();
+    account_writes();
+    $display("flush with every write failing took %0d cycles for %0d lines", cycle - flush_start, lines.size());
+    foreach (lines[number]) expect_writes(lines[number], 1, "flush with every write failing");
+    if (u_dram.write_errors != lines.size()) complain($sformatf("DRAM answered %0d write errors, expected %0d", u_dram.write_errors, lines.size()));
+    if (u_dram.store.written.size() != image_before) complain("a line reached DRAM while every write failed");
+    expect_write_error_registers(" after a flush with every write failing");
+    end_flush();
+
+    // A late install behind slice 3's walk makes that slice walk twice, and
+    // each pass writes every line of it that is dirty again. The other
+    // slices walk once.
+    foreach (lines[number]) writes_before[lines[number]] = writes_of_line(lines[number]);
+    late = make_line(3, 2, 32'h0022_0400);
+    u_dram.hold_read[dram_line(late)] = '1;
+    update_line(1, late, 3);
+    wait_for_reads(late, 1);
+    start_flush();
+    wait_for_writes(marker, 2);
+    u_dram.hold_read[dram_line(late)] = cycle;
+    flush_start = cycle;
+    flush_and_wait();
+    account_writes();
+    $display("second flush with every write failing took %0d cycles", cycle - flush_start);
+    foreach (lines[number]) begin
+      int unsigned written;
+      int unsigned passes;
+      written = writes_of_line(lines[number]) - writes_before[lines[number]];
+      passes = slice_of(lines[number]) == 3'd3 ? 2 : 1;
+      if (written != passes) complain($sformatf("second flush wrote line %h %0d times, expected %0d", lines[number], written, passes));
+    end
+    expect_writes(late, 1, "late install");
+    if (u_dram.write_errors != u_dram.write_count) complain("a write succeeded while DRAM failed every write");
+    expect_write_error_registers(" after a second flush with every write failing");
+    end_flush();
+    lines.push_back(late);
+
+    // DRAM well again: every line is written once and the map is in DRAM
+    u_dram.fail_every_write = 1'b0;
+    u_dram.fail_write_always.delete();
+    expect_flush_writes(lines.size(), "flush after the errors");
+    foreach (lines[number]) begin
+      if (!u_dram.store.written.exists(dram_line(lines[number]))) complain($sformatf("line %h never reached DRAM", lines[number]));
+    end
+    check_flushed(lines, "flush after the errors");
+  endtask
+
+  // ------------------------------------------------------------------
+  // evict_write_error: a lost eviction write, then both kinds in one flush
+
+  task automatic test_evict_write_error();
+    logic [LINE_W-1:0] first_set[WAYS];
+    logic [LINE_W-1:0] last_set[WAYS];
+    logic [LINE_W-1:0] lines[$];
+    logic [LINE_W-1:0] evicted;
+    logic [LINE_W-1:0] flushed;
+    logic [LINE_W-1:0] marker;
+    logic [LINE_W-1:0] newcomer;
+
+    reg_write(ADDR_WINDOW, 32'hFFFF);
+    u_dram.read_latency = 40;
+    u_dram.write_latency = 30;
+
+    // an eviction's write fails: the line is lost, as in release 1.0
+    fill_set(4, 12, 32'h0023_0000, first_set);
+    for (int way = 0; way < WAYS; way++) update_line(way % CHANNELS, first_set[way], 2);
+    wait_idle();
+    evicted = first_set[0];
+    u_dram.fail_write_always[dram_line(evicted)] = 2'b11;
+    issue(0, OP_LOOKUP, page(make_line(4, 12, 32'h0023_0008), 0), '0, 4'd0);
+    wait_idle();
+    wait_for_writes(evicted, 1);
+    wait_for_responses(1);
+    u_dram.fail_write_always.delete();
+    for (int way = 1; way < WAYS; way++) expect_writes(first_set[way], 0, "eviction");
+    no_longer_cached[evicted] = 1'b1;
+    account_writes();
+    expect_write_error_registers(" after an eviction's write error");
+    for (int index = 0; index < LINE_ENTRIES; index++) issue(index % CHANNELS, OP_LOOKUP, page(evicted, index), '0, 4'd0);
+    wait_idle();
+    expect_reads(evicted, 2, "line whose eviction write failed");
+
+    // One flush with both kinds: a fill ahead of the walk evicts a dirty
+    // line whose write fails (lost), and a flush write fails (kept).
+    clear_write_errors();
+    fill_set(5, 63, 32'h0023_0100, last_set);
+    for (int way = 0; way < WAYS; way++) begin
+      update_line(way % CHANNELS, last_set[way], 5);
+      lines.push_back(last_set[way]);
+    end
+    evicted = last_set[0];
+    flushed = make_line(5, 4, 32'h0023_0110);
+    marker = make_line(5, 8, 32'h0023_0111);
+    update_line(0, flushed, 1);
+    update_line(1, marker, 1);
+    lines.push_back(flushed);
+    lines.push_back(marker);
+    wait_idle();
+    u_dram.fail_write[dram_line(evicted)] = 1'b1;
+    u_dram.fail_write[dram_line(flushed)] = 1'b1;
+    newcomer = make_line(5, 63, 32'h0023_0112);
+    u_dram.hold_read[dram_line(newcomer)] = '1;
+    issue(2, OP_LOOKUP, page(newcomer, 0), '0, 4'd0);
+    wait_for_reads(newcomer, 1);
+    start_flush();
+    wait_for_writes(marker, 1);
+    u_dram.hold_read[dram_line(newcomer)] = cycle;
+    flush_and_wait();
+    no_longer_cached[evicted] = 1'b1;
+    account_writes();
+    foreach (lines[number]) expect_writes(lines[number], 1, "flush with an eviction");
+    expect_writes(newcomer, 0, "flush with an eviction");
+    if (u_dram.write_errors != 3) complain($sformatf("DRAM answered %0d write errors in all, expected 3", u_dram.write_errors));
+    expect_write_error_registers(" after both kinds of write error in one flush");
+    check_flushed(lines, "flush with both kinds of write error");
+    end_flush();
+
+    // another flush saves the flushed line only
+    expect_flush_writes(1, "flush after both kinds of write error");
+    expect_writes(flushed, 2, "flush after both kinds of write error");
+    expect_writes(evicted, 1, "flush after both kinds of write error");
+    check_flushed(lines, "flush after both kinds of write error");
+    expect_write_error_registers(" after a flush that saved the kept line");
+    for (int index = 0; index < LINE_ENTRIES; index++) issue(index % CHANNELS, OP_LOOKUP, page(evicted, index), '0, 4'd0);
+    wait_idle();
+    expect_reads(evicted, 2, "lost line");
+  endtask
+
+  // ------------------------------------------------------------------
+  // redirty_install_same_set: a flush write's error and a fill into its set,
+  // the error from well before the fill's data to well after it
+
+  task automatic test_redirty_install_same_set();
+    localparam int SLICE = 2;
+    localparam int EARLIEST = -10;
+    localparam int LATEST = 10;
+    // The slice sees a write response 3 cycles after its B beat and starts
+    // a fill 6 cycles after its R beat (measured on the RTL by watching the
+    // issue slot). An error 1 cycle after the data therefore claims the fill's
+    // first slot, which the re-dirty must take, so the line is kept. From 2
+    // cycles on, the fill has replaced the line before the re-dirty reads
+    // its tag.
+    localparam int FIRST_LOST = 2;
+    logic [LINE_W-1:0] ways[WAYS];
+    logic [LINE_W-1:0] lines[$];
+    logic [LINE_W-1:0] failing;
+    logic [LINE_W-1:0] newcomer;
+    longint unsigned data_cycle;
+    bit kept[int];
+    int first_lost;
+
+    reg_write(ADDR_WINDOW, 32'hFFFF);
+    u_dram.read_latency = 40;
+    u_dram.write_latency = 40;
+    for (int offset = EARLIEST; offset <= LATEST; offset++) begin
+      int unsigned serial;
+      serial = 32'h0024_0000 + 16 * (offset - EARLIEST);
+      fill_set(SLICE, 2 * (offset - EARLIEST) + 1, serial, ways);
+      failing = ways[0];
+      update_line(0, failing, 6);
+      wait_idle();
+
+      // the fill's data and the flush write's response, both held
+      newcomer = make_line(SLICE, 2 * (offset - EARLIEST) + 1, serial + WAYS);
+      u_dram.hold_read[dram_line(newcomer)] = '1;
+      u_dram.hold_write[dram_line(failing)] = '1;
+      u_dram.fail_write[dram_line(failing)] = 1'b1;
+      issue(1, OP_LOOKUP, page(newcomer, 0), '0, 4'd0);
+      wait_for_reads(newcomer, 1);
+      start_flush();
+      wait_for_writes(failing, 1);
+      cycles(100);
+      data_cycle = cycle + 20;
+      u_dram.hold_read[dram_line(newcomer)] = data_cycle;
+      u_dram.hold_write[dram_line(failing)] = data_cycle + longint'(offset);
+      flush_and_wait();
+
+      // The line is either dirty again when the fill evicts it, and then
+      // written by the eviction, or already replaced, and then lost.
+      kept[offset] = writes_of_line(failing) == 2;
+      if (writes_of_line(failing) != 1 && writes_of_line(failing) != 2) begin
+        complain($sformatf("error %0d cycles after the fill's data: line %h written %0d times", offset, failing, writes_of_line(failing)));
+      end
+      if (!kept[offset]) no_longer_cached[failing] = 1'b1;
+      account_writes();
+      for (int way = 1; way < WAYS; way++) expect_writes(ways[way], 0, "clean line beside a failed write");
+      expect_writes(newcomer, 0, "fill beside a failed write");
+      lines.delete();
+      for (int way = 0; way < WAYS; way++) lines.push_back(ways[way]);
+      lines.push_back(newcomer);
+      check_flushed(lines, $sformatf("error %0d cycles after the fill's data", offset));
+      end_flush();
+
+      // a dirty bit set on the wrong line shows in the next flush
+      expect_flush_writes(0, $sformatf("flush after an error %0d cycles after the fill's data", offset));
+      for (int index = 0; index < LINE_ENTRIES; index++) issue(index % CHANNELS, OP_LOOKUP, page(failing, index), '0, 4'd0);
+      wait_idle();
+      expect_reads(failing, 2, "evicted line");
+    end
+
+    // kept while the error comes early enough, lost after that
+    first_lost = LATEST + 1;
+    for (int offset = EARLIEST; offset <= LATEST; offset++) begin
+      if (!kept[offset] && first_lost > LATEST) first_lost = offset;
+      if (kept[offset] && first_lost <= LATEST) complain($sformatf("line kept with its error %0d cycles after the fill's data, lost at %0d", offset, first_lost));
+    end
+    if (first_lost != FIRST_LOST) begin
+      complain($sformatf("a write error %0d or more cycles after the fill's data lost the line, expected from %0d on", first_lost, FIRST_LOST));
+    end
+  endtask
+
+  // ------------------------------------------------------------------
+  // redirty_miss: a miss to a line whose failed flush write is still open,
+  // around the error response, then a kept line evicted and fetched again
+
+  task automatic test_redirty_miss();
+    localparam int EARLIEST = -4;
+    localparam int LATEST = 16;
+    localparam int OTHERS = MISS_ENTRIES - 2;
+    logic [LINE_W-1:0] ways[WAYS];
+    logic [LINE_W-1:0] others[$];
+    logic [LINE_W-1:0] lines[$];
+    logic [LINE_W-1:0] failing;
+    logic [LINE_W-1:0] newcomer;
+    longint unsigned response_cycle;
+    longint unsigned asked;
+
+    reg_write(ADDR_WINDOW, 32'hFFFF);
+    u_dram.read_latency = 60;
+    u_dram.write_latency = 40;
+    for (int delay = EARLIEST; delay <= LATEST; delay++) begin
+      int slice;
+      int round;
+      int unsigned serial;
+      slice = (delay - EARLIEST) % SLICES;
+      round = (delay - EARLIEST) / SLICES;
+      serial = 32'h0025_0000 + 32 * (delay - EARLIEST);
+      clear_write_errors();
+
+      // Dirty lines in low sets and the failing line in a high one, so that
+      // its write is the last. One slot stays free, because a fill waits
+      // for room even when its victim is clean.
+      others.delete();
+      for (int number = 0; number < OTHERS; number++) begin
+        others.push_back(make_line(slice, 2 + number, serial + number));
+        update_line(number % CHANNELS, others[number], round);
+      end
+      fill_set(slice, 63 - round, serial + 16, ways);
+      failing = ways[0];
+      update_line(0, failing, 4);
+      wait_idle();
+      foreach (others[number]) begin
+        u_dram.fail_write_always[dram_line(others[number])] = 2'b10;
+        u_dram.hold_write[dram_line(others[number])] = '1;
+      end
+      u_dram.fail_write_always[dram_line(failing)] = 2'b11;
+      u_dram.hold_write[dram_line(failing)] = '1;
+
+      // The ports open again before FLUSH_DONE, with the writes open, and a
+      // fill evicts the failing line, which is clean by then.
+      start_flush();
+      wait_for_writes(failing, 1);
+      end_flush();
+      newcomer = make_line(slice, 63 - round, serial + 24);
+      issue(1, OP_LOOKUP, page(newcomer, 0), '0, 4'd0);
+      wait_idle();
+      expect_writes(failing, 1, "eviction of a flushed line");
+      no_longer_cached[failing] = 1'b1;
+      model.lose(failing);
+
+      // the others' errors first, the failing line's last, then a miss to it
+      response_cycle = cycle + 20 + OTHERS;
+      foreach (others[number]) u_dram.hold_write[dram_line(others[number])] = response_cycle - OTHERS + number;
+      u_dram.hold_write[dram_line(failing)] = response_cycle;
+      while (longint'(cycle) + 2 < longint'(response_cycle) + delay) @(posedge core_clk);
+      asked = cycle;
+      issue(0, OP_LOOKUP, page(failing, 4), '0, 4'd0);
+      issue(2, OP_LOOKUP, page(failing, 1), '0, 4'd0);
+      wait_idle(2000);
+      if (cycle - asked > (response_cycle > asked ? response_cycle - asked : 0) + u_dram.read_latency + 60) begin
+        complain($sformatf("miss %0d cycles from the failed write's response took %0d cycles", delay, cycle - asked));
+      end
+      expect_reads(failing, 2, $sformatf("miss %0d cycles from the failed write's response", delay));
+      wait_for_responses(OTHERS + 1);
+      account_writes();
+      expect_write_error_registers($sformatf(" after failed writes, miss at %0d", delay));
+
+      // the others are dirty again and the failing line is clean
+      u_dram.fail_write_always.delete();
+      expect_flush_writes(OTHERS, $sformatf("flush after a miss at %0d", delay));
+      foreach (others[number]) expect_writes(others[number], 2, "line kept dirty");
+      expect_writes(failing, 1, "line fetched after its failed write");
+      lines = others;
+      for (int way = 0; way < WAYS; way++) lines.push_back(ways[way]);
+      lines.push_back(newcomer);
+      check_flushed(lines, $sformatf("flush after a miss at %0d", delay));
+    end
+
+    // a line kept dirty, evicted by a fill and fetched again at once
+    fill_set(3, 40, 32'h0025_1000, ways);
+    failing = ways[0];
+    update_line(0, failing, 7);
+    wait_idle();
+    u_dram.fail_write[dram_line(failing)] = 1'b1;
+    flush_and_wait();
+    account_writes();
+    end_flush();
+    newcomer = make_line(3, 40, 32'h0025_1008);
+    issue(1, OP_LOOKUP, page(newcomer, 0), '0, 4'd0);
+    wait_for_writes(failing, 2);
+    for (int index = 0; index < LINE_ENTRIES; index++) issue(index % CHANNELS, OP_LOOKUP, page(failing, index), '0, 4'd0);
+    wait_idle();
+    account_writes();
+    expect_reads(failing, 2, "kept line evicted and fetched again");
+    lines.delete();
+    lines.push_back(failing);
+    check_flushed(lines, "kept line evicted");
+  endtask
+
+  // ------------------------------------------------------------------
+  // flush_late_dirty: dirty lines that appear behind the walk, then a core
+  // reset after FLUSH_DONE
+
+  task automatic test_flush_late_dirty();
+    localparam int MID_PASS = 3;
+    localparam int AFTER_PASS = 4;
+    localparam int SWEPT = 6;
+    localparam int SWEEP_CYCLES = 32;
+    logic [LINE_W-1:0] lines[$];
+    logic [LINE_W-1:0] late_mid[$];
+    logic [LINE_W-1:0] late_after[$];
+    logic [LINE_W-1:0] marker_mid;
+    logic [LINE_W-1:0] marker_after;
+    logic [LINE_W-1:0] buffered;
+    logic [LINE_W-1:0] marker_swept;
+    logic [LINE_BITS-1:0] expected[logic [LINE_W-1:0]];
+
+    u_dram.read_latency = 40;
+    u_dram.write_latency = 40;
+
+    // An install into set 50 lands in each cycle around the walk's passing
+    // of that set, counted from the marker's write in set 20.
+    marker_swept = make_line(SWEPT, 20, 32'h0026_0400);
+    for (int delay = 0; delay <= SWEEP_CYCLES; delay++) begin
+      logic [LINE_W-1:0] late;
+      logic [LINE_W-1:0] swept[$];
+      late = make_line(SWEPT, 50, 32'h0026_0410 + delay);
+      update_line(0, marker_swept, delay % 8);
+      wait_idle();
+      u_dram.hold_read[dram_line(late)] = '1;
+      update_line(1, late, delay % 8);
+      wait_for_reads(late, 1);
+      start_flush();
+      wait_for_writes(marker_swept, delay + 1);
+      u_dram.hold_read[dram_line(late)] = cycle + delay;
+      flush_and_wait();
+      account_writes();
+      expect_writes(late, 1, $sformatf("install %0d cycles after the marker's write", delay));
+      swept.push_back(marker_swept);
+      swept.push_back(late);
+      check_flushed(swept, $sformatf("install %0d cycles after the marker's write", delay));
+      end_flush();
+    end
+
+    // lines for the first pass, one of them the walk's marker
+    marker_mid = make_line(MID_PASS, 30, 32'h0026_0000);
+    marker_after = make_line(AFTER_PASS, 62, 32'h0026_0001);
+    lines.push_back(make_line(MID_PASS, 3, 32'h0026_0002));
+    lines.push_back(make_line(MID_PASS, 60, 32'h0026_0003));
+    lines.push_back(make_line(AFTER_PASS, 3, 32'h0026_0004));
+    lines.push_back(make_line(AFTER_PASS, 60, 32'h0026_0005));
+    lines.push_back(marker_mid);
+    lines.push_back(marker_after);
+    foreach (lines[number]) update_line(number % CHANNELS, lines[number], number % 8);
+    buffered = make_line(MID_PASS, 1, 32'h0026_0006);
+    issue(0, OP_LOOKUP, page(buffered, 0), '0, 4'd0);
+    wait_idle();
+
+    // Updates that miss fill both miss tables and wait for their data:
+    // behind and ahead of the walk in one slice, anywhere in the other.
+    for (int number = 0; number < MISS_ENTRIES; number++) begin
+      late_mid.push_back(make_line(MID_PASS, number < 5 ? 4 + number : 45 + number, 32'h0026_0100 + number));
+      late_after.push_back(make_line(AFTER_PASS, 6 * number + 2, 32'h0026_0200 + number));
+    end
+    for (int number = 0; number < MISS_ENTRIES; number++) begin
+      u_dram.hold_read[dram_line(late_mid[number])] = '1;
+      u_dram.hold_read[dram_line(late_after[number])] = '1;
+      update_line(number % CHANNELS, late_mid[number], number % 8);
+      update_line((number + 1) % CHANNELS, late_after[number], number % 8);
+    end
+    for (int number = 0; number < MISS_ENTRIES; number++) begin
+      wait_for_reads(late_mid[number], 1);
+      wait_for_reads(late_after[number], 1);
+    end
+
+    // A miss with no entry left waits in the retry queue, and the update
+    // of a cached line behind it in the input buffer.
+    issue(0, OP_LOOKUP, page(make_line(MID_PASS, 12, 32'h0026_0300), 0), '0, 4'd0);
+    issue(0, OP_LOOKUP, page(lines[0], 1), '0, 4'd0);
+    issue(0, OP_LOOKUP, page(lines[0], 2), '0, 4'd0);
+    issue(0, OP_UPDATE, page(buffered, 5), 32'h0ACE_0001, 4'd0);
+    while (waiting[0].size() > 0 || showing[0]) @(posedge core_clk);
+    cycles(4);
+    start_flush();
+    fork
+      begin
+        wait_for_writes(marker_mid, 1);
+        foreach (late_mid[number]) u_dram.hold_read[dram_line(late_mid[number])] = cycle;
+      end
+      begin
+        wait_for_writes(marker_after, 1);
+        cycles(30);
+        foreach (late_after[number]) u_dram.hold_read[dram_line(late_after[number])] = cycle;
+      end
+    join
+    flush_and_wait(40000);
+    account_writes();
+    foreach (late_mid[number]) lines.push_back(late_mid[number]);
+    foreach (late_after[number]) lines.push_back(late_after[number]);
+    lines.push_back(buffered);
+    foreach (lines[number]) expect_writes(lines[number], 1, "flush with dirty lines behind the walk");
+    check_flushed(lines, "flush with dirty lines behind the walk");
+
+    // after FLUSH_DONE a core reset loses nothing
+    foreach (lines[number]) begin
+      logic [LINE_BITS-1:0] data;
+      for (int index = 0; index < LINE_ENTRIES; index++) data[index*ENTRY_W +: ENTRY_W] = model.value(page(lines[number], index));
+      expected[lines[number]] = data;
+    end
+    reset_block(1'b1, 1'b0);
+    check_ready_after_reset();
+    foreach (lines[number]) begin
+      if (store.read(dram_line(lines[number])) != expected[lines[number]]) complain($sformatf("line %h differs in DRAM after a core reset", lines[number]));
+    end
+    for (int number = 0; number < lines.size(); number++) issue(number % CHANNELS, OP_LOOKUP, page(lines[number], number % 8), '0, 4'd0);
+    wait_idle();
+  endtask
+
+  // ------------------------------------------------------------------
+  // redirty_all_slots: every pending-write slot of a slice holds a failing
+  // flush write; the walk goes on through one freed slot, then the other
+  // nine errors come one a cycle and each freed slot is taken again at once
+
+  task automatic test_redirty_all_slots();
+    localparam int SLICE = 7;
+    logic [LINE_W-1:0] failing[$];
+    logic [LINE_W-1:0] cycling[WAYS];
+    logic [LINE_W-1:0] waiting_set[WAYS];
+    logic [LINE_W-1:0] waiting_lines[$];
+    logic [LINE_W-1:0] fills[$];
+    logic [LINE_W-1:0] lines[$];
+    bit is_cycling[logic [LINE_W-1:0]];
+    bit is_waiting[logic [LINE_W-1:0]];
+    bit slot_used[int];
+    bit slot_taken_again[int];
+    longint unsigned release_cycle;
+
+    reg_write(ADDR_WINDOW, 32'hFFFF);
+    u_dram.read_latency = 40;
+    u_dram.write_latency = 4;
+
+    // Ten failing lines in low sets take every slot. A set of eight failing
+    // ways follows, then ten lines whose writes succeed but are held.
+    fill_set(SLICE, 60, 32'h0027_0200, cycling);
+    fill_set(SLICE, 62, 32'h0027_0300, waiting_set);
+    for (int way = 0; way < WAYS; way++) begin
+      update_line(way % CHANNELS, cycling[way], way);
+      update_line((way + 1) % CHANNELS, waiting_set[way], way);
+      is_cycling[cycling[way]] = 1'b1;
+      waiting_lines.push_back(waiting_set[way]);
+    end
+    waiting_lines.push_back(make_line(SLICE, 63, 32'h0027_0400));
+    waiting_lines.push_back(make_line(SLICE, 63, 32'h0027_0401));
+    update_line(2, waiting_lines[WAYS], 0);
+    update_line(3, waiting_lines[WAYS + 1], 0);
+    for (int number = 0; number < MISS_ENTRIES; number++) begin
+      failing.push_back(make_line(SLICE, 4 * number + 2, 32'h0027_0000 + number));
+      update_line(number % CHANNELS, failing[number], number % 8);
+    end
+    wait_idle();
+    foreach (failing[number]) begin
+      u_dram.fail_write_always[dram_line(failing[number])] = number % 2 == 0 ? 2'b10 : 2'b11;
+      u_dram.hold_write[dram_line(failing[number])] = '1;
+    end
+    foreach (cycling[way]) u_dram.fail_write_always[dram_line(cycling[way])] = 2'b11;
+    foreach (waiting_lines[number]) begin
+      u_dram.hold_write[dram_line(waiting_lines[number])] = '1;
+      is_waiting[waiting_lines[number]] = 1'b1;
+    end
+
+    // every miss entry waits for its data too
+    for (int number = 0; number < MISS_ENTRIES; number++) begin
+      fills.push_back(make_line(SLICE, 50 + number, 32'h0027_0100 + number));
+      u_dram.hold_read[dram_line(fills[number])] = '1;
+      issue(number % CHANNELS, OP_LOOKUP, page(fills[number], 0), '0, 4'd0);
+    end
+    foreach (fills[number]) wait_for_reads(fills[number], 1);
+
+    start_flush();
+    foreach (failing[number]) wait_for_writes(failing[number], 1);
+    cycles(50);
+    foreach (cycling[way]) expect_writes(cycling[way], 0, "flush with every slot open");
+    foreach (u_dram.aw_log[number]) slot_used[int'(u_dram.aw_log[number].id[3:0])] = 1'b1;
+    if (slot_used.size() != MISS_ENTRIES) complain($sformatf("%0d pending-write slots in use, expected %0d", slot_used.size(), MISS_ENTRIES));
+
+    // One slot comes free. The eight ways pass through it one at a time,
+    // each made dirty again behind the way pointer before the next is
+    // written, and each is written once in the pass. The first held line
+    // then takes the slot.
+    u_dram.hold_write[dram_line(failing[0])] = cycle;
+    foreach (cycling[way]) wait_for_writes(cycling[way], 1);
+    wait_for_writes(waiting_lines[0], 1);
+    cycles(50);
+    foreach (cycling[way]) expect_writes(cycling[way], 1, "ways written through one slot");
+    foreach (u_dram.aw_log[number]) begin
+      if (is_cycling.exists(u_dram.aw_log[number].line[LINE_W-1:0]) && u_dram.aw_log[number].cycle <= u_dram.b_log[0].cycle) begin
+        complain($sformatf("line %h written before any slot was free", u_dram.aw_log[number].line));
+      end
+    end
+
+    // The other nine errors one a cycle, with the fills. Every slot that a
+    // re-dirty frees is taken at once by a held line.
+    release_cycle = cycle + 10;
+    for (int number = 1; number < MISS_ENTRIES; number++) u_dram.hold_write[dram_line(failing[number])] = release_cycle + number;
+    foreach (fills[number]) u_dram.hold_read[dram_line(fills[number])] = release_cycle;
+    foreach (waiting_lines[number]) wait_for_writes(waiting_lines[number], 1);
+    cycles(50);
+    foreach (u_dram.aw_log[number]) begin
+      if (is_waiting.exists(u_dram.aw_log[number].line[LINE_W-1:0])) slot_taken_again[int'(u_dram.aw_log[number].id[3:0])] = 1'b1;
+    end
+    if (slot_taken_again.size() != MISS_ENTRIES) complain($sformatf("%0d slots taken again by held lines, expected %0d", slot_taken_again.size(), MISS_ENTRIES));
+    foreach (waiting_lines[number]) u_dram.hold_write[dram_line(waiting_lines[number])] = cycle;
+    flush_and_wait();
+    account_writes();
+    if (u_dram.write_errors != MISS_ENTRIES + WAYS) complain($sformatf("DRAM answered %0d write errors, expected %0d", u_dram.write_errors, MISS_ENTRIES + WAYS));
+    foreach (failing[number]) expect_writes(failing[number], 1, "flush with every slot failing");
+    foreach (cycling[way]) expect_writes(cycling[way], 1, "flush with every slot failing");
+    foreach (waiting_lines[number]) expect_writes(waiting_lines[number], 1, "flush with every slot failing");
+    lines = failing;
+    foreach (cycling[way]) lines.push_back(cycling[way]);
+    foreach (waiting_lines[number]) lines.push_back(waiting_lines[number]);
+    foreach (fills[number]) lines.push_back(fills[number]);
+    check_flushed(lines, "flush with every slot failing");
+    expect_write_error_registers(" after eighteen failed flush writes");
+    end_flush();
+
+    u_dram.fail_write_always.delete();
+    expect_flush_writes(MISS_ENTRIES + WAYS, "flush after the failed writes");
+    foreach (failing[number]) expect_writes(failing[number], 2, "flush after the failed writes");
+    foreach (cycling[way]) expect_writes(cycling[way], 2, "flush after the failed writes");
+    check_flushed(lines, "flush after the failed writes");
+    if (model.kept.size() != 0) complain("a line is still dirty after the flush that followed the errors");
+  endtask
+
+  // ------------------------------------------------------------------
+  // redirty_reset: a core reset while failed flush writes wait for their
+  // re-dirty, and requests in the first cycle after it
+
+  task automatic test_redirty_reset();
+    localparam int SLICE = 5;
+    localparam int LINES = 4;
+    logic [LINE_W-1:0] failing[$];
+    logic [LINE_W-1:0] fresh[$];
+    logic [LINE_W-1:0] lines[$];
+    longint unsigned response_cycle;
+
+    u_dram.read_latency = 40;
+    u_dram.write_latency = 30;
+    for (int delay = 0; delay < 12; delay++) begin
+      failing.delete();
+      fresh.delete();
+      for (int number = 0; number < LINES; number++) begin
+        failing.push_back(make_line(SLICE, 8 * number + 8, 32'h0028_0000 + 16 * delay + number));
+        fresh.push_back(make_line(SLICE, 8 * number + 8, 32'h0028_0008 + 16 * delay + number));
+        update_line(number % CHANNELS, failing[number], 3);
+      end
+      wait_idle();
+      foreach (failing[number]) begin
+        u_dram.fail_write_always[dram_line(failing[number])] = 2'b11;
+        u_dram.hold_write[dram_line(failing[number])] = '1;
+      end
+      start_flush();
+      foreach (failing[number]) wait_for_writes(failing[number], 1);
+      response_cycle = cycle + 6;
+      foreach (failing[number]) u_dram.hold_write[dram_line(failing[number])] = response_cycle + number;
+      while (cycle < response_cycle + delay) @(posedge core_clk);
+
+      // The reset drops the re-dirties still to come. Requests wait at the
+      // ports so that they are taken in the first cycle after it.
+      fork
+        reset_block(1'b1, 1'b0);
+        begin
+          cycles(SETTLE_CYCLES + 2);
+          for (int number = 0; number < LINES; number++) begin
+            issue(number, OP_LOOKUP, page(failing[number], 3), '0, 4'd0);
+            update_line(number, fresh[number], 3);
+          end
+        end
+      join
+      check_ready_after_reset();
+      reg_expect(ADDR_CTRL, 32'd0, 32'h1, " (CTRL after a core reset during a flush)");
+      reg_expect(ADDR_STATUS, 32'd1, 32'h3, " (STATUS after a core reset during a flush)");
+      wait_idle();
+      u_dram.fail_write_always.delete();
+      expect_write_error_registers($sformatf(" after a core reset %0d cycles from the error", delay));
+
+      // only the updates after the reset are dirty
+      expect_flush_writes(LINES, $sformatf("flush after a core reset %0d cycles from the error", delay));
+      foreach (failing[number]) expect_writes(failing[number], 0, "line of a dropped re-dirty");
+      lines = failing;
+      foreach (fresh[number]) lines.push_back(fresh[number]);
+      check_flushed(lines, $sformatf("flush after a core reset %0d cycles from the error", delay));
+    end
+  endtask
+
+  // ------------------------------------------------------------------
   // run control
 
   // watchdog
@@ -1894,6 +2716,47 @@
     $finish;
   end
 
+  // The eight write-error cases in one run, since sign-off takes twelve runs a
+  // bench. Each part starts from a core and register reset with the DRAM
+  // model's timing and error settings back at their defaults, as a run of
+  // its own would.
+  task automatic test_write_errors();
+    string parts[$] = '{"flush_write_error", "flush_all_errors", "evict_write_error",
+                        "redirty_install_same_set", "redirty_miss", "flush_late_dirty",
+                        "redirty_all_slots", "redirty_reset"};
+    foreach (parts[part]) begin
+      if (part > 0) begin
+        wait_idle();
+        cycles(20);
+        u_dram.read_latency = 234;
+        u_dram.write_latency = 200;
+        u_dram.read_jitter = 0;
+        u_dram.write_jitter = 0;
+        u_dram.ready_percent = 100;
+        u_dram.fail_read.delete();
+        u_dram.fail_write.delete();
+        u_dram.fail_write_always.delete();
+        u_dram.fail_every_write = 1'b0;
+        u_dram.every_write_resp = 2'b10;
+        u_dram.hold_read.delete();
+        u_dram.hold_write.delete();
+        reset_block(1'b1, 1'b1);
+        wait_ready();
+      end
+      $display("write_errors: part %s at cycle %0d", parts[part], cycle);
+      case (parts[part])
+        "flush_write_error": test_flush_write_error();
+        "flush_all_errors": test_flush_all_errors();
+        "evict_write_error": test_evict_write_error();
+        "redirty_install_same_set": test_redirty_install_same_set();
+        "redirty_miss": test_redirty_miss();
+        "flush_late_dirty": test_flush_late_dirty();
+        "redirty_all_slots": test_redirty_all_slots();
+        "redirty_reset": test_redirty_reset();
+      endcase
+    end
+  endtask
+
   initial begin
     int seed;
     seed = 1;
@@ -1936,6 +2799,15 @@
       "resets": test_resets();
       "registers": test_registers();
       "replacement": test_replacement();
+      "flush_write_error": test_flush_write_error();
+      "flush_all_errors": test_flush_all_errors();
+      "evict_write_error": test_evict_write_error();
+      "redirty_install_same_set": test_redirty_install_same_set();
+      "redirty_miss": test_redirty_miss();
+      "flush_late_dirty": test_flush_late_dirty();
+      "redirty_all_slots": test_redirty_all_slots();
+      "redirty_reset": test_redirty_reset();
+      "write_errors": test_write_errors();
       "xcheck": test_xcheck();
       default: complain($sformatf("unknown test %s", test_name));
     endcase
