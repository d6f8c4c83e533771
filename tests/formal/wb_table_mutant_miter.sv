// ============================================================================
// wb_table_mutant_miter.sv   Writeback table against a mutant, ports compared
// ============================================================================

module wb_table_mutant_miter
  import rdu_pkg::*;
#(
  parameter  bit ENVIRONMENT = 1'b1,
  parameter  bit INVARIANTS  = 1'b1,
  parameter  bit ONE_MATCH   = 1'b0,
  localparam int WB_INDEX_W  = $clog2(WB_DEPTH)
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       alloc_valid,
  input  logic [LINE_W-1:0]          alloc_line,
  input  logic [3:0]                 result_valid,
  input  logic [3:0][1:0]            result_kind,
  input  logic [3:0][CORE_W-1:0]     result_core,
  input  logic [3:0][LINE_W-1:0]     result_line,
  input  logic [3:0][WB_INDEX_W-1:0] result_wb_index,
  input  logic [3:0][LOCAL_ID_W-1:0] result_id,
  input  logic [3:0][STATE_W-1:0]    result_state,
  input  logic [3:0][LINE_IDX_W-1:0] result_buf_line,
  input  logic [CORES-1:0][3:0]      queue_free
);

  // --------------------------------------------------------------------------
  // Start
  // --------------------------------------------------------------------------

  // The first cycle is a reset, and rst_n is free after it.
  logic started = 1'b0;
  logic reset_n;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign reset_n = rst_n && started;

  // --------------------------------------------------------------------------
  // Both units on the same inputs
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [WB_INDEX_W-1:0]      alloc_index;
    logic [2:0]                 retired_count;
    logic [4:0]                 entries_used;
    logic                       result_ready;
    logic                       held_event;
    logic [4:0]                 push_valid;
    logic [4:0][CORE_W-1:0]     push_core;
    logic [4:0]                 push_is_completion;
    logic [4:0][LINE_IDX_W-1:0] push_buf_line;
    logic [4:0][LOCAL_ID_W-1:0] push_id;
    logic [4:0][STATE_W-1:0]    push_state;
  } ports_t;

  ports_t ports_before;
  ports_t ports_after;

  rdu_wb_table u_before (
    .clk                (clk),
    .rst_n              (reset_n),
    .alloc_valid        (alloc_valid),
    .alloc_line         (alloc_line),
    .alloc_index        (ports_before.alloc_index),
    .retired_count      (ports_before.retired_count),
    .entries_used       (ports_before.entries_used),
    .result_valid       (result_valid),
    .result_kind        (result_kind),
    .result_core        (result_core),
    .result_line        (result_line),
    .result_wb_index    (result_wb_index),
    .result_id          (result_id),
    .result_state       (result_state),
    .result_buf_line    (result_buf_line),
    .result_ready       (ports_before.result_ready),
    .held_event         (ports_before.held_event),
    .queue_free         (queue_free),
    .push_valid         (ports_before.push_valid),
    .push_core          (ports_before.push_core),
    .push_is_completion (ports_before.push_is_completion),
    .push_buf_line      (ports_before.push_buf_line),
    .push_id            (ports_before.push_id),
    .push_state         (ports_before.push_state)
  );

  rdu_wb_table_mutant u_after (
    .clk                (clk),
    .rst_n              (reset_n),
    .alloc_valid        (alloc_valid),
    .alloc_line         (alloc_line),
    .alloc_index        (ports_after.alloc_index),
    .retired_count      (ports_after.retired_count),
    .entries_used       (ports_after.entries_used),
    .result_valid       (result_valid),
    .result_kind        (result_kind),
    .result_core        (result_core),
    .result_line        (result_line),
    .result_wb_index    (result_wb_index),
    .result_id          (result_id),
    .result_state       (result_state),
    .result_buf_line    (result_buf_line),
    .result_ready       (ports_after.result_ready),
    .held_event         (ports_after.held_event),
    .queue_free         (queue_free),
    .push_valid         (ports_after.push_valid),
    .push_core          (ports_after.push_core),
    .push_is_completion (ports_after.push_is_completion),
    .push_buf_line      (ports_after.push_buf_line),
    .push_id            (ports_after.push_id),
    .push_state         (ports_after.push_state)
  );

  // --------------------------------------------------------------------------
  // Tracker and notice port, as the partition drives them
  // --------------------------------------------------------------------------

  // Entries in use, followed from the ports: a notice allocates the entry
  // that alloc_index names, and a writeback lane frees its entry when its
  // completion is pushed.
  logic [WB_DEPTH-1:0]             shadow_valid;
  logic [WB_DEPTH-1:0][LINE_W-1:0] shadow_line;
  logic                            presented_again;
  logic [3:0]                      last_valid;
  logic [3:0][1:0]                 last_kind;
  logic [3:0][CORE_W-1:0]          last_core;
  logic [3:0][LINE_W-1:0]          last_line;
  logic [3:0][WB_INDEX_W-1:0]      last_wb_index;
  logic [3:0][LOCAL_ID_W-1:0]      last_id;
  logic [3:0][STATE_W-1:0]         last_state;
  logic [3:0][LINE_IDX_W-1:0]      last_buf_line;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      shadow_valid    <= '0;
      presented_again <= 1'b0;
    end else begin
      for (int e = 0; e < WB_DEPTH; e++) begin
        if (alloc_valid && (ports_before.alloc_index == WB_INDEX_W'(e))) begin
          shadow_valid[e] <= 1'b1;
          shadow_line[e]  <= alloc_line;
        end
        for (int k = 0; k < 4; k++) begin
          if (ports_before.push_valid[k] && (result_kind[k] == TRK_WB)
              && (result_wb_index[k] == WB_INDEX_W'(e))) begin
            shadow_valid[e] <= 1'b0;
          end
        end
      end
      presented_again <= (result_valid != '0) && !ports_before.result_ready;
    end
    last_valid    <= result_valid;
    last_kind     <= result_kind;
    last_core     <= result_core;
    last_line     <= result_line;
    last_wb_index <= result_wb_index;
    last_id       <= result_id;
    last_state    <= result_state;
    last_buf_line <= result_buf_line;
  end

  // The tracker packs the results of one issue cycle from lane 0, in slot
  // order. Issue takes at most four slots and a DATA header brings four
  // quarters behind it, so a read lane is the last lane of its register.
  // A register that was not taken whole is presented again unchanged.
  // Every completion lane names an outstanding entry, and the notice port
  // allocates a free entry on a line with no outstanding writeback. The
  // tracker and the notice skid buffer share the table's reset, so neither
  // presents anything while it is low.
  if (ENVIRONMENT) begin : g_environment
    always_comb begin
      if (started && !reset_n) begin
        assume (result_valid == 4'b0000 && !alloc_valid);
      end
      if (started && reset_n) begin
        assume (result_valid == 4'b0000 || result_valid == 4'b0001 || result_valid == 4'b0011
                || result_valid == 4'b0111 || result_valid == 4'b1111);
        for (int k = 0; k < 4; k++) begin
          if (result_valid[k]) begin
            assume (result_kind[k] != 2'd3);
          end
          for (int j = k + 1; j < 4; j++) begin
            if (result_valid[k] && (result_kind[k] == TRK_READ)) begin
              assume (!result_valid[j]);
            end
          end
        end

        if (presented_again) begin
          assume (result_valid == last_valid && result_kind == last_kind
                  && result_core == last_core && result_line == last_line
                  && result_wb_index == last_wb_index && result_id == last_id
                  && result_state == last_state && result_buf_line == last_buf_line);
        end else begin
          for (int k = 0; k < 4; k++) begin
            if (result_valid[k] && (result_kind[k] == TRK_WB)) begin
              assume (shadow_valid[result_wb_index[k]]);
              for (int j = k + 1; j < 4; j++) begin
                if (result_valid[j] && (result_kind[j] == TRK_WB)) begin
                  assume (result_wb_index[j] != result_wb_index[k]);
                end
              end
            end
          end
        end

        if (alloc_valid) begin
          assume (!shadow_valid[ports_before.alloc_index]);
          for (int e = 0; e < WB_DEPTH; e++) begin
            assume (!shadow_valid[e] || (shadow_line[e] != alloc_line));
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_comb begin
    if (started) begin
      assert (ports_before == ports_after);
    end
  end

  // Every register of the two units is equal, the link registers where
  // they are valid, which makes the comparison inductive: a mutant whose
  // change the environment masks in every cycle is then proved at a small
  // induction depth.
  logic state_same;

  always_comb begin
    state_same = (u_before.entry_valid  == u_after.entry_valid)
              && (u_before.entry_held   == u_after.entry_held)
              && (u_before.entry_line   == u_after.entry_line)
              && (u_before.entry_head   == u_after.entry_head)
              && (u_before.entry_tail   == u_after.entry_tail)
              && (u_before.next_line    == u_after.next_line)
              && (u_before.line_core    == u_after.line_core)
              && (u_before.line_id      == u_after.line_id)
              && (u_before.line_state   == u_after.line_state)
              && (u_before.release_busy == u_after.release_busy)
              && (u_before.release_head == u_after.release_head)
              && (u_before.release_tail == u_after.release_tail)
              && (u_before.slot_valid   == u_after.slot_valid)
              && (u_before.slot_line    == u_after.slot_line)
              && (u_before.slot_core    == u_after.slot_core)
              && (u_before.slot_id      == u_after.slot_id)
              && (u_before.slot_state   == u_after.slot_state)
              && (u_before.link_valid_q == u_after.link_valid_q)
              && (u_before.lane_done    == u_after.lane_done)
              && (u_before.used_count   == u_after.used_count);
    for (int l = 0; l < 4; l++) begin
      if (u_before.link_valid_q[l]) begin
        state_same = state_same && (u_before.link_addr_q[l] == u_after.link_addr_q[l])
                                && (u_before.link_data_q[l] == u_after.link_data_q[l]);
      end
    end
    if (started && INVARIANTS) begin
      assert (state_same);
    end
  end

  // Lanes are taken in order up to the first waiting completion, so the done
  // lanes are a prefix of a register presented again, and the lane after
  // them is that completion.
  always_comb begin
    if (started && reset_n && INVARIANTS) begin
      assert (u_before.lane_done == 4'b0000 || presented_again);
      assert (u_before.lane_done == 4'b0000 || u_before.lane_done == 4'b0001
              || u_before.lane_done == 4'b0011 || u_before.lane_done == 4'b0111);
      assert ((u_before.lane_done & ~last_valid) == 4'b0000 || !presented_again);
      for (int k = 1; k < 4; k++) begin
        if (u_before.lane_done[k - 1] && !u_before.lane_done[k]) begin
          assert (last_valid[k] && (last_kind[k] != TRK_READ));
        end
      end
    end
  end

  // The environment's notice rule, followed into the table: the entries in
  // use are those of the shadow, with their lines, and no two of them hold
  // one line, so a read matches at most one entry.
  if (ONE_MATCH) begin : g_one_match
    always_comb begin
      if (started) begin
        assert (shadow_valid == u_before.entry_valid);
        for (int e = 0; e < WB_DEPTH; e++) begin
          if (shadow_valid[e]) begin
            assert (shadow_line[e] == u_before.entry_line[e]);
          end
          for (int f = e + 1; f < WB_DEPTH; f++) begin
            assert (!(u_before.entry_valid[e] && u_before.entry_valid[f]
                      && (u_before.entry_line[e] == u_before.entry_line[f])));
          end
        end
        assert ((u_before.held_hit & (u_before.held_hit - 1'b1)) == '0);
      end
    end
  end

  // a register taken in two parts
  always_comb begin
    if (started) begin
      cover (presented_again && ports_before.result_ready && (result_valid == 4'b1111));
    end
  end

endmodule
