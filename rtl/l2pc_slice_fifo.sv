// Request buffer of a slice: first in, first out, storage behind clock gates
module l2pc_slice_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter int PTR_W = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty
);

  logic [PTR_W-1:0]        write_ptr;
  logic [PTR_W-1:0]        read_ptr;
  logic [PTR_W:0]          count;
  logic [WIDTH-1:0]        storage [DEPTH];

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + PTR_W'(1);
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + PTR_W'(1);
      end
      count <= count + (PTR_W+1)'(push) - (PTR_W+1)'(pop);
    end
  end

  // storage, read only where written
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic load;
    logic entry_clk;
    logic [WIDTH-1:0] data;

    assign load = push & (write_ptr == PTR_W'(i));

    l2pc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign storage[i] = data;
  end

  assign head = storage[read_ptr];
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

  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) push && !pop |-> count != (PTR_W+1)'(DEPTH));
  no_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) pop |-> !empty);

endmodule
