// Response register of a slice and its credits toward the top
//
// A request claims a credit when it is issued and gives it back when it turns out to be a
// miss, so the pipeline never holds a response it cannot send. Target answers from the miss
// table take a credit when they go out, in cycles that the pipeline leaves free.
module l2pc_slice_rsp
  import l2pc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // pipeline response, entry read in this cycle
  input  logic                    pipe_valid,
  input  logic                    pipe_lookup,
  input  logic [RTAG_W-1:0]       pipe_tag,
  input  logic [CHAN_W-1:0]       pipe_chan,
  input  logic [ENTRY_W-1:0]      read_entry,

  // target answers
  input  logic                    drain_valid,
  input  logic [RTAG_W-1:0]       drain_tag,
  input  logic [CHAN_W-1:0]       drain_chan,
  input  logic [ENTRY_W-1:0]      drain_ppn,
  input  logic [STATUS_W-1:0]     drain_status,
  output logic                    drain_ack,

  // credits
  input  logic                    claim,
  input  logic                    claim_return,
  output logic                    room,

  // responses
  output logic                    rsp_valid,
  output logic [RTAG_W-1:0]       rsp_tag,
  output logic [CHAN_W-1:0]       rsp_chan,
  output logic [ENTRY_W-1:0]      rsp_ppn,
  output logic [STATUS_W-1:0]     rsp_status,
  input  logic                    rsp_credit
);

  localparam int AVAIL_W = 4;

  logic [AVAIL_W-1:0]             avail;
  logic                           credit_in;
  logic [ENTRY_W-1:0]             pipe_ppn;
  logic [STATUS_W-1:0]            pipe_status;

  assign room = avail != '0;
  assign drain_ack = drain_valid & ~pipe_valid & room & ~claim;

  // pipeline status
  always_comb begin
    pipe_ppn = '0;
    pipe_status = ST_OK;
    if (pipe_lookup) begin
      if (read_entry == UNMAPPED_ENTRY) begin
        pipe_status = ST_UNMAPPED;
      end else begin
        pipe_ppn = read_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      avail <= AVAIL_W'(SLICE_RSP_CREDITS);
      credit_in <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_tag <= '0;
      rsp_chan <= '0;
      rsp_ppn <= '0;
      rsp_status <= '0;
    end else begin
      credit_in <= rsp_credit;
      avail <= avail + AVAIL_W'(credit_in) + AVAIL_W'(claim_return) - AVAIL_W'(claim) - AVAIL_W'(drain_ack);
      rsp_valid <= pipe_valid | drain_ack;
      if (pipe_valid) begin
        rsp_tag <= pipe_tag;
        rsp_chan <= pipe_chan;
        rsp_ppn <= pipe_ppn;
        rsp_status <= pipe_status;
      end else if (drain_ack) begin
        rsp_tag <= drain_tag;
        rsp_chan <= drain_chan;
        rsp_ppn <= drain_ppn;
        rsp_status <= drain_status;
      end
    end
  end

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

  claim_with_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) claim |-> room);
  credits_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) avail <= AVAIL_W'(SLICE_RSP_CREDITS));

endmodule
