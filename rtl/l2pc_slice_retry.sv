// Retry queue of a slice: misses that found no entry, and the requests behind them
//
// The head is replayed through the pipeline or handed a released miss entry. It stays at the
// head until one of them succeeds, and a failed replay only rewrites its need_entry flag. The
// entries shift toward the head on a pop, so the head is always entry 0.
module l2pc_slice_retry #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 3,
  parameter int COUNT_W = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // tail
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             push_need,

  // head
  input  logic             pop,
  input  logic             head_fail,
  input  logic             head_fail_need,
  output logic [WIDTH-1:0] head,
  output logic             head_need,
  output logic             empty
);

  logic [COUNT_W-1:0]      count;
  logic [COUNT_W-1:0]      tail;
  logic [WIDTH-1:0]        storage [DEPTH];
  logic [DEPTH-1:0]        need;

  assign tail = count - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // need-entry flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && tail == COUNT_W'(i)) begin
          need[i] <= push_need;
        end else if (pop) begin
          need[i] <= (i < DEPTH - 1) ? need[(i + 1) % DEPTH] : 1'b0;
        end else if (head_fail && i == 0) begin
          need[i] <= head_fail_need;
        end
      end
    end
  end

  // storage, shifted toward the head on a pop
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic load_push;
    logic load_shift;
    logic entry_clk;
    logic [WIDTH-1:0] data;

    assign load_push = push & (tail == COUNT_W'(i));
    if (i < DEPTH - 1) begin : g_shift
      assign load_shift = pop & (COUNT_W'(i + 1) < count);
    end else begin : g_last
      assign load_shift = 1'b0;
    end

    l2pc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_push | load_shift),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (load_push) begin
        data <= push_data;
      end else begin
        data <= storage[(i + 1) % DEPTH];
      end
    end

    assign storage[i] = data;
  end

  assign head = storage[0];
  assign head_need = need[0];
  assign empty = count == '0;

  // checks
  // The assertions hold only once a reset has reached this unit. Before that the
  // registers start from any value, and the reset comes through the spine some
  // cycles after power-up. The reset pipeline itself starts from any value too,
  // so a low of a few cycles can pass before the real reset: the checks start
  // only after eight cycles of reset in a row, far below the 40 ns minimum.
  logic [3:0] reset_cycles = 4'd0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n != 1'b0) reset_cycles <= 4'd0;
    else if (reset_cycles != 4'd8) reset_cycles <= reset_cycles + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (reset_cycles == 4'd8) reset_seen <= 1'b1;
  end

  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) push && !pop |-> count != COUNT_W'(DEPTH));
  pop_only_filled: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) pop |-> !empty);

endmodule
