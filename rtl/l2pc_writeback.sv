// Writeback side of a slice: two line buffers and the pending-write table
//
// An eviction or flush takes a pending-write slot for its line address and, one cycle later, a
// line buffer for the data read from the entry SRAMs. Buffers leave in allocation order, and the
// buffer is free once its transfer is sent, while the slot stays until the write is answered.
// A buffer waits while an earlier write of the same line is still unanswered, because AXI
// does not order two writes with different IDs.
module l2pc_writeback
  import l2pc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // eviction or flush at this edge, data one cycle later
  input  logic                    alloc,
  input  logic [LINE_W-1:0]       alloc_line,
  input  logic [LINE_BITS-1:0]    read_line,

  // line compares: registered for the issued request, direct for the retry head
  input  logic [LINE_W-1:0]       issue_line,
  output logic [MISS_ENTRIES-1:0] issue_match,
  input  logic [LINE_W-1:0]       head_line,
  output logic [MISS_ENTRIES-1:0] head_match,

  // slots answered at this edge, and room for one more eviction
  output logic [MISS_ENTRIES-1:0] write_done,
  output logic                    room,
  output logic                    empty,

  // writebacks
  output logic                    mem_wb_valid,
  output logic [LINE_W-1:0]       mem_wb_line,
  output logic [MISS_ID_W-1:0]    mem_wb_id,
  output logic [LINE_BITS-1:0]    mem_wb_data,
  input  logic                    mem_wb_credit,

  // write responses
  input  logic                    mem_wdone_valid,
  input  logic [MISS_ID_W-1:0]    mem_wdone_id,
  input  logic                    mem_wdone_error,
  output logic                    mem_werr_valid,
  output logic [LINE_W-1:0]       mem_werr_line
);

  localparam int CREDIT_W = 2;

  // pending-write table
  logic [MISS_ENTRIES-1:0]        slot_valid;
  logic [MISS_ENTRIES-1:0]        slot_sent;
  logic [LINE_W-1:0]              slot_line [MISS_ENTRIES];
  logic                           slot_free_any;
  logic [MISS_ID_W-1:0]           slot_free_id;

  // line buffers, a in front
  logic                           capture;
  logic [MISS_ID_W-1:0]           capture_slot;
  logic                           a_valid;
  logic [MISS_ID_W-1:0]           a_slot;
  logic                           b_valid;
  logic [MISS_ID_W-1:0]           b_slot;
  logic [LINE_BITS-1:0]           b_data;
  logic                           a_leaving;
  logic                           a_load;
  logic                           b_load;
  logic [LINE_W-1:0]              a_line;
  logic                           a_blocked;
  logic                           send;
  logic [CREDIT_W-1:0]            credits;
  logic                           credit_in;
  logic                           done_valid;
  logic [MISS_ID_W-1:0]           done_id;
  logic                           done_error;
  logic                           a_clk;
  logic                           b_clk;

  // free slot
  always_comb begin
    slot_free_any = 1'b0;
    slot_free_id = '0;
    for (int s = MISS_ENTRIES - 1; s >= 0; s--) begin
      if (!slot_valid[s]) begin
        slot_free_any = 1'b1;
        slot_free_id = MISS_ID_W'(s);
      end
    end
  end

  // write responses, registered at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_id <= '0;
      done_error <= 1'b0;
      credit_in <= 1'b0;
    end else begin
      done_valid <= mem_wdone_valid;
      done_id <= mem_wdone_id;
      done_error <= mem_wdone_error;
      credit_in <= mem_wb_credit;
    end
  end

  always_comb begin
    for (int s = 0; s < MISS_ENTRIES; s++) begin
      write_done[s] = done_valid & (done_id == MISS_ID_W'(s));
      head_match[s] = slot_valid[s] & ~write_done[s] & (slot_line[s] == head_line);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_match <= '0;
    end else begin
      for (int s = 0; s < MISS_ENTRIES; s++) begin
        issue_match[s] <= slot_valid[s] & ~write_done[s] & (slot_line[s] == issue_line);
      end
    end
  end

  // slot table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_sent <= '0;
      for (int s = 0; s < MISS_ENTRIES; s++) begin
        slot_line[s] <= '0;
      end
    end else begin
      for (int s = 0; s < MISS_ENTRIES; s++) begin
        if (alloc && slot_free_id == MISS_ID_W'(s)) begin
          slot_valid[s] <= 1'b1;
          slot_sent[s] <= 1'b0;
          slot_line[s] <= alloc_line;
        end else if (write_done[s]) begin
          slot_valid[s] <= 1'b0;
        end
        if (send && a_slot == MISS_ID_W'(s)) begin
          slot_sent[s] <= 1'b1;
        end
      end
    end
  end

  // send the front buffer once no earlier write of its line is open
  always_comb begin
    a_line = '0;
    for (int s = 0; s < MISS_ENTRIES; s++) begin
      if (a_slot == MISS_ID_W'(s)) begin
        a_line = slot_line[s];
      end
    end
    a_blocked = 1'b0;
    for (int s = 0; s < MISS_ENTRIES; s++) begin
      if (slot_valid[s] && slot_sent[s] && a_slot != MISS_ID_W'(s) && slot_line[s] == a_line) begin
        a_blocked = 1'b1;
      end
    end
    send = a_valid & ~mem_wb_valid & (credits != '0) & ~a_blocked;
  end

  // buffer moves: the front leaves the cycle after its transfer
  assign a_leaving = mem_wb_valid;
  assign a_load = (~a_valid | a_leaving) & (b_valid | capture);
  assign b_load = capture & ~((~a_valid | a_leaving) & ~b_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= 1'b0;
      capture_slot <= '0;
      a_valid <= 1'b0;
      a_slot <= '0;
      b_valid <= 1'b0;
      b_slot <= '0;
      credits <= CREDIT_W'(SLICE_WB_CREDITS);
      mem_wb_valid <= 1'b0;
      mem_wb_line <= '0;
      mem_wb_id <= '0;
      mem_werr_valid <= 1'b0;
      mem_werr_line <= '0;
    end else begin
      capture <= alloc;
      if (alloc) begin
        capture_slot <= slot_free_id;
      end
      if (a_load) begin
        a_valid <= 1'b1;
        a_slot <= b_valid ? b_slot : capture_slot;
      end else if (a_leaving) begin
        a_valid <= 1'b0;
      end
      if (b_load) begin
        b_valid <= 1'b1;
        b_slot <= capture_slot;
      end else if (a_load && b_valid) begin
        b_valid <= 1'b0;
      end
      credits <= credits + CREDIT_W'(credit_in) - CREDIT_W'(send);
      mem_wb_valid <= send;
      if (send) begin
        mem_wb_line <= a_line;
        mem_wb_id <= a_slot;
      end
      mem_werr_valid <= done_valid & done_error;
      for (int s = 0; s < MISS_ENTRIES; s++) begin
        if (write_done[s]) begin
          mem_werr_line <= slot_line[s];
        end
      end
    end
  end

  // line data, never read before written
  l2pc_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (a_load),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge a_clk) begin
    mem_wb_data <= b_valid ? b_data : read_line;
  end

  l2pc_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (b_load),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_data <= read_line;
  end

  assign room = slot_free_any & ~b_valid & ~(capture & a_valid);
  assign empty = ~|slot_valid & ~a_valid & ~b_valid & ~capture;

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

  alloc_with_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) alloc |-> slot_free_any);
  buffer_for_capture: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) capture |-> (a_load | b_load));

endmodule
