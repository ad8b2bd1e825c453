--- a/rtl/l2pc_regs.sv
+++ b/rtl/l2pc_regs.sv
@@ -33,6 +33,12 @@
 
   localparam logic [REG_DATA_W-1:0] BLOCK_ID = 32'h4C32_5043;
 
+  // A write error is counted one cycle after its B transfer, and its line
+  // follows from the slice's pending-write table and the spine, this many
+  // cycles later, one report per error and in the same order.
+  localparam int LINE_REPORT_CYCLES = SPINE_STAGES + 4;
+  localparam int ERRORS_IN_FLIGHT_W = $clog2(LINE_REPORT_CYCLES + 1);
+
   localparam logic [REG_ADDR_W-1:0] ADDR_ID = 16'h0000;
   localparam logic [REG_ADDR_W-1:0] ADDR_CTRL = 16'h0004;
   localparam logic [REG_ADDR_W-1:0] ADDR_STATUS = 16'h0008;
@@ -47,6 +53,10 @@
   logic [15:0]        write_errors;
   logic               error_recorded;
   logic [LINE_W-1:0]  error_line;
+  logic               error_clear;
+  logic [ERRORS_IN_FLIGHT_W-1:0] errors_in_flight;
+  logic [ERRORS_IN_FLIGHT_W-1:0] errors_in_flight_next;
+  logic [ERRORS_IN_FLIGHT_W-1:0] stale_lines;
   logic               target_write;
   logic               target_clk;
   logic               write_strobe;
@@ -114,7 +124,7 @@
       end else if (read_error && read_errors != 16'hFFFF) begin
         read_errors <= read_errors + 16'd1;
       end
-      if (write_strobe && addr == ADDR_WR_ERR_COUNT) begin
+      if (error_clear) begin
         write_errors <= '0;
         error_recorded <= 1'b0;
         error_line <= '0;
@@ -122,7 +132,7 @@
         if (write_error && write_errors != 16'hFFFF) begin
           write_errors <= write_errors + 16'd1;
         end
-        if (write_error_line_valid && !error_recorded) begin
+        if (write_error_line_valid && stale_lines == '0 && !error_recorded) begin
           error_recorded <= 1'b1;
           error_line <= write_error_line;
         end
@@ -130,6 +140,28 @@
     end
   end
 
+  // Lines of errors counted before a clear
+  // A clear drops every error counted up to and including its own cycle, so
+  // the lines of those still on their way are skipped when they arrive. The
+  // line registers then always describe an error that the count holds.
+  assign error_clear = write_strobe && addr == ADDR_WR_ERR_COUNT;
+  assign errors_in_flight_next = errors_in_flight + ERRORS_IN_FLIGHT_W'(write_error)
+                                 - ERRORS_IN_FLIGHT_W'(write_error_line_valid);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      errors_in_flight <= '0;
+      stale_lines <= '0;
+    end else begin
+      errors_in_flight <= errors_in_flight_next;
+      if (error_clear) begin
+        stale_lines <= errors_in_flight_next;
+      end else if (write_error_line_valid && stale_lines != '0) begin
+        stale_lines <= stale_lines - 1'b1;
+      end
+    end
+  end
+
   // Read data is registered, because the policy state that it selects from
   // lies along the spine. The bridge takes it one cycle after the access.
   always_comb begin
@@ -162,4 +194,23 @@
     end
   end
 
+  // checks
+  // As in the miss table, the checks start after eight cycles of reset in a row.
+  logic [3:0] reset_cycles = 4'd0;
+  logic       reset_seen = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (rst_n != 1'b0) reset_cycles <= 4'd0;
+    else if (reset_cycles != 4'd8) reset_cycles <= reset_cycles + 4'd1;
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset_cycles == 4'd8) reset_seen <= 1'b1;
+  end
+
+  line_after_error: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
+    write_error_line_valid |-> errors_in_flight != '0);
+  lines_in_time: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
+    errors_in_flight <= ERRORS_IN_FLIGHT_W'(LINE_REPORT_CYCLES));
+
 endmodule
