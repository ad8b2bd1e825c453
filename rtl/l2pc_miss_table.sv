// Miss table of a slice: outstanding line reads, their fill buffers and merged targets
//
// An entry is allocated by the first miss to a line and collects later misses to that line as
// targets, in arrival order. When the line arrives we answer the targets one a cycle, applying
// each update to the fill buffer as we pass it, so every lookup sees exactly the updates that
// arrived before it. The entry then waits for the pipeline to install the line, and is released
// by the install's entry write. An error fill answers every target with ERROR and installs nothing.
module l2pc_miss_table
  import l2pc_pkg::*;
#(
  parameter int TARGETS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // line compare at issue, registered
  input  logic [LINE_W-1:0]       issue_line,
  output logic [MISS_ENTRIES-1:0] issue_match,

  // entry state for the stage 4 decision
  output logic [MISS_ENTRIES-1:0] joinable,
  output logic [MISS_ENTRIES-1:0] releasing,
  output logic                    alloc_ready,
  output logic [MISS_ID_W-1:0]    alloc_id,

  // allocate or merge
  input  logic                    alloc,
  input  logic                    merge,
  input  logic [MISS_ID_W-1:0]    merge_id,
  input  logic [LINE_W-1:0]       target_line,
  input  logic [INDEX_W-1:0]      target_index,
  input  logic                    target_write,
  input  logic [ENTRY_W-1:0]      target_entry,
  input  logic [TENANT_W-1:0]     target_tenant,
  input  logic [RTAG_W-1:0]       target_tag,
  input  logic [CHAN_W-1:0]       target_chan,
  input  logic                    target_policy,
  input  logic [MISS_ENTRIES-1:0] target_wait,

  // pending writes completed at this edge
  input  logic [MISS_ENTRIES-1:0] write_done,

  // install
  output logic                    install_ready,
  output logic [MISS_ID_W-1:0]    install_id,
  output logic [LINE_W-1:0]       install_line,
  output logic [TENANT_W-1:0]     install_tenant,
  output logic [RRPV_W-1:0]       install_insert,
  output logic                    install_dirty,
  input  logic                    install_take,
  input  logic                    install_done,
  input  logic [MISS_ID_W-1:0]    install_done_id,
  input  logic [MISS_ID_W-1:0]    line_id,
  output logic [LINE_BITS-1:0]    line_data,

  // target responses
  output logic                    drain_valid,
  output logic [RTAG_W-1:0]       drain_tag,
  output logic [CHAN_W-1:0]       drain_chan,
  output logic [ENTRY_W-1:0]      drain_ppn,
  output logic [STATUS_W-1:0]     drain_status,
  input  logic                    drain_ack,

  // line reads
  output logic                    mem_rd_valid,
  output logic [LINE_W-1:0]       mem_rd_line,
  output logic [MISS_ID_W-1:0]    mem_rd_id,
  input  logic                    mem_rd_credit,

  // fills
  input  logic                    mem_fill_valid,
  input  logic [MISS_ID_W-1:0]    mem_fill_id,
  input  logic                    mem_fill_error,
  input  logic [LINE_BITS-1:0]    mem_fill_data,

  output logic                    busy
);

  localparam int COUNT_W = 3;
  localparam int TARGET_W = INDEX_W + 1 + ENTRY_W + RTAG_W + CHAN_W;
  localparam int CREDIT_W = 2;

  // entry states
  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] READ = 3'd1;
  localparam logic [2:0] FETCH = 3'd2;
  localparam logic [2:0] FILLED = 3'd3;
  localparam logic [2:0] INSTALL = 3'd4;
  localparam logic [2:0] INSTALLING = 3'd5;

  logic [2:0]                     state [MISS_ENTRIES];
  logic [LINE_W-1:0]              line [MISS_ENTRIES];
  logic [TENANT_W-1:0]            tenant [MISS_ENTRIES];
  logic [MISS_ENTRIES-1:0]        policy;
  logic [MISS_ENTRIES-1:0]        dirty;
  logic [MISS_ENTRIES-1:0]        error;
  logic [COUNT_W-1:0]             count [MISS_ENTRIES];
  logic [MISS_ENTRIES-1:0]        wait_write [MISS_ENTRIES];

  logic [TARGET_W-1:0]            target [MISS_ENTRIES][TARGETS];
  logic [ENTRY_W-1:0]             fill_word [MISS_ENTRIES][LINE_ENTRIES];
  logic [TARGET_W-1:0]            new_target;

  logic [MISS_ENTRIES-1:0]        free;
  logic [MISS_ENTRIES-1:0]        fill_arrive;
  logic [MISS_ENTRIES-1:0]        read_candidate;
  logic [MISS_ENTRIES-1:0]        filled;
  logic [MISS_ENTRIES-1:0]        install_candidate;
  logic                           read_any;
  logic [MISS_ID_W-1:0]           read_id;
  logic                           read_issue;
  logic [CREDIT_W-1:0]            read_credits;
  logic                           read_credit_in;
  logic                           filled_any;
  logic [4:0]                     insert_count;

  // drain
  logic                           drain_busy;
  logic [COUNT_W-1:0]             drain_ptr;
  logic [COUNT_W-1:0]             drain_count;
  logic [MISS_ENTRIES-1:0]        drain_select;
  logic                           drain_end;
  logic                           drain_error;
  logic [TARGET_W-1:0]            drain_target;
  logic [INDEX_W-1:0]             drain_index;
  logic                           drain_write;
  logic [ENTRY_W-1:0]             drain_entry;
  logic [ENTRY_W-1:0]             drain_word;
  logic                           drain_update;

  assign new_target = {target_index, target_write, target_entry, target_tag, target_chan};

  // entry summaries
  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      free[e] = state[e] == FREE;
      joinable[e] = ((state[e] == READ) | (state[e] == FETCH)) & (count[e] != COUNT_W'(TARGETS));
      fill_arrive[e] = mem_fill_valid & (mem_fill_id == MISS_ID_W'(e)) & (state[e] == FETCH);
      read_candidate[e] = (state[e] == READ) & (wait_write[e] == '0);
      filled[e] = state[e] == FILLED;
      install_candidate[e] = state[e] == INSTALL;
      releasing[e] = (install_done & (install_done_id == MISS_ID_W'(e)))
                   | (drain_end & drain_error & drain_select[e]);
    end
    busy = ~&free;
  end

  // lowest entry of each kind
  always_comb begin
    alloc_ready = 1'b0;
    alloc_id = '0;
    read_any = 1'b0;
    read_id = '0;
    filled_any = 1'b0;
    install_ready = 1'b0;
    install_id = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (free[e] | releasing[e]) begin
        alloc_ready = 1'b1;
        alloc_id = MISS_ID_W'(e);
      end
      if (read_candidate[e]) begin
        read_any = 1'b1;
        read_id = MISS_ID_W'(e);
      end
      if (filled[e]) begin
        filled_any = 1'b1;
      end
      if (install_candidate[e]) begin
        install_ready = 1'b1;
        install_id = MISS_ID_W'(e);
      end
    end
  end

  // registered line compare; an entry released at this edge no longer counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_match <= '0;
    end else begin
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        issue_match[e] <= ~free[e] & ~releasing[e] & (line[e] == issue_line);
      end
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        state[e] <= FREE;
        line[e] <= '0;
        tenant[e] <= '0;
        count[e] <= '0;
        wait_write[e] <= '0;
      end
      policy <= '0;
      dirty <= '0;
      error <= '0;
    end else begin
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        wait_write[e] <= wait_write[e] & ~write_done;
        if (alloc && alloc_id == MISS_ID_W'(e)) begin
          state[e] <= READ;
          line[e] <= target_line;
          tenant[e] <= target_tenant;
          policy[e] <= target_policy;
          dirty[e] <= target_write;
          error[e] <= 1'b0;
          count[e] <= COUNT_W'(1);
          wait_write[e] <= target_wait & ~write_done;
        end else if (merge && merge_id == MISS_ID_W'(e)) begin
          policy[e] <= policy[e] & target_policy;
          dirty[e] <= dirty[e] | target_write;
          count[e] <= count[e] + COUNT_W'(1);
        end else if (releasing[e]) begin
          state[e] <= FREE;
        end
        if (read_issue && read_id == MISS_ID_W'(e)) begin
          state[e] <= FETCH;
        end
        if (fill_arrive[e]) begin
          state[e] <= FILLED;
          error[e] <= mem_fill_error;
        end
        if (drain_end && !drain_error && drain_select[e]) begin
          state[e] <= INSTALL;
        end
        if (install_take && install_id == MISS_ID_W'(e)) begin
          state[e] <= INSTALLING;
        end
      end
    end
  end

  // targets, written only by an allocation or a merge
  for (genvar e = 0; e < MISS_ENTRIES; e++) begin : g_entry
    for (genvar k = 0; k < TARGETS; k++) begin : g_target
      logic load;
      logic target_clk;
      logic [TARGET_W-1:0] data;

      assign load = (alloc & (alloc_id == MISS_ID_W'(e)) & (k == 0))
                  | (merge & (merge_id == MISS_ID_W'(e)) & (count[e] == COUNT_W'(k)));

      l2pc_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (target_clk)
      );

      always_ff @(posedge target_clk) begin
        data <= new_target;
      end

      assign target[e][k] = data;
    end

    // fill buffer, written by the fill and by the drain's updates; the data select comes
    // from the drain's flops so that the fill pins reach only the gate enables
    for (genvar c = 0; c < LINE_ENTRIES; c++) begin : g_word
      logic load;
      logic update;
      logic word_clk;
      logic [ENTRY_W-1:0] data;

      assign update = drain_update & drain_select[e] & (drain_index == INDEX_W'(c));
      assign load = fill_arrive[e] | update;

      l2pc_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        data <= update ? drain_entry : mem_fill_data[ENTRY_W*c +: ENTRY_W];
      end

      assign fill_word[e][c] = data;
    end
  end

  // line for the install's entry write
  always_comb begin
    line_data = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      for (int c = 0; c < LINE_ENTRIES; c++) begin
        line_data[ENTRY_W*c +: ENTRY_W] = line_data[ENTRY_W*c +: ENTRY_W]
                                        | (fill_word[e][c] & {ENTRY_W{line_id == MISS_ID_W'(e)}});
      end
    end
  end

  // drain: answer the targets in order. The count and error are frozen once the line has
  // arrived, so they are copied at the start to keep the release off the entry muxes.
  always_comb begin
    drain_end = drain_busy & (drain_ptr == drain_count);
    drain_target = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      for (int k = 0; k < TARGETS; k++) begin
        if (drain_select[e] && drain_ptr == COUNT_W'(k)) begin
          drain_target = target[e][k];
        end
      end
    end
    drain_chan = drain_target[CHAN_W-1:0];
    drain_tag = drain_target[CHAN_W +: RTAG_W];
    drain_entry = drain_target[CHAN_W + RTAG_W +: ENTRY_W];
    drain_write = drain_target[CHAN_W + RTAG_W + ENTRY_W];
    drain_index = drain_target[TARGET_W-1 -: INDEX_W];
    drain_word = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      for (int c = 0; c < LINE_ENTRIES; c++) begin
        if (drain_select[e] && drain_index == INDEX_W'(c)) begin
          drain_word = fill_word[e][c];
        end
      end
    end
    drain_valid = drain_busy & ~drain_end;
    if (drain_error) begin
      drain_status = ST_ERROR;
      drain_ppn = '0;
    end else if (drain_write) begin
      drain_status = ST_OK;
      drain_ppn = '0;
    end else if (drain_word == UNMAPPED_ENTRY) begin
      drain_status = ST_UNMAPPED;
      drain_ppn = '0;
    end else begin
      drain_status = ST_OK;
      drain_ppn = drain_word;
    end
  end

  assign drain_update = drain_valid & drain_ack & drain_write & ~drain_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_busy <= 1'b0;
      drain_select <= '0;
      drain_ptr <= '0;
      drain_count <= '0;
      drain_error <= 1'b0;
    end else if (!drain_busy) begin
      if (filled_any) begin
        drain_busy <= 1'b1;
        drain_ptr <= '0;
        for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
          if (filled[e]) begin
            drain_select <= MISS_ENTRIES'(1) << e;
            drain_count <= count[e];
            drain_error <= error[e];
          end
        end
      end
    end else if (drain_end) begin
      drain_busy <= 1'b0;
    end else if (drain_ack) begin
      drain_ptr <= drain_ptr + COUNT_W'(1);
    end
  end

  // install fields; policy 1 inserts one line in 32 at 2
  always_comb begin
    install_line = line[install_id];
    install_tenant = tenant[install_id];
    install_dirty = dirty[install_id];
    install_insert = 2'd2;
    if (policy[install_id] && insert_count != '0) begin
      install_insert = 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_count <= '0;
    end else if (install_take && policy[install_id]) begin
      insert_count <= insert_count + 5'd1;
    end
  end

  // line reads, one a cycle with a credit
  assign read_issue = read_any & (read_credits != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_credits <= CREDIT_W'(SLICE_RD_CREDITS);
      read_credit_in <= 1'b0;
      mem_rd_valid <= 1'b0;
      mem_rd_line <= '0;
      mem_rd_id <= '0;
    end else begin
      read_credit_in <= mem_rd_credit;
      read_credits <= read_credits + CREDIT_W'(read_credit_in) - CREDIT_W'(read_issue);
      mem_rd_valid <= read_issue;
      if (read_issue) begin
        mem_rd_line <= line[read_id];
        mem_rd_id <= read_id;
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

  one_allocation: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(alloc && merge));
  allocation_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) alloc |-> alloc_ready);
  merge_joinable: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) merge |-> joinable[merge_id]);

endmodule
