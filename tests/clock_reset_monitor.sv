// Prints the testbench's core clock period and the length of every core reset
module clock_reset_monitor (
  input logic clk,
  input logic rst_n
);
  timeunit 1ns;
  timeprecision 1ps;

  realtime last_edge = -1.0;
  longint  period_ps = 0;
  realtime low_since = 0.0;
  int      low_cycles = 0;

  // the cast rounds to the nearest picosecond
  function automatic longint to_ps(realtime value);
    return longint'(value * 1000.0);
  endfunction

  // period, printed again whenever it changes
  always @(posedge clk) begin
    if (last_edge >= 0.0 && to_ps($realtime - last_edge) != period_ps) begin
      period_ps = to_ps($realtime - last_edge);
      $display("clock monitor: core_clk period %0d ps from %0d ps", period_ps, to_ps(last_edge));
    end
    last_edge = $realtime;
    if (rst_n !== 1'b1) low_cycles++;
  end

  // core reset length in rising clock edges; the first reset is low from time 0
  always @(negedge rst_n) begin
    low_since = $realtime;
    low_cycles = 0;
  end

  always @(posedge rst_n) begin
    $display("clock monitor: core reset held %0d core_clk cycles (%0.3f ns) up to %0d ps",
             low_cycles, $realtime - low_since, to_ps($realtime));
  end
endmodule

bind l2pc_tb clock_reset_monitor u_clock_reset_monitor (.clk(core_clk), .rst_n(core_rst_n));
