// ============================================================================
// rdu_wb_table.sv   Writeback table and hold-or-issue decision
// ============================================================================

module rdu_wb_table
  import rdu_pkg::*;
#(
  localparam int WB_INDEX_W = $clog2(WB_DEPTH)
) (
  input  logic                          clk,
  input  logic                          rst_n,            // synchronized link reset, used synchronously

  // notice allocation (one a cycle, from the notice skid buffer)
  input  logic                          alloc_valid,      // write a new entry this cycle
  input  logic [LINE_W-1:0]             alloc_line,
  output logic [WB_INDEX_W-1:0]         alloc_index,      // entry used when alloc_valid; valid whenever an entry is free
  output logic [2:0]                    retired_count,    // entries freed this cycle (0..4)
  output logic [4:0]                    entries_used,     // registered occupancy, for the OCCUPANCY register

  // tracker results, lane 0 oldest; at most one lane with kind TRK_READ
  input  logic [3:0]                    result_valid,
  input  logic [3:0][1:0]               result_kind,      // TRK_READ, TRK_DATALESS, TRK_WB
  input  logic [3:0][CORE_W-1:0]        result_core,
  input  logic [3:0][LINE_W-1:0]        result_line,      // TRK_READ only
  input  logic [3:0][WB_INDEX_W-1:0]    result_wb_index,  // TRK_WB only
  input  logic [3:0][LOCAL_ID_W-1:0]    result_id,
  input  logic [3:0][STATE_W-1:0]       result_state,
  input  logic [3:0][LINE_IDX_W-1:0]    result_buf_line,  // TRK_READ only: its data buffer line
  output logic                          result_ready,     // low: none taken, present the same lanes again
  output logic                          held_event,       // a read joined a held list this cycle

  // per-core queue room, registered in rdu_core_out (free entries at the start of the cycle)
  input  logic [CORES-1:0][3:0]         queue_free,

  // pushes, applied in lane order 0..4 in this cycle; lane 4 is the release-list drain
  output logic [4:0]                    push_valid,
  output logic [4:0][CORE_W-1:0]        push_core,
  output logic [4:0]                    push_is_completion,
  output logic [4:0][LINE_IDX_W-1:0]    push_buf_line,
  output logic [4:0][LOCAL_ID_W-1:0]    push_id,
  output logic [4:0][STATE_W-1:0]       push_state
);

  localparam int LANES      = 4;
  localparam int DRAIN_LANE = 4;
  localparam int COUNT_W    = 3;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // table entries and their held lists
  logic [WB_DEPTH-1:0]                    entry_valid;
  logic [WB_DEPTH-1:0]                    entry_held;
  logic [WB_DEPTH-1:0][LINE_W-1:0]        entry_line;
  logic [WB_DEPTH-1:0][LINE_IDX_W-1:0]    entry_head;
  logic [WB_DEPTH-1:0][LINE_IDX_W-1:0]    entry_tail;

  // list links and the records of held and released reads, by buffer line
  logic [LINES-1:0][LINE_IDX_W-1:0]       next_line;
  logic [LINES-1:0][CORE_W-1:0]           line_core;
  logic [LINES-1:0][LOCAL_ID_W-1:0]       line_id;
  logic [LINES-1:0][STATE_W-1:0]          line_state;

  // release list
  logic                                   release_busy;
  logic [LINE_IDX_W-1:0]                  release_head;
  logic [LINE_IDX_W-1:0]                  release_tail;

  // The list head moves into the drain slot with its record, so that the
  // drain decides on registers and never on a read of the record array.
  logic                                   slot_valid;
  logic [LINE_IDX_W-1:0]                  slot_line;
  logic [CORE_W-1:0]                      slot_core;
  logic [LOCAL_ID_W-1:0]                  slot_id;
  logic [STATE_W-1:0]                     slot_state;

  // Link writes are decided late in the cycle, so they are registered and
  // written into next_line one cycle later. The drain reads next_line
  // through them. Each lane makes at most one link.
  logic [LANES-1:0]                       link_valid_q;
  logic [LANES-1:0][LINE_IDX_W-1:0]       link_addr_q;
  logic [LANES-1:0][LINE_IDX_W-1:0]       link_data_q;

  // Lanes already taken while a later lane of the same register waits, which
  // the tracker presents again until result_ready is high.
  logic [LANES-1:0]                       lane_done;

  logic [4:0]                             used_count;

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic [LANES-1:0]                       lane_valid;
  logic [LANES-1:0]                       lane_read;
  logic [LANES-1:0]                       lane_wb;
  logic [LANES-1:0]                       lane_completion;
  logic [LANES-1:0]                       lane_before_read;
  logic [LANES-1:0]                       lane_after_read;
  logic [LANES-1:0][WB_DEPTH-1:0]         lane_retires;

  logic [LANES-1:0]                       read_select;
  logic                                   read_valid;
  logic [LINE_W-1:0]                      read_line;
  logic [CORE_W-1:0]                      read_core;
  logic [LOCAL_ID_W-1:0]                  read_id;
  logic [STATE_W-1:0]                     read_state;
  logic [LINE_IDX_W-1:0]                  read_buf_line;

  always_comb begin
    lane_valid = result_valid & ~lane_done;
    for (int k = 0; k < LANES; k++) begin
      lane_read[k]       = lane_valid[k] && (result_kind[k] == TRK_READ);
      lane_wb[k]         = lane_valid[k] && (result_kind[k] == TRK_WB);
      lane_completion[k] = lane_valid[k] && (result_kind[k] != TRK_READ);
    end

    for (int k = 0; k < LANES; k++) begin
      lane_before_read[k] = 1'b0;
      lane_after_read[k]  = 1'b0;
      for (int j = k + 1; j < LANES; j++) begin
        lane_before_read[k] = lane_before_read[k] || lane_read[j];
      end
      for (int j = 0; j < k; j++) begin
        lane_after_read[k] = lane_after_read[k] || lane_read[j];
      end
    end

    for (int k = 0; k < LANES; k++) begin
      for (int e = 0; e < WB_DEPTH; e++) begin
        lane_retires[k][e] = lane_wb[k] && (result_wb_index[k] == WB_INDEX_W'(e));
      end
    end
  end

  // The read's fields are selected without the done lanes, which keeps the
  // done mask off the line compare. read_valid alone drops a done read.
  always_comb begin
    read_valid    = |lane_read;
    read_line     = '0;
    read_core     = '0;
    read_id       = '0;
    read_state    = '0;
    read_buf_line = '0;
    for (int k = 0; k < LANES; k++) begin
      read_select[k] = result_valid[k] && (result_kind[k] == TRK_READ);
      read_line      = read_line     | ({LINE_W{read_select[k]}}     & result_line[k]);
      read_core      = read_core     | ({CORE_W{read_select[k]}}     & result_core[k]);
      read_id        = read_id       | ({LOCAL_ID_W{read_select[k]}} & result_id[k]);
      read_state     = read_state    | ({STATE_W{read_select[k]}}    & result_state[k]);
      read_buf_line  = read_buf_line | ({LINE_IDX_W{read_select[k]}} & result_buf_line[k]);
    end
  end

  // --------------------------------------------------------------------------
  // Hold or issue
  // --------------------------------------------------------------------------

  logic [WB_DEPTH-1:0]                    retired_early;
  logic [WB_DEPTH-1:0]                    line_match;
  logic [WB_DEPTH-1:0]                    held_hit;
  logic [WB_DEPTH-1:0]                    held_first;
  logic                                   read_held;
  logic                                   release_early;
  logic                                   read_release;
  logic                                   read_push;

  // entries retired by lanes ahead of the read
  always_comb begin
    retired_early = '0;
    for (int k = 0; k < LANES; k++) begin
      retired_early = retired_early | ({WB_DEPTH{lane_before_read[k]}} & lane_retires[k]);
    end
  end

  // One read against every entry is the long path of the block, so each
  // compare stands alone and only their OR follows.
  always_comb begin
    for (int e = 0; e < WB_DEPTH; e++) begin
      line_match[e] = entry_valid[e] && (entry_line[e] == read_line);
    end
    held_hit  = line_match & ~retired_early;
    read_held = read_valid && (|held_hit);
  end

  // A notice never names a line with an outstanding writeback, so at most one
  // entry matches. The lowest one is taken if that is broken.
  always_comb begin
    held_first = '0;
    for (int e = 0; e < WB_DEPTH; e++) begin
      held_first[e] = held_hit[e] && !(|(held_hit & ((WB_DEPTH'(1) << e) - WB_DEPTH'(1))));
    end
  end

  // A splice by an earlier lane fills the release list within the cycle, and
  // a later read must then queue behind the reads that it released.
  always_comb begin
    release_early = release_busy || slot_valid;
    for (int k = 0; k < LANES; k++) begin
      release_early = release_early || (lane_before_read[k] && (|(lane_retires[k] & entry_held)));
    end
    read_release = read_valid && !read_held && release_early;
    read_push    = read_valid && !read_held && !release_early;
  end

  // --------------------------------------------------------------------------
  // Lanes taken
  // --------------------------------------------------------------------------

  logic [CORES-1:0][COUNT_W-1:0]          offered_count;
  logic [CORES-1:0]                       fits;
  logic                                   room;
  logic [LANES-1:0]                       lane_entry_held;
  logic [LANES-1:0]                       may_fill;
  logic [LANES-1:0]                       lane_waits;
  logic [LANES-1:0]                       lane_blocked;
  logic [LANES-1:0]                       lane_taken;
  logic                                   read_taken;

  // Every lane still presented counts as a push, the read even when it is
  // held, so that the room check waits for no line compare.
  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      offered_count[c] = '0;
      for (int k = 0; k < LANES; k++) begin
        offered_count[c] = offered_count[c] + COUNT_W'(lane_valid[k] && (result_core[k] == CORE_W'(c)));
      end
      fits[c] = {1'b0, offered_count[c]} <= queue_free[c];
    end
    room = &fits;
  end

  // No completion is processed while the release list may hold a read. A
  // read ahead of a retirement may have joined the retired list, so the
  // lanes after that retirement wait without looking at the compare. The
  // lanes ahead of the first waiting completion are taken alone.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_entry_held[k] = |(lane_retires[k] & entry_held);
    end

    for (int k = 0; k < LANES; k++) begin
      may_fill[k] = release_busy || slot_valid;
      for (int m = 0; m < k; m++) begin
        may_fill[k] = may_fill[k] || (lane_wb[m] && (lane_entry_held[m] || lane_after_read[m]));
      end
      lane_waits[k] = lane_completion[k] && may_fill[k];
    end

    for (int k = 0; k < LANES; k++) begin
      lane_blocked[k] = 1'b0;
      for (int j = 0; j <= k; j++) begin
        lane_blocked[k] = lane_blocked[k] || lane_waits[j];
      end
    end

    lane_taken   = lane_valid & ~lane_blocked & {LANES{room}};
    read_taken   = |(lane_taken & lane_read);
    result_ready = room && !(|lane_waits);
  end

  // --------------------------------------------------------------------------
  // Release list segments, in lane order
  // --------------------------------------------------------------------------

  logic [LANES-1:0]                       lane_joined;
  logic [LANES-1:0][LINE_IDX_W-1:0]       lane_entry_head;
  logic [LANES-1:0][LINE_IDX_W-1:0]       lane_entry_tail;
  logic [LANES-1:0]                       segment_valid;
  logic [LANES-1:0][LINE_IDX_W-1:0]       segment_head;
  logic [LANES-1:0][LINE_IDX_W-1:0]       segment_tail;

  logic [LANES-1:0]                       chain_valid;
  logic [LANES-1:0][LINE_IDX_W-1:0]       chain_addr;
  logic                                   join_valid;
  logic [LINE_IDX_W-1:0]                  join_addr;
  logic [LANES-1:0]                       link_valid;
  logic [LANES-1:0][LINE_IDX_W-1:0]       link_addr;
  logic [LANES-1:0][LINE_IDX_W-1:0]       link_data;

  logic                                   appended;
  logic [LINE_IDX_W-1:0]                  appended_head;
  logic [LINE_IDX_W-1:0]                  appended_tail;

  // A writeback lane releases its entry's list. If the read of this cycle
  // joined that entry, the read closes the released list.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_joined[k]     = read_held && (|(lane_retires[k] & held_first));
      lane_entry_head[k] = '0;
      lane_entry_tail[k] = '0;
      for (int e = 0; e < WB_DEPTH; e++) begin
        lane_entry_head[k] = lane_entry_head[k] | ({LINE_IDX_W{lane_retires[k][e]}} & entry_head[e]);
        lane_entry_tail[k] = lane_entry_tail[k] | ({LINE_IDX_W{lane_retires[k][e]}} & entry_tail[e]);
      end

      segment_valid[k] = lane_taken[k]
                         && ((lane_wb[k] && (lane_entry_held[k] || lane_joined[k]))
                             || (lane_read[k] && read_release));
      if (lane_wb[k] && lane_entry_held[k]) begin
        segment_head[k] = lane_entry_head[k];
      end else begin
        segment_head[k] = read_buf_line;
      end
      if (lane_wb[k] && !lane_joined[k]) begin
        segment_tail[k] = lane_entry_tail[k];
      end else begin
        segment_tail[k] = read_buf_line;
      end
    end
  end

  // chain the segments behind the release tail
  always_comb begin
    logic                  busy_so_far;
    logic [LINE_IDX_W-1:0] tail_so_far;

    busy_so_far   = release_busy;
    tail_so_far   = release_tail;
    appended      = 1'b0;
    appended_head = read_buf_line;
    appended_tail = release_tail;
    for (int k = 0; k < LANES; k++) begin
      chain_valid[k] = segment_valid[k] && busy_so_far;
      chain_addr[k]  = tail_so_far;
      if (segment_valid[k]) begin
        if (!appended) begin
          appended_head = segment_head[k];
        end
        appended    = 1'b1;
        busy_so_far = 1'b1;
        tail_so_far = segment_tail[k];
      end
    end
    appended_tail = tail_so_far;
  end

  // the read behind the tail of its held list
  always_comb begin
    join_valid = read_taken && read_held && (|(held_first & entry_held));
    join_addr  = '0;
    for (int e = 0; e < WB_DEPTH; e++) begin
      join_addr = join_addr | ({LINE_IDX_W{held_first[e]}} & entry_tail[e]);
    end
  end

  // A held read makes no segment, so its lane carries the join link.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      link_valid[k] = chain_valid[k] || (lane_read[k] && join_valid);
      link_addr[k]  = chain_addr[k];
      if (lane_read[k] && read_held) begin
        link_addr[k] = join_addr;
      end
      link_data[k] = segment_head[k];
    end
  end

  // --------------------------------------------------------------------------
  // Release list drain
  // --------------------------------------------------------------------------

  logic                                   drain;
  logic                                   slot_load;
  logic [LINE_IDX_W-1:0]                  head_successor;

  // While the slot holds a read no lane pushes, so the room at the start of
  // the cycle decides the drain alone.
  always_comb begin
    drain     = slot_valid && (queue_free[slot_core] != '0);
    slot_load = release_busy && (!slot_valid || drain);
  end

  always_comb begin
    head_successor = next_line[release_head];
    for (int l = 0; l < LANES; l++) begin
      if (link_valid_q[l] && (link_addr_q[l] == release_head)) begin
        head_successor = link_data_q[l];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pushes
  // --------------------------------------------------------------------------

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      push_valid[k]         = lane_taken[k] && (lane_completion[k] || (lane_read[k] && read_push));
      push_core[k]          = result_core[k];
      push_is_completion[k] = result_kind[k] != TRK_READ;
      push_buf_line[k]      = result_buf_line[k];
      push_id[k]            = result_id[k];
      push_state[k]         = result_state[k];
    end

    push_valid[DRAIN_LANE]         = drain;
    push_core[DRAIN_LANE]          = slot_core;
    push_is_completion[DRAIN_LANE] = 1'b0;
    push_buf_line[DRAIN_LANE]      = slot_line;
    push_id[DRAIN_LANE]            = slot_id;
    push_state[DRAIN_LANE]         = slot_state;
  end

  always_comb begin
    retired_count = '0;
    for (int k = 0; k < LANES; k++) begin
      retired_count = retired_count + 3'(lane_taken[k] && lane_wb[k]);
    end
  end

  assign held_event   = read_taken && read_held;
  assign entries_used = used_count;

  // --------------------------------------------------------------------------
  // Allocation
  // --------------------------------------------------------------------------

  always_comb begin
    alloc_index = '0;
    for (int e = WB_DEPTH - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        alloc_index = WB_INDEX_W'(e);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Table update
  // --------------------------------------------------------------------------

  logic [WB_DEPTH-1:0]                    retire_now;
  logic [WB_DEPTH-1:0]                    join_now;
  logic [WB_DEPTH-1:0]                    alloc_now;

  always_comb begin
    retire_now = '0;
    for (int k = 0; k < LANES; k++) begin
      retire_now = retire_now | (lane_retires[k] & {WB_DEPTH{lane_taken[k]}});
    end
    join_now = held_first & {WB_DEPTH{read_taken && read_held}};
    for (int e = 0; e < WB_DEPTH; e++) begin
      alloc_now[e] = alloc_valid && (alloc_index == WB_INDEX_W'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_held  <= '0;
    end else begin
      entry_valid <= (entry_valid | alloc_now) & ~retire_now;
      entry_held  <= (entry_held | join_now) & ~retire_now & ~alloc_now;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < WB_DEPTH; e++) begin
      if (alloc_now[e]) begin
        entry_line[e] <= alloc_line;
      end
      if (join_now[e]) begin
        entry_tail[e] <= read_buf_line;
      end
      if (join_now[e] && !entry_held[e]) begin
        entry_head[e] <= read_buf_line;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_done <= '0;
    end else if (result_ready) begin
      lane_done <= '0;
    end else begin
      lane_done <= lane_done | lane_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_count <= '0;
    end else begin
      used_count <= used_count + 5'(alloc_valid) - 5'(retired_count);
    end
  end

  // --------------------------------------------------------------------------
  // Line links and records
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid_q <= '0;
    end else begin
      link_valid_q <= link_valid;
    end
  end

  always_ff @(posedge clk) begin
    link_addr_q <= link_addr;
    link_data_q <= link_data;
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (link_valid_q[l]) begin
        next_line[link_addr_q[l]] <= link_data_q[l];
      end
    end
  end

  // The record is written for every read, taken or not, because its line
  // belongs to that read alone. This keeps the late decision off 1024 enables.
  always_ff @(posedge clk) begin
    if (read_valid) begin
      line_core[read_buf_line]  <= read_core;
      line_id[read_buf_line]    <= read_id;
      line_state[read_buf_line] <= read_state;
    end
  end

  // --------------------------------------------------------------------------
  // Release list update
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_busy <= 1'b0;
    end else if (slot_load && (release_head == release_tail)) begin
      release_busy <= appended;
    end else if (!release_busy) begin
      release_busy <= appended;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_load && (release_head != release_tail)) begin
      release_head <= head_successor;
    end else if (slot_load || !release_busy) begin
      release_head <= appended_head;
    end
    if (appended) begin
      release_tail <= appended_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else if (slot_load) begin
      slot_valid <= 1'b1;
    end else if (drain) begin
      slot_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_load) begin
      slot_line  <= release_head;
      slot_core  <= line_core[release_head];
      slot_id    <= line_id[release_head];
      slot_state <= line_state[release_head];
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  logic [LANES-1:0][LANES-1:0]            link_clash;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        link_clash[i][j] = (i < j) && link_valid[i] && link_valid[j] && (link_addr[i] == link_addr[j]);
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) (lane_read & (lane_read - 4'd1)) == 4'd0);
  assert property (@(posedge clk) disable iff (!rst_n) !alloc_valid || !entry_valid[alloc_index]);
  assert property (@(posedge clk) disable iff (!rst_n) link_clash == '0);
  assert property (@(posedge clk) disable iff (!rst_n) used_count <= 5'(WB_DEPTH));

endmodule
