// ============================================================================
// rdu_core_out.sv   Per-core queues, arbiter and core port FIFO
// ============================================================================

module rdu_core_out
  import rdu_pkg::*;
#(
  localparam int PUSH_LANES = 5
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // queue pushes, applied in lane order
  input  logic [PUSH_LANES-1:0]                 push_valid,
  input  logic [PUSH_LANES-1:0][CORE_W-1:0]     push_core,
  input  logic [PUSH_LANES-1:0]                 push_is_completion,
  input  logic [PUSH_LANES-1:0][LINE_IDX_W-1:0] push_buf_line,
  input  logic [PUSH_LANES-1:0][LOCAL_ID_W-1:0] push_id,
  input  logic [PUSH_LANES-1:0][STATE_W-1:0]    push_state,
  output logic [CORES-1:0][3:0]                 queue_free,

  // data buffer
  input  logic [LINES-1:0]                      line_complete,
  output logic                                  read_valid,
  output logic [LINE_IDX_W-1:0]                 read_line,
  output logic                                  read_beat,
  input  logic [BEAT_W-1:0]                     read_data,
  output logic                                  release_valid,
  output logic [LINE_IDX_W-1:0]                 release_line,

  // core port
  output logic                                  core_valid,
  input  logic                                  core_ready,
  output logic [HEADER_W-1:0]                   core_header,
  output logic [BEAT_W-1:0]                     core_data
);

  localparam int QUEUE_PTR_W  = $clog2(QUEUE_DEPTH);
  localparam int QUEUE_CNT_W  = $clog2(QUEUE_DEPTH + 1);
  localparam int QUEUE_BANKS  = 4;
  localparam int QUEUE_ROW_W  = QUEUE_PTR_W - 2;
  localparam int FIFO_BEATS   = 4;
  localparam int SPILL_SLOTS  = FIFO_BEATS - 1;
  localparam int CREDIT_CNT_W = $clog2(FIFO_BEATS + 1);
  localparam int PACK_LANES   = BEAT_W / 32;
  localparam int PACK_CNT_W   = $clog2(PACK_LANES + 1);
  localparam int NOTE_W       = LOCAL_ID_W + STATE_W;

  typedef struct packed {
    logic                  completion;
    logic [LINE_IDX_W-1:0] line;
    logic [LOCAL_ID_W-1:0] id;
    logic [STATE_W-1:0]    state;
  } queue_entry_t;

  typedef struct packed {
    logic [HEADER_W-1:0] header;
    logic [BEAT_W-1:0]   data;
  } beat_t;

  // every core at or above the lowest one set, as a prefix tree
  function automatic logic [CORES-1:0] from_lowest(input logic [CORES-1:0] cores);
    logic [CORES-1:0] prefix;
    prefix = cores;
    for (int span = 1; span < CORES; span = span * 2) begin
      prefix = prefix | (prefix << span);
    end
    return prefix;
  endfunction

  // --------------------------------------------------------------------------
  // Push stage
  // --------------------------------------------------------------------------

  // Pushes are registered as they come from the decision, with only a count
  // for each core, and written into the queues in the next cycle. While a
  // queue is empty its arbiter request is taken from the staged pushes, so a
  // push still reaches the arbiter in the next cycle.
  logic [CORES-1:0][2:0]                             push_count;

  logic [PUSH_LANES-1:0]             staged_valid;
  logic [PUSH_LANES-1:0][CORE_W-1:0] staged_core;
  queue_entry_t                      staged_entry [PUSH_LANES];
  logic [CORES-1:0][2:0]             staged_count;

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      push_count[c] = '0;
      for (int l = 0; l < PUSH_LANES; l++) begin
        push_count[c] = push_count[c] + 3'(push_valid[l] && (push_core[l] == CORE_W'(c)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < PUSH_LANES; l++) begin
      staged_entry[l] <= {push_is_completion[l], push_buf_line[l], push_id[l], push_state[l]};
    end
    staged_core <= push_core;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= '0;
      staged_count <= '0;
    end else begin
      staged_valid <= push_valid;
      staged_count <= push_count;
    end
  end

  // rank among earlier lanes to the same core, and for each core its first
  // staged entry and the completions that lead its staged entries
  logic [PUSH_LANES-1:0][1:0]       staged_rank;
  logic [PUSH_LANES-1:0]            staged_complete;
  logic [CORES-1:0]                 staged_ready;
  logic [CORES-1:0]                 staged_first_completion;
  logic [CORES-1:0][LINE_IDX_W-1:0] staged_first_line;
  logic [CORES-1:0][2:0]            staged_lead;

  always_comb begin
    for (int l = 0; l < PUSH_LANES; l++) begin
      queue_entry_t entry;
      entry              = staged_entry[l];
      staged_complete[l] = line_complete[entry.line];
      staged_rank[l]     = '0;
      for (int k = 0; k < PUSH_LANES; k++) begin
        staged_rank[l] = staged_rank[l] + 2'((k < l) && staged_valid[k] && (staged_core[k] == staged_core[l]));
      end
    end
    for (int c = 0; c < CORES; c++) begin
      logic seen;
      logic run;
      logic first_complete;
      staged_first_completion[c] = 1'b0;
      staged_first_line[c]       = '0;
      staged_lead[c]             = '0;
      first_complete             = 1'b0;
      seen                       = 1'b0;
      run                        = 1'b1;
      for (int l = 0; l < PUSH_LANES; l++) begin
        queue_entry_t entry;
        logic         match;
        logic         first;
        entry = staged_entry[l];
        match = staged_valid[l] && (staged_core[l] == CORE_W'(c));
        first = match && !seen;
        staged_first_completion[c] = staged_first_completion[c] || (first && entry.completion);
        staged_first_line[c]       = staged_first_line[c] | (entry.line & {LINE_IDX_W{first}});
        first_complete             = first_complete || (first && staged_complete[l]);
        run                        = run && !(match && !entry.completion);
        staged_lead[c]             = staged_lead[c] + 3'(match && run);
        seen                       = seen || match;
      end
      staged_ready[c] = (staged_count[c] != '0) && (staged_first_completion[c] || first_complete);
    end
  end

  // --------------------------------------------------------------------------
  // Queue writes
  // --------------------------------------------------------------------------

  queue_entry_t                      queue_entry [CORES][QUEUE_DEPTH];
  logic [CORES-1:0][QUEUE_PTR_W-1:0] queue_head;
  logic [CORES-1:0][QUEUE_PTR_W-1:0] queue_tail;
  logic [CORES-1:0][QUEUE_CNT_W-1:0] queue_used;
  logic [QUEUE_BANKS-1:0]            bank_write [CORES];
  logic [QUEUE_ROW_W-1:0]            bank_row [CORES][QUEUE_BANKS];
  queue_entry_t                      bank_value [CORES][QUEUE_BANKS];

  // Each queue is interleaved over four banks by position. The pushes of one
  // cycle go to consecutive positions, so a bank takes at most one of them
  // and only the four bank ports need a lane select.
  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      logic [QUEUE_PTR_W-1:0] tail;
      tail = queue_tail[c];
      for (int k = 0; k < QUEUE_BANKS; k++) begin
        logic [1:0] offset;
        offset           = 2'(k) - tail[1:0];
        bank_row[c][k]   = QUEUE_ROW_W'((tail + QUEUE_PTR_W'(offset)) >> 2);
        bank_write[c][k] = 1'b0;
        bank_value[c][k] = '0;
        for (int l = 0; l < PUSH_LANES; l++) begin
          logic hit;
          hit = staged_valid[l]
             && (staged_core[l] == CORE_W'(c))
             && (staged_rank[l] == offset);
          bank_write[c][k] = bank_write[c][k] || hit;
          bank_value[c][k] = bank_value[c][k] | (staged_entry[l] & {$bits(queue_entry_t){hit}});
        end
      end
    end
  end

  // entries, one clock gate each
  for (genvar c = 0; c < CORES; c++) begin : g_queue
    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
      localparam int BANK = e % QUEUE_BANKS;
      localparam int ROW  = e / QUEUE_BANKS;

      logic         entry_clk;
      queue_entry_t entry;

      rdu_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (bank_write[c][BANK] && (bank_row[c][BANK] == QUEUE_ROW_W'(ROW))),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= bank_value[c][BANK];
      end

      assign queue_entry[c][e] = entry;
    end
  end

  // --------------------------------------------------------------------------
  // Queue heads
  // --------------------------------------------------------------------------

  logic [CORES-1:0]                 head_ready;
  logic [CORES-1:0]                 head_completion;
  logic [CORES-1:0][LINE_IDX_W-1:0] head_line;
  logic [CORES-1:0][PACK_CNT_W-1:0] pop_size;
  logic [CORES-1:0][LINE_IDX_W-1:0] stored_line;
  logic [CORES-1:0]                 stored_complete;
  logic [CORES-1:0]                 stored_settled;

  // A completion head takes the completions that follow it, up to one beat;
  // from an empty queue it takes only the staged ones. A data head waits
  // until its line is complete. For a stored head that line is looked up
  // one cycle ahead and used only if the head has not moved since, which
  // keeps the lookup out of the arbiter path; a staged head is looked up
  // directly, because it carries the latency of an uncontended read.
  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      queue_entry_t             head_entry;
      logic [QUEUE_DEPTH-1:0]   flags;
      logic [2*QUEUE_DEPTH-1:0] doubled;
      logic [QUEUE_DEPTH-1:0]   from_head;
      logic                     stored;
      logic                     run;
      logic [PACK_CNT_W-1:0]    lead;
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        queue_entry_t entry;
        entry    = queue_entry[c][e];
        flags[e] = entry.completion;
      end
      doubled        = {flags, flags};
      from_head      = doubled[(QUEUE_PTR_W+1)'(queue_head[c]) +: QUEUE_DEPTH];
      stored         = queue_used[c] != '0;
      head_entry     = queue_entry[c][queue_head[c]];
      stored_line[c] = head_entry.line;
      run            = 1'b1;
      lead           = '0;
      for (int i = 0; i < PACK_LANES; i++) begin
        run  = run && (QUEUE_CNT_W'(i) < queue_used[c]) && from_head[i];
        lead = lead + PACK_CNT_W'(run);
      end
      if (stored) begin
        head_completion[c] = from_head[0];
        head_line[c]       = stored_line[c];
        pop_size[c]        = from_head[0] ? lead : PACK_CNT_W'(1);
        head_ready[c]      = from_head[0] || (stored_settled[c] && stored_complete[c]);
      end else begin
        head_completion[c] = staged_first_completion[c];
        head_line[c]       = staged_first_line[c];
        pop_size[c]        = staged_first_completion[c] ? PACK_CNT_W'(staged_lead[c]) : PACK_CNT_W'(1);
        head_ready[c]      = staged_ready[c];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Arbiter
  // --------------------------------------------------------------------------

  logic [CREDIT_CNT_W-1:0] fifo_credit;
  logic [CORES-1:0]        rr_mask;
  logic [CORES-1:0]        grant;
  logic                    grant_new;
  logic                    grant_second;
  logic                    any_ready;
  logic                    granted_completion;
  logic [LINE_IDX_W-1:0]   granted_line;
  logic [QUEUE_PTR_W-1:0]  granted_head;
  logic [PACK_CNT_W-1:0]   granted_size;

  logic                  pending;
  logic [CORES-1:0]      pending_grant;
  logic [LINE_IDX_W-1:0] pending_line;

  // Grants are made only against free output FIFO slots, beats in flight
  // counted. Beat 1 of a data response takes the next grant.
  always_comb begin
    logic [CORES-1:0] masked;
    logic [CORES-1:0] candidates;
    masked       = head_ready & rr_mask;
    grant_second = pending && (fifo_credit != '0);
    grant_new    = !pending && (fifo_credit != '0) && any_ready;
    candidates   = (|masked) ? masked : head_ready;
    grant        = candidates & ~(from_lowest(candidates) << 1) & {CORES{grant_new}};
  end

  // The granted head's line and kind are picked by two priority trees, one
  // over the cores at or after the round-robin pointer and one over all, that
  // carry the values along with the decision. The read address so waits only
  // for the trees, not for the one-hot grant.
  typedef struct packed {
    logic                  valid;
    logic                  completion;
    logic [LINE_IDX_W-1:0] line;
  } pick_t;

  function automatic pick_t first_pick(input pick_t [CORES-1:0] picks);
    pick_t [CORES-1:0] level;
    level = picks;
    for (int span = 1; span < CORES; span = span * 2) begin
      for (int c = 0; c + span < CORES; c = c + 2 * span) begin
        level[c] = level[c].valid ? level[c] : level[c + span];
      end
    end
    return level[0];
  endfunction

  always_comb begin
    pick_t [CORES-1:0] after_pointer;
    pick_t [CORES-1:0] all_cores;
    pick_t             picked;
    for (int c = 0; c < CORES; c++) begin
      all_cores[c]     = {head_ready[c], head_completion[c], head_line[c]};
      after_pointer[c] = {head_ready[c] && rr_mask[c], head_completion[c], head_line[c]};
    end
    picked             = (|(head_ready & rr_mask)) ? first_pick(after_pointer) : first_pick(all_cores);
    any_ready          = picked.valid;
    granted_completion = picked.completion;
    granted_line       = picked.line;
    granted_head       = '0;
    granted_size       = '0;
    for (int c = 0; c < CORES; c++) begin
      granted_head = granted_head | (queue_head[c] & {QUEUE_PTR_W{grant[c]}});
      granted_size = granted_size | (pop_size[c] & {PACK_CNT_W{grant[c]}});
    end
  end

  assign read_valid    = grant_second || (grant_new && !granted_completion);
  assign read_line     = pending ? pending_line : granted_line;
  assign read_beat     = pending;
  assign release_valid = grant_second;
  assign release_line  = pending_line;

  always_ff @(posedge clk) begin
    if (grant_new) begin
      pending_grant <= grant;
      pending_line  <= granted_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      rr_mask <= '1;
    end else begin
      if (grant_new) begin
        pending <= !granted_completion;
        rr_mask <= from_lowest(grant) << 1;
      end else if (grant_second) begin
        pending <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Queue pointers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int c = 0; c < CORES; c++) begin
      stored_complete[c] <= line_complete[stored_line[c]];
    end
  end

  // pointer updates for a grant, prepared before the grant is known
  logic [CORES-1:0][QUEUE_PTR_W-1:0] head_after_pop;
  logic [CORES-1:0][QUEUE_CNT_W-1:0] used_after_pop;

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      head_after_pop[c] = queue_head[c] + QUEUE_PTR_W'(pop_size[c]);
      used_after_pop[c] = queue_used[c] + QUEUE_CNT_W'(staged_count[c]) - QUEUE_CNT_W'(pop_size[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head     <= '0;
      queue_tail     <= '0;
      queue_used     <= '0;
      stored_settled <= '0;
    end else begin
      for (int c = 0; c < CORES; c++) begin
        stored_settled[c] <= !grant[c] && (queue_used[c] != '0);
        queue_tail[c]     <= queue_tail[c] + QUEUE_PTR_W'(staged_count[c]);
        if (grant[c]) begin
          queue_head[c] <= head_after_pop[c];
          queue_used[c] <= used_after_pop[c];
        end else begin
          queue_used[c] <= queue_used[c] + QUEUE_CNT_W'(staged_count[c]);
        end
      end
    end
  end

  // The room seen by the decision counts staged pushes as taken. It is a
  // short sum of two registers, so that the push path ends in a register
  // with no arithmetic after the push count.
  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      queue_free[c] = QUEUE_CNT_W'(QUEUE_DEPTH) - queue_used[c] - QUEUE_CNT_W'(staged_count[c]);
    end
  end

  // --------------------------------------------------------------------------
  // Beat assembly
  // --------------------------------------------------------------------------

  logic                              beat_valid;
  logic                              beat_completion;
  logic                              beat_second;
  logic [CORES-1:0]                  beat_grant;
  logic [QUEUE_PTR_W-1:0]            beat_head;
  logic [PACK_CNT_W-2:0]             beat_last;
  logic [CORE_W-1:0]                 beat_core;
  logic [PACK_LANES-1:0][NOTE_W-1:0] beat_notes;
  logic [NOTE_W-1:0]                 second_note;
  beat_t                             beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= grant_new || grant_second;
    end
  end

  always_ff @(posedge clk) begin
    beat_completion <= grant_new && granted_completion;
    beat_second     <= grant_second;
    beat_grant      <= grant_second ? pending_grant : grant;
    beat_head       <= granted_head;
    beat_last       <= (PACK_CNT_W-1)'(granted_size - PACK_CNT_W'(1));
  end

  // The entries of a granted response are read in the cycle after the
  // grant. Their slots were freed at the grant, but no push can reach them
  // before the end of this cycle; beat 1 keeps the ID and state of beat 0.
  always_comb begin
    logic [QUEUE_DEPTH-1:0][NOTE_W-1:0]   notes;
    notes     = '0;
    beat_core = '0;
    for (int c = 0; c < CORES; c++) begin
      beat_core = beat_core | (CORE_W'(c) & {CORE_W{beat_grant[c]}});
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        queue_entry_t entry;
        entry    = queue_entry[c][e];
        notes[e] = notes[e] | ({entry.id, entry.state} & {NOTE_W{beat_grant[c]}});
      end
    end
    for (int i = 0; i < PACK_LANES; i++) begin
      beat_notes[i] = notes[QUEUE_PTR_W'(beat_head + QUEUE_PTR_W'(i))];
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && !beat_second) begin
      second_note <= beat_notes[0];
    end
  end

  logic [BEAT_W-1:0]                        packed_lanes;

  always_comb begin
    for (int i = 0; i < PACK_LANES; i++) begin
      logic [NOTE_W-1:0] note;
      note                     = beat_notes[i];
      packed_lanes[32*i +: 32] = {1'b1, 19'd0, note[STATE_W-1:0], note[NOTE_W-1:STATE_W]}
                               & {32{i <= int'(beat_last)}};
    end
  end

  always_comb begin
    if (beat_completion) begin
      beat.header = {9'd0, 4'(beat_last), 1'b0, BEAT_COMP, 4'd0, beat_core, 8'd0};
      beat.data   = packed_lanes;
    end else if (beat_second) begin
      beat.header = {9'd0, 4'd0, 1'b1, BEAT_DATA, second_note[STATE_W-1:0], beat_core, second_note[NOTE_W-1:STATE_W]};
      beat.data   = read_data;
    end else begin
      beat.header = {9'd0, 4'd0, 1'b0, BEAT_DATA, beat_notes[0][STATE_W-1:0], beat_core, beat_notes[0][NOTE_W-1:STATE_W]};
      beat.data   = read_data;
    end
  end

  // --------------------------------------------------------------------------
  // Output FIFO
  // --------------------------------------------------------------------------

  // The port register is the FIFO's head and three spill slots sit behind
  // it, so every port output comes from a register and core_ready only
  // pops.
  beat_t      spill [SPILL_SLOTS];
  logic [1:0] spill_head;
  logic [1:0] spill_tail;
  logic [1:0] spill_count;
  logic       port_pop;
  logic       port_open;
  logic       port_fill;
  logic       load_spill;
  logic       load_beat;
  logic       spill_push;
  logic       port_clk;

  assign port_pop   = core_valid && core_ready;
  assign port_open  = !core_valid || port_pop;
  assign port_fill  = (spill_count != '0) || beat_valid;
  assign load_spill = port_open && (spill_count != '0);
  assign load_beat  = port_open && (spill_count == '0) && beat_valid;
  assign spill_push = beat_valid && !load_beat;

  function automatic logic [1:0] spill_next(input logic [1:0] slot);
    return (slot == 2'(SPILL_SLOTS - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  // A beat is also written into the slot at the tail when it goes straight
  // to the port register. The tail then stays, so that slot is still free,
  // and the credits keep the spill from being full when a beat arrives. This
  // keeps core_ready out of the clock-gate enables, whose clock pins run
  // about 190 ps ahead of the registers.
  for (genvar k = 0; k < SPILL_SLOTS; k++) begin : g_spill
    logic  spill_clk;
    beat_t slot_beat;

    rdu_clock_gate u_spill_gate (
      .clk       (clk),
      .enable    (beat_valid && (spill_tail == 2'(k))),
      .scan_en   (scan_en),
      .gated_clk (spill_clk)
    );

    always_ff @(posedge spill_clk) begin
      slot_beat <= beat;
    end

    assign spill[k] = slot_beat;
  end

  // The port register holds by its multiplexer while the port is stalled,
  // for the same reason.
  rdu_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (port_fill),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (port_open) begin
      {core_header, core_data} <= (spill_count != '0) ? spill[spill_head] : beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_valid  <= 1'b0;
      spill_head  <= '0;
      spill_tail  <= '0;
      spill_count <= '0;
      fifo_credit <= CREDIT_CNT_W'(FIFO_BEATS);
    end else begin
      if (port_open) begin
        core_valid <= (spill_count != '0) || beat_valid;
      end
      if (load_spill) begin
        spill_head <= spill_next(spill_head);
      end
      if (spill_push) begin
        spill_tail <= spill_next(spill_tail);
      end
      spill_count <= spill_count + 2'(spill_push) - 2'(load_spill);
      fifo_credit <= fifo_credit
                   - CREDIT_CNT_W'(grant_new || grant_second)
                   + CREDIT_CNT_W'(port_pop);
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n) fifo_credit <= CREDIT_CNT_W'(FIFO_BEATS));
  assert property (@(posedge clk) disable iff (!rst_n) !(beat_valid && (spill_count == 2'(SPILL_SLOTS))));

endmodule
