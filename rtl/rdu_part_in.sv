// ============================================================================
// rdu_part_in.sv   Hop register, slot staging and in-order issue
// ============================================================================

module rdu_part_in
  import rdu_pkg::*;
#(
  localparam int BANKS = 4,
  localparam int ROW_W = 6
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // slot bus and credit lanes
  input  logic [BUS_W-1:0]              fwd_in,
  output logic [BUS_W-1:0]              fwd_out,
  input  logic [CREDIT_BUS_W-1:0]       credit_in,
  output logic [CREDIT_BUS_W-1:0]       credit_out,

  // tracker reads, at most one slot a bank
  input  logic                          issue_allowed,
  output logic [BANKS-1:0]              bank_active,
  output logic [BANKS-1:0][ROW_W-1:0]   bank_row,
  output logic [BANKS-1:0]              bank_expect_data,
  output logic [BANKS-1:0][3:0]         bank_order,
  output logic [BANKS-1:0][STATE_W-1:0] bank_state,

  // tracker check of the DATA header issued in the previous cycle, and
  // whether that header took a line
  input  logic                          check_data,
  input  logic                          check_good,
  output logic                          check_lined,

  // data buffer line, quarter writes and quarter-written marks
  input  logic                          free_line_valid,
  input  logic [LINE_IDX_W-1:0]         free_line,
  input  logic                          lines_exhausted,
  output logic                          alloc_valid,
  output logic [1:0]                    write_valid,
  output logic [1:0][LINE_IDX_W-1:0]    write_line,
  output logic [1:0]                    write_beat,
  output logic [1:0][SLOT_W-1:0]        write_data,
  output logic [3:0]                    mark_valid,
  output logic [3:0][LINE_IDX_W-1:0]    mark_line,
  output logic [3:0]                    mark_beat
);

  localparam int LANES       = 4;
  localparam int PAYLOAD_W   = SLOT_W + 4;
  localparam int TAGS_W      = LANE_W - PAYLOAD_W;
  localparam int STAGE_ROWS  = STAGE_DEPTH / LANES;
  localparam int STAGE_PTR_W = $clog2(STAGE_DEPTH);
  localparam int STAGE_CNT_W = $clog2(STAGE_DEPTH + 1);
  localparam int ROW_SEL_W   = $clog2(STAGE_ROWS);
  localparam int START_DELAY = 4;
  localparam int START_W     = $clog2(START_DELAY + 1);
  localparam int OWED_W      = $clog2(STAGE_DEPTH + LANES + 1);

  typedef struct packed {
    logic [BANKS-1:0]  banks;
    logic              second;
    logic [1:0]        quarter;
    logic [1:0]        kind;
    logic [SLOT_W-1:0] data;
  } slot_t;

  // one-hot read row of each staging bank for a given head
  function automatic logic [BANKS-1:0][STAGE_ROWS-1:0] read_rows(input logic [STAGE_PTR_W-1:0] head);
    for (int b = 0; b < BANKS; b++) begin
      logic [ROW_SEL_W-1:0] row;
      row           = head[STAGE_PTR_W-1:2] + ROW_SEL_W'(2'(b) < head[1:0]);
      read_rows[b]  = STAGE_ROWS'(1) << row;
    end
  endfunction

  // Tracker banks that a slot reads. A packed completion reads one bank for
  // each of its IDs that falls in this partition's group.
  function automatic slot_t describe_slot(input logic [PAYLOAD_W-1:0] payload,
                                          input logic                 second);
    slot_t                 slot;
    logic [BANKS-1:0]      banks;
    logic [LOCAL_ID_W-1:0] id;
    logic [1:0]            count;
    logic [1:0]            offset;
    logic                  crossing;
    slot.data     = payload[SLOT_W-1:0];
    slot.kind     = payload[LANE_KIND_LO +: 2];
    slot.quarter  = payload[LANE_QUARTER_LO +: 2];
    slot.second   = second;
    id            = payload[HDR_ID_LO +: LOCAL_ID_W];
    count         = payload[HDR_COUNT_HI:HDR_COUNT_LO];
    for (int b = 0; b < BANKS; b++) begin
      offset   = 2'(b) - id[1:0];
      crossing = (2'(b) < id[1:0]) && (&id[7:2]);
      if (slot.kind == LANE_DATA) begin
        banks[b] = id[1:0] == 2'(b);
      end else if (slot.kind == LANE_COMP) begin
        banks[b] = (offset <= count) && (crossing == second);
      end else begin
        banks[b] = 1'b0;
      end
    end
    slot.banks = banks;
    return slot;
  endfunction

  // --------------------------------------------------------------------------
  // Hop register
  // --------------------------------------------------------------------------

  logic [LANES-1:0]             in_first_valid;
  logic [LANES-1:0]             in_second_valid;
  logic [LANES-1:0][1:0]        in_first_hops;
  logic [LANES-1:0][1:0]        in_second_hops;
  logic [LANES-1:0]             in_take_first;
  logic [LANES-1:0]             in_take_second;
  logic [LANES-1:0][TAGS_W-1:0] in_next_tags;
  logic                         hop_enable;

  logic [LANES-1:0][PAYLOAD_W-1:0] hop_payload;
  logic [LANES-1:0][TAGS_W-1:0]    hop_tags;
  logic [LANES-1:0]                hop_taken;
  logic [LANES-1:0]                hop_second;

  // take and advance tags
  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      in_first_valid[s]  = fwd_in[LANE_W*s + LANE_FIRST_VALID];
      in_second_valid[s] = fwd_in[LANE_W*s + LANE_SECOND_VALID];
      in_first_hops[s]   = fwd_in[LANE_W*s + LANE_FIRST_HOPS +: 2];
      in_second_hops[s]  = fwd_in[LANE_W*s + LANE_SECOND_HOPS +: 2];
      in_take_first[s]   = in_first_valid[s] && (in_first_hops[s] == 2'd0);
      in_take_second[s]  = in_second_valid[s] && (in_second_hops[s] == 2'd0);
      in_next_tags[s]    = {in_second_hops[s] - 2'd1,
                            in_second_valid[s] && !in_take_second[s],
                            in_first_hops[s] - 2'd1,
                            in_first_valid[s] && !in_take_first[s]};
    end
  end

  assign hop_enable = |(in_first_valid | in_second_valid);

  // The payload holds by its multiplexer, not by a clock gate, because a
  // gate enable taken from fwd_in would be clocked about 190 ps ahead of the
  // registers.
  always_ff @(posedge clk) begin
    if (hop_enable) begin
      for (int s = 0; s < LANES; s++) begin
        hop_payload[s] <= fwd_in[LANE_W*s +: PAYLOAD_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hop_tags   <= '0;
      hop_taken  <= '0;
      hop_second <= '0;
    end else begin
      hop_tags   <= in_next_tags;
      hop_taken  <= in_take_first | in_take_second;
      hop_second <= in_take_second & ~in_take_first;
    end
  end

  // the next partition sees the tags already advanced
  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      fwd_out[LANE_W*s +: LANE_W] = {hop_tags[s], hop_payload[s]};
    end
  end

  // --------------------------------------------------------------------------
  // Slot staging
  // --------------------------------------------------------------------------

  // Every taken slot is written at the tail, bypassed ones included. Issue
  // then only moves the head, so the staging write never waits on the issue
  // decision.

  slot_t                 hop_slot [LANES];
  logic [LANES-1:0][1:0] lane_offset;
  logic [2:0]            taken_count;

  slot_t                  stage_entry [BANKS][STAGE_ROWS];
  logic [STAGE_PTR_W-1:0] stage_head;
  logic [STAGE_PTR_W-1:0] stage_tail;
  logic [STAGE_CNT_W-1:0] stage_count;

  logic [BANKS-1:0]                bank_write;
  logic [BANKS-1:0][ROW_SEL_W-1:0] bank_write_row;
  slot_t                           bank_write_slot [BANKS];

  // compact taken lanes
  always_comb begin
    taken_count = '0;
    for (int s = 0; s < LANES; s++) begin
      hop_slot[s]    = describe_slot(hop_payload[s], hop_second[s]);
      lane_offset[s] = taken_count[1:0];
      taken_count    = taken_count + 3'(hop_taken[s]);
    end
  end

  // bank write ports
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [1:0] position;
      position           = 2'(b) - stage_tail[1:0];
      bank_write[b]      = 3'(position) < taken_count;
      bank_write_row[b]  = stage_tail[STAGE_PTR_W-1:2] + ROW_SEL_W'(2'(b) < stage_tail[1:0]);
      bank_write_slot[b] = '0;
      for (int s = 0; s < LANES; s++) begin
        bank_write_slot[b] = bank_write_slot[b]
                           | (hop_slot[s] & {$bits(slot_t){hop_taken[s] && (lane_offset[s] == position)}});
      end
    end
  end

  // entries, one clock gate each
  for (genvar b = 0; b < BANKS; b++) begin : g_stage_bank
    for (genvar r = 0; r < STAGE_ROWS; r++) begin : g_stage_row
      logic  entry_clk;
      slot_t entry;

      rdu_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (bank_write[b] && (bank_write_row[b] == ROW_SEL_W'(r))),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= bank_write_slot[b];
      end

      assign stage_entry[b][r] = entry;
    end
  end

  // --------------------------------------------------------------------------
  // Issue window
  // --------------------------------------------------------------------------

  // The empty flag, the fill levels and the read rows are kept in registers
  // so that the window starts from flops.
  logic                             stage_empty;
  logic [LANES-1:0]                 stage_fill;
  logic [BANKS-1:0][STAGE_ROWS-1:0] bank_read_row;
  slot_t                            bank_read_slot [BANKS];
  slot_t                            window_slot [LANES];
  logic [LANES-1:0]                 window_valid;

  // The window is the hop register while staging is empty, else the four
  // oldest staged slots. Arrivals behind a non-empty staging wait a cycle.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [STAGE_ROWS-1:0] rows;
      rows              = bank_read_row[b];
      bank_read_slot[b] = '0;
      for (int r = 0; r < STAGE_ROWS; r++) begin
        bank_read_slot[b] = bank_read_slot[b] | (stage_entry[b][r] & {$bits(slot_t){rows[r]}});
      end
    end
    for (int i = 0; i < LANES; i++) begin
      if (stage_empty) begin
        window_valid[i] = hop_taken[i];
        window_slot[i]  = hop_slot[i];
      end else begin
        window_valid[i] = stage_fill[i];
        window_slot[i]  = bank_read_slot[2'(stage_head[1:0] + 2'(i))];
      end
    end
  end

  // --------------------------------------------------------------------------
  // In-order issue
  // --------------------------------------------------------------------------

  logic [LANES-1:0]            window_data;
  logic [LANES-1:0][BANKS-1:0] window_banks;
  logic [LANES-1:0][1:0]       window_pairs;
  logic [LANES-1:0]            header_ahead;
  logic [LANES-1:0]            issue;
  logic [2:0]                  issued_count;
  logic                        recent_lined;
  logic                        header_open;

  // A slot issues when every slot ahead of it issues and it shares no
  // tracker bank, no SRAM pair and no DATA header limit with them. A DATA
  // header also waits for a free line, but only while one is free or being
  // returned. Every outstanding read without its header holds a line
  // reservation (section 4.3 of the interface specification), so when no
  // line is free and no line taken in the last cycle can come back, no
  // read waits for its data: a DATA header is then an error, and it issues
  // without a line.
  assign header_open = free_line_valid || (lines_exhausted && !recent_lined);

  always_comb begin
    logic [BANKS-1:0] banks_ahead;
    logic [1:0]       pairs_ahead;
    logic             data_ahead;
    logic             conflict;
    logic             open;
    banks_ahead  = '0;
    pairs_ahead  = '0;
    data_ahead   = 1'b0;
    open         = issue_allowed;
    issued_count = '0;
    for (int i = 0; i < LANES; i++) begin
      slot_t slot;
      slot               = window_slot[i];
      window_banks[i]    = slot.banks;
      window_data[i]     = slot.kind == LANE_DATA;
      window_pairs[i]    = {(slot.kind == LANE_QUARTER) && slot.quarter[0],
                            (slot.kind == LANE_QUARTER) && !slot.quarter[0]};
      header_ahead[i]    = data_ahead;
      conflict           = (|(slot.banks & banks_ahead))
                        || (|(window_pairs[i] & pairs_ahead))
                        || (window_data[i] && (data_ahead || !header_open));
      issue[i]           = open && window_valid[i] && !conflict;
      open               = open && !(window_valid[i] && conflict);
      if (window_valid[i]) begin
        banks_ahead = banks_ahead | slot.banks;
        pairs_ahead = pairs_ahead | window_pairs[i];
        data_ahead  = data_ahead || window_data[i];
      end
      issued_count = issued_count + 3'(issue[i]);
    end
  end

  // --------------------------------------------------------------------------
  // Tracker lookup
  // --------------------------------------------------------------------------

  logic [BANKS-1:0]      bank_used;
  logic [BANKS-1:0][1:0] bank_user;

  // The first window slot that needs a bank is its only possible user in
  // this cycle, whether or not it issues.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_used[b] = 1'b0;
      bank_user[b] = '0;
      for (int i = LANES - 1; i >= 0; i--) begin
        logic [BANKS-1:0] banks;
        banks = window_banks[i];
        if (window_valid[i] && banks[b]) begin
          bank_used[b] = 1'b1;
          bank_user[b] = 2'(i);
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      slot_t                 user;
      logic [LOCAL_ID_W-1:0] id;
      logic [1:0]            rank;
      user                = window_slot[bank_user[b]];
      id                  = user.data[HDR_ID_LO +: LOCAL_ID_W];
      rank                = user.second ? 2'(b) : 2'(b) - id[1:0];
      bank_active[b]      = bank_used[b] && issue[bank_user[b]];
      bank_row[b]         = (2'(b) < id[1:0]) ? id[7:2] + ROW_W'(1) : id[7:2];
      bank_expect_data[b] = user.kind == LANE_DATA;
      bank_state[b]       = user.data[HDR_STATE_HI:HDR_STATE_LO];
      bank_order[b]       = {bank_user[b], rank};
    end
  end

  // --------------------------------------------------------------------------
  // Line allocation and quarter writes
  // --------------------------------------------------------------------------

  // An issued DATA header takes the next free line if one is registered;
  // the tracker checks it in the next cycle and the data buffer takes the
  // line back if the header was bad. Quarter writes therefore never wait for
  // the check. A header that issued without a line is bad, and its quarters
  // are neither written nor marked. A quarter's quarter-written mark needs
  // the check, so a quarter that issues with its header is marked one cycle
  // later, on mark ports 0 and 1 (by SRAM pair), and every other quarter is
  // marked as it issues, on ports 2 and 3.
  logic                       data_issue;
  logic                       recent_header;
  logic                       current_good;
  logic [LINE_IDX_W-1:0]      current_line;
  logic [1:0]                 pair_used;
  logic [1:0][1:0]            pair_user;
  logic [1:0]                 pair_issue;
  logic [1:0]                 pair_same_cycle;
  logic [1:0]                 mark_pending;
  logic [1:0][LINE_IDX_W-1:0] mark_pending_line;
  logic [1:0]                 mark_pending_beat;

  assign data_issue  = |(issue & window_data);
  assign alloc_valid = data_issue && free_line_valid;
  assign check_lined = recent_lined;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pair_used[p] = 1'b0;
      pair_user[p] = '0;
      for (int i = LANES - 1; i >= 0; i--) begin
        logic [1:0] pairs;
        pairs = window_pairs[i];
        if (window_valid[i] && pairs[p]) begin
          pair_used[p] = 1'b1;
          pair_user[p] = 2'(i);
        end
      end
    end
  end

  // A quarter behind a header of the same cycle goes to the line taken now.
  // A quarter of the header issued in the last cycle is written while its
  // check runs, because its line is held until that check ends.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      slot_t user;
      user               = window_slot[pair_user[p]];
      pair_same_cycle[p] = header_ahead[pair_user[p]];
      pair_issue[p]      = pair_used[p] && issue[pair_user[p]];
      write_valid[p]     = pair_issue[p] && (pair_same_cycle[p] ? free_line_valid
                                                             : (recent_header ? recent_lined : current_good));
      write_line[p]      = pair_same_cycle[p] ? free_line : current_line;
      write_beat[p]      = user.quarter[1];
      write_data[p]      = '0;
      for (int i = 0; i < LANES; i++) begin
        slot_t hop;
        slot_t staged;
        hop           = hop_slot[i];
        staged        = bank_read_slot[2'(stage_head[1:0] + 2'(i))];
        write_data[p] = write_data[p]
                      | (hop.data & {SLOT_W{stage_empty && (pair_user[p] == 2'(i))}})
                      | (staged.data & {SLOT_W{!stage_empty && (pair_user[p] == 2'(i))}});
      end
      mark_valid[p]     = mark_pending[p] && check_good;
      mark_line[p]      = mark_pending_line[p];
      mark_beat[p]      = mark_pending_beat[p];
      mark_valid[2 + p] = pair_issue[p] && !pair_same_cycle[p] && (recent_header ? check_good : current_good);
      mark_line[2 + p]  = current_line;
      mark_beat[2 + p]  = write_beat[p];
    end
  end

  always_ff @(posedge clk) begin
    if (data_issue) begin
      current_line <= free_line;
    end
    mark_pending_line <= write_line;
    mark_pending_beat <= write_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_header <= 1'b0;
      recent_lined  <= 1'b0;
      current_good  <= 1'b0;
      mark_pending  <= '0;
    end else begin
      recent_header <= data_issue;
      recent_lined  <= alloc_valid;
      mark_pending  <= pair_issue & pair_same_cycle;
      if (check_data) begin
        current_good <= check_good;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Staging pointers and credit lanes
  // --------------------------------------------------------------------------

  // Every state that follows from the issue count is prepared from registers
  // for each possible count, and the late count only selects one. The
  // staging credits are owed from reset and returned, with those of issued
  // slots, at most four a cycle. The first return waits a few cycles,
  // because the reset synchronizers of the two levels can release one cycle
  // apart.
  typedef struct packed {
    logic [STAGE_PTR_W-1:0]           head;
    logic [STAGE_CNT_W-1:0]           count;
    logic                             empty;
    logic [LANES-1:0]                 fill;
    logic [BANKS-1:0][STAGE_ROWS-1:0] rows;
    logic [OWED_W-1:0]                owed;
    logic [CREDIT_W-1:0]              returned;
  } stage_state_t;

  logic [START_W-1:0] start_wait;
  logic [OWED_W-1:0]  credits_owed;
  logic [LANES:0]     issued_exactly;
  stage_state_t       next_state;

  assign issued_exactly = (LANES + 1)'(1) << issued_count;

  always_comb begin
    next_state = '0;
    for (int k = 0; k <= LANES; k++) begin
      stage_state_t      after;
      logic [LANES-1:0]  fill;
      logic [OWED_W-1:0] due;
      after.head  = stage_head + STAGE_PTR_W'(k);
      after.count = stage_count + STAGE_CNT_W'(taken_count) - STAGE_CNT_W'(k);
      after.empty = after.count == '0;
      for (int i = 0; i < LANES; i++) begin
        fill[i] = after.count > STAGE_CNT_W'(i);
      end
      after.fill = fill;
      after.rows = read_rows(after.head);
      due        = credits_owed + OWED_W'(k);
      if (start_wait != START_W'(START_DELAY)) begin
        after.returned = '0;
      end else if (due > OWED_W'(LANES)) begin
        after.returned = CREDIT_W'(LANES);
      end else begin
        after.returned = CREDIT_W'(due);
      end
      after.owed = due - OWED_W'(after.returned);
      next_state = next_state | (after & {$bits(stage_state_t){issued_exactly[k]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_head    <= '0;
      stage_tail    <= '0;
      stage_count   <= '0;
      stage_empty   <= 1'b1;
      stage_fill    <= '0;
      bank_read_row <= read_rows('0);
      start_wait    <= '0;
      credits_owed  <= OWED_W'(STAGE_DEPTH);
      credit_out    <= '0;
    end else begin
      stage_head    <= next_state.head;
      stage_tail    <= stage_tail + STAGE_PTR_W'(taken_count);
      stage_count   <= next_state.count;
      stage_empty   <= next_state.empty;
      stage_fill    <= next_state.fill;
      bank_read_row <= next_state.rows;
      if (start_wait != START_W'(START_DELAY)) begin
        start_wait <= start_wait + START_W'(1);
      end
      credits_owed  <= next_state.owed;
      credit_out    <= {credit_in[CREDIT_BUS_W-CREDIT_W-1:0], next_state.returned};
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n) stage_count <= STAGE_CNT_W'(STAGE_DEPTH));

  // a header that issued without a line is never found outstanding
  assert property (@(posedge clk) disable iff (!rst_n) !(recent_header && !recent_lined && check_good));

endmodule
