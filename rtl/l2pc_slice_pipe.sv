// Pipeline control of a slice: issue, stage registers, miss decision, retry and flush
//
// Each cycle one operation is issued into the tag read: a request from the input buffer, a
// replay from the retry queue, a fill install, a flush step, or the reset sweep. A request
// reads tags and values at edge 3, resolves hit or miss at edge 4, and accesses its entry at
// edge 5, so a hit answers from the response register at edge 6. A fill takes three slots
// (tag read and victim choice, an empty slot, tag write), and a flush step two.
module l2pc_slice_pipe
  import l2pc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // requests
  input  logic                    req_valid,
  input  logic [LINE_W-1:0]       req_line,
  input  logic [INDEX_W-1:0]      req_index,
  input  logic [OP_W-1:0]         req_op,
  input  logic [TENANT_W-1:0]     req_tenant,
  input  logic [ENTRY_W-1:0]      req_entry,
  input  logic [RTAG_W-1:0]       req_tag,
  input  logic [CHAN_W-1:0]       req_chan,
  output logic                    req_credit,
  output logic                    req_ready,

  // flush
  input  logic                    mem_flush,
  output logic                    mem_flush_done,

  // tenant policy
  input  logic [TENANTS-1:0]      pol_select,
  input  logic [TENANTS-1:0]      pol_promote,
  output logic                    pol_valid,
  output logic [TENANT_W-1:0]     pol_tenant,
  output logic                    pol_miss,
  output logic                    pol_leader_a,
  output logic                    pol_leader_b,

  // tag array
  output logic                    tag_read,
  output logic                    tag_fill_write,
  output logic                    tag_sweep,
  output logic [SET_W-1:0]        tag_addr,
  output logic [TENANT_W-1:0]     tag_fill_tenant,
  output logic [TAG_W-1:0]        tag_fill_tag,
  input  logic [TAG_W-1:0]        tag_select,

  // re-reference loop
  output logic                    op_request,
  output logic                    op_fill,
  output logic                    op_flush,
  output logic [SET_W-1:0]        op_set,
  output logic [TAG_W-1:0]        op_tag,
  output logic                    op_write,
  output logic                    op_promote,
  output logic [RRPV_W-1:0]       op_insert,
  output logic                    op_fill_dirty,
  output logic                    op_near,
  output logic                    op_far,
  output logic                    op_cancel,
  input  logic                    hit,
  input  logic                    pick_dirty,
  input  logic [WAY_W-1:0]        way_index,
  input  logic                    state_write,
  input  logic [SET_W-1:0]        state_set,
  input  logic                    state_dirty,

  // entry array
  output logic                    access,
  output logic                    access_write,
  output logic                    access_line,
  output logic [WAY_W-1:0]        access_way,
  output logic [SET_W-1:0]        access_set,
  output logic [INDEX_W-1:0]      access_index,
  output logic [ENTRY_W-1:0]      write_entry,

  // miss table
  output logic [LINE_W-1:0]       issue_line,
  input  logic [MISS_ENTRIES-1:0] miss_match,
  input  logic [MISS_ENTRIES-1:0] joinable,
  input  logic [MISS_ENTRIES-1:0] releasing,
  input  logic                    alloc_ready,
  input  logic [MISS_ID_W-1:0]    alloc_id,
  output logic                    alloc,
  output logic                    merge,
  output logic [MISS_ID_W-1:0]    merge_id,
  output logic [LINE_W-1:0]       target_line,
  output logic [INDEX_W-1:0]      target_index,
  output logic                    target_write,
  output logic [ENTRY_W-1:0]      target_entry,
  output logic [TENANT_W-1:0]     target_tenant,
  output logic [RTAG_W-1:0]       target_tag,
  output logic [CHAN_W-1:0]       target_chan,
  output logic                    target_policy,
  output logic [MISS_ENTRIES-1:0] target_wait,
  input  logic                    install_ready,
  input  logic [MISS_ID_W-1:0]    install_id,
  input  logic [LINE_W-1:0]       install_line,
  input  logic [TENANT_W-1:0]     install_tenant,
  input  logic [RRPV_W-1:0]       install_insert,
  input  logic                    install_dirty,
  output logic                    install_take,
  output logic                    install_done,
  output logic [MISS_ID_W-1:0]    install_done_id,
  output logic [MISS_ID_W-1:0]    line_id,
  input  logic                    drain_valid,
  input  logic                    miss_busy,

  // writeback
  input  logic [MISS_ENTRIES-1:0] pending_match,
  output logic [LINE_W-1:0]       head_line,
  input  logic [MISS_ENTRIES-1:0] head_pending,
  input  logic [MISS_ENTRIES-1:0] write_done,
  input  logic                    writeback_room,
  input  logic                    writeback_empty,
  output logic                    writeback_alloc,
  output logic [LINE_W-1:0]       writeback_line,

  // response
  output logic                    pipe_respond,
  output logic                    pipe_lookup,
  output logic [RTAG_W-1:0]       pipe_tag,
  output logic [CHAN_W-1:0]       pipe_chan,
  output logic                    claim,
  output logic                    claim_return,
  input  logic                    response_room
);

  // request record: line, index, write, entry, tenant, tag, channel
  localparam int REC_W = LINE_W + INDEX_W + 1 + ENTRY_W + TENANT_W + RTAG_W + CHAN_W;
  localparam int BUFFER_DEPTH = 8;
  localparam int RETRY_DEPTH = 3;

  // slot sequence after a fill or flush step
  localparam logic [1:0] SEQ_IDLE = 2'd0;
  localparam logic [1:0] SEQ_FILL_GAP = 2'd1;
  localparam logic [1:0] SEQ_FILL_WRITE = 2'd2;
  localparam logic [1:0] SEQ_FLUSH_GAP = 2'd3;

  // pin registers
  logic                           in_valid;
  logic [REC_W-1:0]               in_record;
  logic                           flush_request;
  logic [TENANTS-1:0]             select_policy;
  logic [TENANTS-1:0]             promote_rule;

  // reset sweep
  logic                           sweep_done;
  logic [SET_W-1:0]               sweep_set;

  // buffers
  logic [REC_W-1:0]               buffer_head;
  logic                           buffer_empty;
  logic                           buffer_push;
  logic                           buffer_pop;
  logic [REC_W-1:0]               retry_head;
  logic                           retry_need;
  logic                           retry_empty;
  logic                           retry_push;
  logic                           retry_pop;
  logic                           retry_fail;
  logic                           retry_fail_need;
  logic                           replay_busy;

  // issue
  logic [1:0]                     sequence_state;
  logic                           maintenance_ok;
  logic                           issue_fill;
  logic                           issue_flush;
  logic                           issue_fill_write;
  logic                           request_ok;
  logic                           issue_replay;
  logic                           issue_new;
  logic                           issue_request;
  logic                           issue_any;
  logic [REC_W-1:0]               issue_record;
  logic [SET_W-1:0]               issue_set;
  logic [SET_W-1:0]               flush_set;
  logic [SETS-1:0]                set_dirty;

  // stage 3
  logic                           s3_request;
  logic                           s3_replay;
  logic                           s3_fill;
  logic                           s3_flush;
  logic                           s3_fill_write;
  logic [REC_W-1:0]               s3_record;
  logic [SET_W-1:0]               s3_set;
  logic [MISS_ID_W-1:0]           s3_entry;
  logic [WAY_W-1:0]               s3_way;
  logic [RRPV_W-1:0]              s3_insert;
  logic                           s3_fill_dirty;
  logic                           s3_near;
  logic                           s3_far;
  logic                           s3_same_near;
  logic                           s3_same_far;

  // stage 4
  logic                           s4_request;
  logic                           s4_replay;
  logic                           s4_fill;
  logic                           s4_flush;
  logic                           s4_fill_write;
  logic [REC_W-1:0]               s4_record;
  logic [SET_W-1:0]               s4_set;
  logic [MISS_ID_W-1:0]           s4_entry;
  logic [WAY_W-1:0]               s4_way;
  logic                           s4_same_near;
  logic                           s4_same_far;
  logic [MISS_ENTRIES-1:0]        s4_match;
  logic [MISS_ENTRIES-1:0]        s4_pending;

  // stages 5 and 6: the miss entry each request joined
  logic                           s5_joined;
  logic [MISS_ID_W-1:0]           s5_join_id;
  logic                           s6_joined;
  logic [MISS_ID_W-1:0]           s6_join_id;

  // stage 4 decision
  logic                           request_hit;
  logic                           request_miss;
  logic [MISS_ENTRIES-1:0]        join_vector;
  logic [MISS_ENTRIES-1:0]        join_open;
  logic                           forced;
  logic                           matched;
  logic                           do_merge;
  logic                           do_alloc;
  logic                           do_retry;
  logic                           handoff;
  logic                           s4_policy;
  logic                           head_policy;

  // record fields
  logic [LINE_W-1:0]              s3_line;
  logic [LINE_W-1:0]              s4_line;
  logic [INDEX_W-1:0]             s4_index;
  logic                           s4_write;
  logic [ENTRY_W-1:0]             s4_entry_value;
  logic [TENANT_W-1:0]            s4_tenant;
  logic [RTAG_W-1:0]              s4_tag;
  logic [CHAN_W-1:0]              s4_chan;
  logic [TENANT_W-1:0]            s3_tenant;
  logic [LINE_W-1:0]              issue_record_line;

  logic                           s3_clk;
  logic                           s4_clk;

  // field positions in a record
  localparam int CHAN_LSB = 0;
  localparam int TAG_LSB = CHAN_LSB + CHAN_W;
  localparam int TENANT_LSB = TAG_LSB + RTAG_W;
  localparam int ENTRY_LSB = TENANT_LSB + TENANT_W;
  localparam int WRITE_BIT = ENTRY_LSB + ENTRY_W;
  localparam int INDEX_LSB = WRITE_BIT + 1;
  localparam int LINE_LSB = INDEX_LSB + INDEX_W;

  assign s3_line = s3_record[LINE_LSB +: LINE_W];
  assign s3_tenant = s3_record[TENANT_LSB +: TENANT_W];
  assign s4_line = s4_record[LINE_LSB +: LINE_W];
  assign s4_index = s4_record[INDEX_LSB +: INDEX_W];
  assign s4_write = s4_record[WRITE_BIT];
  assign s4_entry_value = s4_record[ENTRY_LSB +: ENTRY_W];
  assign s4_tenant = s4_record[TENANT_LSB +: TENANT_W];
  assign s4_tag = s4_record[TAG_LSB +: RTAG_W];
  assign s4_chan = s4_record[CHAN_LSB +: CHAN_W];

  // pin registers; the op is decoded into a write flag and the entry it writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_record <= '0;
      flush_request <= 1'b0;
      select_policy <= '0;
      promote_rule <= '0;
    end else begin
      in_valid <= req_valid;
      in_record <= {req_line,
                    req_index,
                    (req_op == OP_UPDATE) | (req_op == OP_INVALIDATE),
                    (req_op == OP_INVALIDATE) ? UNMAPPED_ENTRY : req_entry,
                    req_tenant,
                    req_tag,
                    req_chan};
      flush_request <= mem_flush;
      select_policy <= pol_select;
      promote_rule <= pol_promote;
    end
  end

  // reset sweep of the tag rows and register file rows
  // req_ready has a flop of its own, so the port sees no internal load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_done <= 1'b0;
      sweep_set <= '0;
      req_ready <= 1'b0;
    end else if (!sweep_done) begin
      sweep_set <= sweep_set + SET_W'(1);
      if (sweep_set == SET_W'(SETS - 1)) begin
        sweep_done <= 1'b1;
        req_ready <= 1'b1;
      end
    end
  end
  assign tag_sweep = ~sweep_done;

  // input buffer
  l2pc_slice_fifo #(
    .WIDTH (REC_W),
    .DEPTH (BUFFER_DEPTH),
    .PTR_W (3)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (buffer_push),
    .push_data (in_record),
    .pop       (buffer_pop),
    .head      (buffer_head),
    .empty     (buffer_empty)
  );

  // retry queue
  l2pc_slice_retry #(
    .WIDTH   (REC_W),
    .DEPTH   (RETRY_DEPTH),
    .COUNT_W (2)
  ) u_retry (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .push           (retry_push),
    .push_data      (s4_record),
    .push_need      (~forced & ~matched),
    .pop            (retry_pop),
    .head_fail      (retry_fail),
    .head_fail_need (retry_fail_need),
    .head           (retry_head),
    .head_need      (retry_need),
    .empty          (retry_empty)
  );

  // flush walk: lowest set that still holds a dirty line
  always_comb begin
    flush_set = '0;
    for (int s = SETS - 1; s >= 0; s--) begin
      if (set_dirty[s]) begin
        flush_set = SET_W'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_dirty <= '0;
    end else if (state_write) begin
      set_dirty[state_set] <= state_dirty;
    end
  end

  // issue: sweep, then the slots a fill or flush step holds, then installs, flush steps,
  // replays and new requests. A fill or flush step waits until the one ahead has taken its
  // writeback buffer and slot.
  always_comb begin
    maintenance_ok = sweep_done & (sequence_state == SEQ_IDLE)
                   & ~s3_fill & ~s3_flush & ~s4_fill & ~s4_flush & writeback_room;
    issue_fill = maintenance_ok & install_ready;
    issue_flush = maintenance_ok & ~install_ready & flush_request & (|set_dirty);
    issue_fill_write = sequence_state == SEQ_FILL_WRITE;
    request_ok = sweep_done & (sequence_state == SEQ_IDLE) & ~issue_fill & ~issue_flush
               & response_room & ~drain_valid;
    issue_replay = request_ok & ~retry_empty & ~retry_need & ~replay_busy;
    issue_new = request_ok & retry_empty & (in_valid | ~buffer_empty);
    issue_request = issue_replay | issue_new;
    issue_any = issue_request | issue_fill | issue_flush | issue_fill_write;
  end

  always_comb begin
    if (issue_replay) begin
      issue_record = retry_head;
    end else if (buffer_empty) begin
      issue_record = in_record;
    end else begin
      issue_record = buffer_head;
    end
    issue_record_line = issue_record[LINE_LSB +: LINE_W];
    if (issue_fill) begin
      issue_set = set_of(install_line);
    end else if (issue_flush) begin
      issue_set = flush_set;
    end else begin
      issue_set = set_of(issue_record_line);
    end
  end

  assign issue_line = issue_record_line;
  assign buffer_pop = issue_new & ~buffer_empty;
  assign buffer_push = in_valid & ~(issue_new & buffer_empty);
  assign claim = issue_request;

  // tag SRAM port
  assign tag_read = issue_request | issue_fill | issue_flush;
  assign tag_fill_write = issue_fill_write;
  assign tag_fill_tenant = s4_tenant;
  assign tag_fill_tag = tag_of(s4_line);

  always_comb begin
    if (!sweep_done) begin
      tag_addr = sweep_set;
    end else if (issue_fill_write) begin
      tag_addr = s4_set;
    end else begin
      tag_addr = issue_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_state <= SEQ_IDLE;
      replay_busy <= 1'b0;
      req_credit <= 1'b0;
    end else begin
      case (sequence_state)
        SEQ_FILL_GAP: sequence_state <= SEQ_FILL_WRITE;
        SEQ_FILL_WRITE: sequence_state <= SEQ_IDLE;
        SEQ_FLUSH_GAP: sequence_state <= SEQ_IDLE;
        default: begin
          if (issue_fill) begin
            sequence_state <= SEQ_FILL_GAP;
          end else if (issue_flush) begin
            sequence_state <= SEQ_FLUSH_GAP;
          end
        end
      endcase
      if (issue_replay) begin
        replay_busy <= 1'b1;
      end else if (s4_request && s4_replay) begin
        replay_busy <= 1'b0;
      end
      req_credit <= issue_new;
    end
  end

  assign install_take = issue_fill;

  // stage 3 control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_request <= 1'b0;
      s3_replay <= 1'b0;
      s3_fill <= 1'b0;
      s3_flush <= 1'b0;
      s3_fill_write <= 1'b0;
    end else begin
      s3_request <= issue_request;
      s3_replay <= issue_replay;
      s3_fill <= issue_fill;
      s3_flush <= issue_flush;
      s3_fill_write <= issue_fill_write;
    end
  end

  // stage 3 data
  l2pc_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (issue_any | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    if (!rst_n) begin
      s3_record <= '0;
      s3_set <= '0;
      s3_entry <= '0;
      s3_way <= '0;
      s3_insert <= '0;
      s3_fill_dirty <= 1'b0;
      s3_near <= 1'b0;
      s3_far <= 1'b0;
      s3_same_near <= 1'b0;
      s3_same_far <= 1'b0;
    end else begin
      s3_record <= issue_record;
      s3_set <= issue_set;
      s3_entry <= install_id;
      s3_way <= '0;
      s3_insert <= install_insert;
      s3_fill_dirty <= install_dirty;
      s3_near <= issue_set == s3_set;
      s3_far <= issue_set == s4_set;
      s3_same_near <= s3_request & (issue_record_line == s3_line);
      s3_same_far <= s4_request & (issue_record_line == s4_line);
      if (issue_fill) begin
        s3_record[LINE_LSB +: LINE_W] <= install_line;
        s3_record[TENANT_LSB +: TENANT_W] <= install_tenant;
      end
      if (issue_fill_write) begin
        s3_set <= s4_set;
        s3_entry <= s4_entry;
        s3_way <= way_index;
      end
    end
  end

  // re-reference loop inputs
  assign op_request = s3_request;
  assign op_fill = s3_fill;
  assign op_flush = s3_flush;
  assign op_set = s3_set;
  assign op_tag = tag_of(s3_line);
  assign op_write = s3_record[WRITE_BIT];
  assign op_promote = promote_rule[s3_tenant];
  assign op_insert = s3_insert;
  assign op_fill_dirty = s3_fill_dirty;
  assign op_near = s3_near;
  assign op_far = s3_far;

  // stage 4 control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_request <= 1'b0;
      s4_replay <= 1'b0;
      s4_fill <= 1'b0;
      s4_flush <= 1'b0;
      s4_fill_write <= 1'b0;
      s4_match <= '0;
      s4_pending <= '0;
    end else begin
      s4_request <= s3_request;
      s4_replay <= s3_replay;
      s4_fill <= s3_fill;
      s4_flush <= s3_flush;
      s4_fill_write <= s3_fill_write;
      s4_match <= miss_match & ~releasing;
      s4_pending <= pending_match & ~write_done;
    end
  end

  // stage 4 data
  l2pc_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_request | s3_fill | s3_flush | s3_fill_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    if (!rst_n) begin
      s4_record <= '0;
      s4_set <= '0;
      s4_entry <= '0;
      s4_way <= '0;
      s4_same_near <= 1'b0;
      s4_same_far <= 1'b0;
    end else begin
      s4_record <= s3_record;
      s4_set <= s3_set;
      s4_entry <= s3_entry;
      s4_way <= s3_way;
      s4_same_near <= s3_same_near;
      s4_same_far <= s3_same_far;
    end
  end

  // insertion policy of a request: leader sets keep their own
  assign s4_policy = leader_b(s4_set) | (~leader_a(s4_set) & select_policy[s4_tenant]);
  assign head_policy = leader_b(set_of(head_line))
                     | (~leader_a(set_of(head_line)) & select_policy[retry_head[TENANT_LSB +: TENANT_W]]);
  assign head_line = retry_head[LINE_LSB +: LINE_W];

  // miss decision: a tag hit wins; otherwise merge into the line's entry, including one that
  // the two requests ahead allocated at the last two edges, or take a free entry. While the
  // retry queue holds anything, every new request goes in behind it, hits included, so that
  // none overtakes an earlier request to its line.
  always_comb begin
    forced = s4_request & ~s4_replay & ~retry_empty;
    request_hit = s4_request & hit & ~forced;
    request_miss = s4_request & ~hit & ~forced;
    join_vector = s4_match;
    if (s4_same_near && s5_joined) begin
      join_vector[s5_join_id] = 1'b1;
    end
    if (s4_same_far && s6_joined) begin
      join_vector[s6_join_id] = 1'b1;
    end
    join_open = join_vector & joinable;
    matched = |join_vector;
    do_merge = request_miss & (|join_open);
    do_alloc = request_miss & ~matched & alloc_ready;
    do_retry = forced | (request_miss & ~do_merge & ~do_alloc);
    merge_id = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (join_open[e]) begin
        merge_id = MISS_ID_W'(e);
      end
    end
  end

  // the retry head takes an entry at the edge it is freed
  assign handoff = ~retry_empty & retry_need & alloc_ready;
  assign retry_push = do_retry & ~s4_replay;
  assign retry_pop = (s4_request & s4_replay & ~do_retry) | handoff;
  assign retry_fail = s4_request & s4_replay & do_retry;
  assign retry_fail_need = ~matched;
  assign claim_return = s4_request & ~request_hit;
  assign op_cancel = forced;

  // miss table write
  assign alloc = do_alloc | handoff;
  assign merge = do_merge;

  always_comb begin
    if (handoff) begin
      target_line = head_line;
      target_index = retry_head[INDEX_LSB +: INDEX_W];
      target_write = retry_head[WRITE_BIT];
      target_entry = retry_head[ENTRY_LSB +: ENTRY_W];
      target_tenant = retry_head[TENANT_LSB +: TENANT_W];
      target_tag = retry_head[TAG_LSB +: RTAG_W];
      target_chan = retry_head[CHAN_LSB +: CHAN_W];
      target_policy = head_policy;
      target_wait = head_pending;
    end else begin
      target_line = s4_line;
      target_index = s4_index;
      target_write = s4_write;
      target_entry = s4_entry_value;
      target_tenant = s4_tenant;
      target_tag = s4_tag;
      target_chan = s4_chan;
      target_policy = s4_policy;
      target_wait = s4_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_joined <= 1'b0;
      s5_join_id <= '0;
      s6_joined <= 1'b0;
      s6_join_id <= '0;
    end else begin
      s5_joined <= do_merge | do_alloc;
      s5_join_id <= do_alloc ? alloc_id : merge_id;
      s6_joined <= s5_joined;
      s6_join_id <= s5_join_id;
    end
  end

  // entry access at edge 5
  always_comb begin
    access = request_hit | ((s4_fill | s4_flush) & pick_dirty) | s4_fill_write;
    access_write = (request_hit & s4_write) | s4_fill_write;
    access_line = ~s4_request;
    access_set = s4_set;
    access_index = s4_index;
    write_entry = s4_entry_value;
    access_way = s4_fill_write ? s4_way : way_index;
  end

  assign line_id = s4_entry;
  assign install_done = s4_fill_write;
  assign install_done_id = s4_entry;
  assign writeback_alloc = (s4_fill | s4_flush) & pick_dirty;
  assign writeback_line = line_of(tag_select, s4_set);

  // response and policy event at edge 5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_respond <= 1'b0;
      pipe_lookup <= 1'b0;
      pipe_tag <= '0;
      pipe_chan <= '0;
      pol_valid <= 1'b0;
      pol_tenant <= '0;
      pol_miss <= 1'b0;
      pol_leader_a <= 1'b0;
      pol_leader_b <= 1'b0;
    end else begin
      pipe_respond <= request_hit;
      pol_valid <= s4_request & ~s4_replay;
      if (s4_request) begin
        pipe_lookup <= ~s4_write;
        pipe_tag <= s4_tag;
        pipe_chan <= s4_chan;
        pol_tenant <= s4_tenant;
        pol_miss <= ~hit;
        pol_leader_a <= leader_a(s4_set);
        pol_leader_b <= leader_b(s4_set);
      end
    end
  end

  // flush completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_flush_done <= 1'b0;
    end else begin
      mem_flush_done <= flush_request & mem_flush & ~|set_dirty & (sequence_state == SEQ_IDLE)
                      & ~in_valid & buffer_empty & retry_empty
                      & ~s3_request & ~s3_fill & ~s3_flush & ~s3_fill_write
                      & ~s4_request & ~s4_fill & ~s4_flush & ~s4_fill_write
                      & ~miss_busy & writeback_empty;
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

  single_joined_entry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) request_miss |-> (join_vector & (join_vector - 1'b1)) == '0);
  no_alloc_clash: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(do_alloc && handoff));
  handoff_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) handoff |-> !replay_busy);

endmodule
