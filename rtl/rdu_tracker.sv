// ============================================================================
// rdu_tracker.sv   Transaction tracker, fill and notice ports, results
// ============================================================================

module rdu_tracker
  import rdu_pkg::*;
#(
  localparam int BANKS        = 4,
  localparam int ROW_W        = 6,
  localparam int WB_INDEX_W   = $clog2(WB_DEPTH),
  localparam int LINE_COUNT_W = $clog2(LINES + 1)
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // tracker fill
  input  logic                              fill_valid,
  output logic                              fill_ready,
  input  logic [LOCAL_ID_W-1:0]             fill_id,
  input  logic [CORE_W-1:0]                 fill_core,
  input  logic [LINE_W-1:0]                 fill_line,
  input  logic                              fill_kind,

  // writeback notice
  input  logic                              wbn_valid,
  output logic                              wbn_ready,
  input  logic [LOCAL_ID_W-1:0]             wbn_id,
  input  logic [CORE_W-1:0]                 wbn_core,
  input  logic [LINE_W-1:0]                 wbn_line,

  // writeback table entries
  output logic                              wb_alloc_valid,
  output logic [LINE_W-1:0]                 wb_alloc_line,
  input  logic [WB_INDEX_W-1:0]             wb_alloc_index,
  input  logic [2:0]                        wb_retired_count,

  // data buffer line reservations
  input  logic                              line_release,
  output logic [LINE_COUNT_W-1:0]           lines_reserved,

  // reads at issue
  input  logic [BANKS-1:0]                  bank_active,
  input  logic [BANKS-1:0][ROW_W-1:0]       bank_row,
  input  logic [BANKS-1:0]                  bank_expect_data,
  input  logic [BANKS-1:0][3:0]             bank_order,
  input  logic [BANKS-1:0][STATE_W-1:0]     bank_state,
  input  logic [LINE_IDX_W-1:0]             read_buf_line,
  output logic                              issue_allowed,

  // check, one cycle after issue
  output logic                              check_data,
  output logic                              check_good,
  output logic                              drop_valid,
  output logic [LINE_IDX_W-1:0]             drop_line,
  output logic [2:0]                        responses_count,
  output logic [2:0]                        errors_count,

  // results to the writeback table, lane 0 oldest
  output logic [3:0]                        result_valid,
  output logic [3:0][1:0]                   result_kind,
  output logic [3:0][CORE_W-1:0]            result_core,
  output logic [3:0][LINE_W-1:0]            result_line,
  output logic [3:0][WB_INDEX_W-1:0]        result_wb_index,
  output logic [3:0][LOCAL_ID_W-1:0]        result_id,
  output logic [3:0][STATE_W-1:0]           result_state,
  output logic [3:0][LINE_IDX_W-1:0]        result_buf_line,
  input  logic                              result_ready
);

  localparam int IDS          = 1 << LOCAL_ID_W;
  localparam int ROWS         = 1 << ROW_W;
  localparam int WB_FIELD_W   = 5;
  localparam int WB_COUNT_W   = $clog2(WB_DEPTH + 1);
  localparam int RESULT_SLOTS = 3;

  typedef struct packed {
    logic [63-LINE_W-CORE_W-2-WB_FIELD_W:0] spare;
    logic [WB_FIELD_W-1:0]                  wb_index;
    logic [1:0]                             kind;
    logic [CORE_W-1:0]                      core;
    logic [LINE_W-1:0]                      line;
  } entry_t;

  typedef struct packed {
    logic [LOCAL_ID_W-1:0] id;
    logic [CORE_W-1:0]     core;
    logic [LINE_W-1:0]     line;
    logic                  kind;
  } fill_t;

  typedef struct packed {
    logic [LOCAL_ID_W-1:0] id;
    logic [CORE_W-1:0]     core;
    logic [LINE_W-1:0]     line;
  } notice_t;

  // At most one lane a cycle is a read, so one line field serves all four.
  typedef struct packed {
    logic [3:0][1:0]            kind;
    logic [3:0][CORE_W-1:0]     core;
    logic [3:0][WB_INDEX_W-1:0] wb_index;
    logic [3:0][LOCAL_ID_W-1:0] id;
    logic [3:0][STATE_W-1:0]    state;
    logic [LINE_W-1:0]          line;
    logic [LINE_IDX_W-1:0]      buf_line;
  } result_t;

  // one-hot decode in two halves, so that it maps to a predecoder
  function automatic logic [IDS-1:0] decode_id(input logic                  enable,
                                               input logic [LOCAL_ID_W-1:0] id);
    logic [15:0] high;
    logic [15:0] low;
    high = 16'(enable) << id[7:4];
    low  = 16'(1) << id[3:0];
    for (int n = 0; n < IDS; n++) begin
      decode_id[n] = high[n / 16] && low[n % 16];
    end
  endfunction

  function automatic logic [ROWS-1:0] decode_row(input logic             enable,
                                                 input logic [ROW_W-1:0] row);
    logic [7:0] high;
    logic [7:0] low;
    high = 8'(enable) << row[5:3];
    low  = 8'(1) << row[2:0];
    for (int r = 0; r < ROWS; r++) begin
      decode_row[r] = high[r / 8] && low[r % 8];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Fill and notice skid buffers
  // --------------------------------------------------------------------------

  fill_t      fill_skid [2];
  fill_t      fill_in;
  logic [1:0] fill_count;
  logic [1:0] fill_count_idle;
  logic [1:0] fill_count_push;
  logic [1:0] fill_count_next;
  logic       fill_push;
  logic       fill_pop;

  notice_t    notice_skid [2];
  notice_t    notice_skid_idle [2];
  notice_t    notice_skid_next [2];
  notice_t    notice_in;
  logic [1:0] notice_count;
  logic [1:0] notice_count_idle;
  logic [1:0] notice_count_push;
  logic [1:0] notice_count_next;
  logic [1:0] notice_write;
  logic       notice_push;
  logic       notice_pop;

  assign fill_in           = {fill_id, fill_core, fill_line, fill_kind};
  assign notice_in         = {wbn_id, wbn_core, wbn_line};
  assign fill_push         = fill_valid && fill_ready;
  assign notice_push       = wbn_valid && wbn_ready;
  assign fill_count_idle   = fill_count - 2'(fill_pop);
  assign fill_count_push   = fill_count_idle + 2'd1;
  assign notice_count_idle = notice_count - 2'(notice_pop);
  assign notice_count_push = notice_count_idle + 2'd1;

  // The fill port is written into the free entry in every cycle that has one,
  // and only the count records a push, so fill_valid stays off the entry
  // enables.
  always_ff @(posedge clk) begin
    if (fill_pop) begin
      fill_skid[0] <= fill_skid[1];
    end
    if (fill_count_idle != 2'd2) begin
      fill_skid[1'(fill_count_idle)] <= fill_in;
    end
  end

  // Entry 0 drives wb_alloc_line in every cycle, so the notice entries keep
  // their contents unless a notice is pushed.
  assign notice_skid_idle[0] = notice_pop ? notice_skid[1] : notice_skid[0];
  assign notice_skid_idle[1] = notice_skid[1];

  for (genvar k = 0; k < 2; k++) begin : g_notice_entry
    assign notice_write[k] = notice_push && (1'(notice_count_idle) == 1'(k));

    rdu_late_select #(
      .WIDTH ($bits(notice_t))
    ) u_select (
      .select    (notice_write[k]),
      .when_high (notice_in),
      .when_low  (notice_skid_idle[k]),
      .result    (notice_skid_next[k])
    );
  end

  // --------------------------------------------------------------------------
  // Tracker writes
  // --------------------------------------------------------------------------

  fill_t   fill_head;
  notice_t notice_head;
  logic    fill_first;
  logic    same_bank;
  entry_t  fill_entry;
  entry_t  notice_entry;

  assign fill_head   = fill_skid[0];
  assign notice_head = notice_skid[0];
  assign same_bank   = (fill_count != '0) && (notice_count != '0)
                    && (fill_head.id[1:0] == notice_head.id[1:0]);

  // On one bank the notice goes first. A fill that lost goes first on its
  // next try, so neither port waits more than one cycle for the other.
  assign notice_pop = (notice_count != '0) && !(same_bank && fill_first);
  assign fill_pop   = (fill_count != '0) && !(same_bank && !fill_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_first <= 1'b0;
    end else begin
      fill_first <= (fill_count != '0) && !fill_pop;
    end
  end

  assign wb_alloc_valid = notice_pop;
  assign wb_alloc_line  = notice_head.line;

  always_comb begin
    fill_entry            = '0;
    fill_entry.line       = fill_head.line;
    fill_entry.core       = fill_head.core;
    fill_entry.kind       = fill_head.kind ? TRK_DATALESS : TRK_READ;
    notice_entry          = '0;
    notice_entry.line     = notice_head.line;
    notice_entry.core     = notice_head.core;
    notice_entry.kind     = TRK_WB;
    notice_entry.wb_index = WB_FIELD_W'(wb_alloc_index);
  end

  // --------------------------------------------------------------------------
  // Tracker SRAM banks
  // --------------------------------------------------------------------------

  entry_t [BANKS-1:0]     bank_read_entry;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic             notice_here;
    logic             fill_here;
    logic [ROW_W-1:0] write_row;
    entry_t           write_entry;

    assign notice_here = notice_pop && (notice_head.id[1:0] == 2'(b));
    assign fill_here   = fill_pop && (fill_head.id[1:0] == 2'(b));
    assign write_row   = notice_here ? notice_head.id[7:2] : fill_head.id[7:2];
    assign write_entry = notice_here ? notice_entry : fill_entry;

    rdu_sram_64x64 u_sram (
      .clk        (clk),
      .write_en   (notice_here || fill_here),
      .write_addr (write_row),
      .write_data (write_entry),
      .write_mask ('1),
      .read_en    (bank_active[b]),
      .read_addr  (bank_row[b]),
      .read_data  (bank_read_entry[b])
    );
  end

  // --------------------------------------------------------------------------
  // Issue side registers
  // --------------------------------------------------------------------------

  logic [BANKS-1:0]              side_active;
  logic [BANKS-1:0]              side_expect_data;
  logic [BANKS-1:0][ROW_W-1:0]   side_row;
  logic [BANKS-1:0][STATE_W-1:0] side_state;
  logic [BANKS-1:0][BANKS-1:0]   side_before;
  logic [1:0]                    side_read_bank;
  logic [LINE_IDX_W-1:0]         side_buf_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_active <= '0;
    end else begin
      side_active <= bank_active;
    end
  end

  // The lane order of two banks does not depend on the check, so it is
  // compared here and only counted in the next cycle.
  always_ff @(posedge clk) begin
    side_expect_data <= bank_expect_data;
    side_row         <= bank_row;
    side_state       <= bank_state;
    side_buf_line    <= read_buf_line;
    side_read_bank   <= '0;
    for (int b = 0; b < BANKS; b++) begin
      logic [BANKS-1:0] earlier;
      for (int c = 0; c < BANKS; c++) begin
        earlier[c] = bank_order[c] < bank_order[b];
      end
      side_before[b] <= earlier;
      if (bank_expect_data[b] && bank_active[b]) begin
        side_read_bank <= 2'(b);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outstanding flags and check
  // --------------------------------------------------------------------------

  // Each ID keeps two flags: a read outstanding, or a dataless request or
  // writeback outstanding. The tracker SRAM holds the rest of the entry.
  logic [IDS-1:0]   read_open;
  logic [IDS-1:0]   completion_open;
  logic [BANKS-1:0] good;
  logic [BANKS-1:0] used;
  logic [ROWS-1:0]  row_clear [BANKS];
  logic [IDS-1:0]   clear_select;

  // The check runs in the cycle after issue, beside the SRAM read, on the
  // flags as they were at issue. A fill or notice therefore sets its flag one
  // cycle after its SRAM write, so that a response never finds a flag set
  // without the entry that goes with it.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [ROWS-1:0] row_hit;
      logic            read_hit;
      logic            completion_hit;
      row_hit        = decode_row(1'b1, side_row[b]);
      read_hit       = 1'b0;
      completion_hit = 1'b0;
      for (int r = 0; r < ROWS; r++) begin
        read_hit       = read_hit || (row_hit[r] && read_open[BANKS*r + b]);
        completion_hit = completion_hit || (row_hit[r] && completion_open[BANKS*r + b]);
      end
      good[b]      = side_expect_data[b] ? read_hit : completion_hit;
      used[b]      = side_active[b] && good[b];
      row_clear[b] = row_hit & {ROWS{used[b]}};
    end
    for (int n = 0; n < IDS; n++) begin
      clear_select[n] = row_clear[n % BANKS][n / BANKS];
    end
  end

  assign check_data = |(side_active & side_expect_data);
  assign check_good = |(used & side_expect_data);
  assign drop_valid = check_data && !check_good;
  assign drop_line  = side_buf_line;

  always_comb begin
    responses_count = '0;
    errors_count    = '0;
    for (int b = 0; b < BANKS; b++) begin
      responses_count = responses_count + 3'(used[b]);
      errors_count    = errors_count + 3'(side_active[b] && !good[b]);
    end
  end

  // fill and notice flag events, one cycle after the SRAM write
  logic                  fill_event;
  logic                  notice_event;
  logic [LOCAL_ID_W-1:0] fill_event_id;
  logic [LOCAL_ID_W-1:0] notice_event_id;
  logic                  fill_event_kind;
  logic [IDS-1:0]        fill_select;
  logic [IDS-1:0]        notice_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_event   <= 1'b0;
      notice_event <= 1'b0;
    end else begin
      fill_event   <= fill_pop;
      notice_event <= notice_pop;
    end
  end

  always_ff @(posedge clk) begin
    fill_event_id   <= fill_head.id;
    fill_event_kind <= fill_head.kind;
    notice_event_id <= notice_head.id;
  end

  assign fill_select   = decode_id(fill_event, fill_event_id);
  assign notice_select = decode_id(notice_event, notice_event_id);

  // A fill or notice that meets a response on its ID wins; the response
  // was checked against the flags as they were before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_open       <= '0;
      completion_open <= '0;
    end else begin
      read_open       <= (read_open & ~clear_select & ~notice_select & ~fill_select)
                       | (fill_select & {IDS{!fill_event_kind}});
      completion_open <= (completion_open & ~clear_select & ~fill_select)
                       | (fill_select & {IDS{fill_event_kind}})
                       | notice_select;
    end
  end

  // --------------------------------------------------------------------------
  // Line and entry reservations
  // --------------------------------------------------------------------------

  // A fill or notice that replaces an outstanding read gives back its line,
  // unless the read's own response clears the ID in the same cycle and so
  // keeps the line until beat 1 is read into the output FIFO. The refund is
  // applied a cycle late to keep the check out of fill_ready.
  logic                    fill_replaces_read;
  logic                    notice_replaces_read;
  logic [1:0]              refund_count;
  logic [LINE_COUNT_W-1:0] lines_idle;
  logic [LINE_COUNT_W-1:0] lines_read;
  logic [LINE_COUNT_W-1:0] lines_push;
  logic [LINE_COUNT_W-1:0] lines_reserved_next;
  logic                    fill_ready_idle;
  logic                    fill_ready_read;
  logic                    fill_ready_dataless;
  logic                    fill_ready_push;
  logic                    fill_ready_next;
  logic [WB_COUNT_W-1:0]   wb_reserved;
  logic [WB_COUNT_W:0]     wb_claimed_idle;
  logic [WB_COUNT_W:0]     wb_claimed_push;
  logic [WB_COUNT_W-1:0]   wb_reserved_idle;
  logic [WB_COUNT_W-1:0]   wb_reserved_push;
  logic [WB_COUNT_W-1:0]   wb_reserved_next;
  logic                    wbn_ready_idle;
  logic                    wbn_ready_push;
  logic                    wbn_ready_next;

  function automatic logic cleared_now(input logic [LOCAL_ID_W-1:0]    id,
                                       input logic [BANKS-1:0]         bank_used,
                                       input logic [BANKS-1:0][ROW_W-1:0] rows);
    logic [ROW_W-1:0] row;
    row = rows[id[1:0]];
    return bank_used[id[1:0]] && (row == id[7:2]);
  endfunction

  // Retirements come late from the decision, so the room check compares
  // them against a margin computed from registers.
  function automatic logic wb_room(input logic [WB_COUNT_W:0] claimed,
                                   input logic [2:0]          retired);
    return (claimed < (WB_COUNT_W + 1)'(WB_DEPTH))
        || ((WB_COUNT_W + 1)'(retired) > claimed - (WB_COUNT_W + 1)'(WB_DEPTH));
  endfunction

  assign fill_replaces_read   = fill_event
                             && read_open[fill_event_id]
                             && !cleared_now(fill_event_id, used, side_row);
  assign notice_replaces_read = notice_event
                             && read_open[notice_event_id]
                             && !cleared_now(notice_event_id, used, side_row);

  // line count
  assign lines_idle          = lines_reserved
                             - LINE_COUNT_W'(line_release)
                             - LINE_COUNT_W'(refund_count);
  assign lines_read          = lines_idle + LINE_COUNT_W'(1);
  assign fill_ready_idle     = (lines_idle < LINE_COUNT_W'(LINES)) && (fill_count_idle != 2'd2);
  assign fill_ready_read     = (lines_read < LINE_COUNT_W'(LINES)) && (fill_count_push != 2'd2);
  assign fill_ready_dataless = (lines_idle < LINE_COUNT_W'(LINES)) && (fill_count_push != 2'd2);

  // writeback entry count
  assign wb_claimed_idle  = (WB_COUNT_W + 1)'(wb_reserved);
  assign wb_claimed_push  = wb_claimed_idle + (WB_COUNT_W + 1)'(1);
  assign wb_reserved_idle = WB_COUNT_W'(wb_claimed_idle - (WB_COUNT_W + 1)'(wb_retired_count));
  assign wb_reserved_push = WB_COUNT_W'(wb_claimed_push - (WB_COUNT_W + 1)'(wb_retired_count));
  assign wbn_ready_idle   = wb_room(wb_claimed_idle, wb_retired_count) && (notice_count_idle != 2'd2);
  assign wbn_ready_push   = wb_room(wb_claimed_push, wb_retired_count) && (notice_count_push != 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refund_count <= '0;
    end else begin
      refund_count <= 2'(fill_replaces_read) + 2'(notice_replaces_read);
    end
  end

  // --------------------------------------------------------------------------
  // Port selects
  // --------------------------------------------------------------------------

  // fill_valid, fill_kind and wbn_valid arrive late at the partition pins.
  // Every register that they decide has its next value computed from
  // registers for both outcomes, and the port chooses one in rdu_late_select.
  rdu_late_select #(
    .WIDTH (LINE_COUNT_W + 1)
  ) u_fill_kind_select (
    .select    (fill_kind),
    .when_high ({lines_idle, fill_ready_dataless}),
    .when_low  ({lines_read, fill_ready_read}),
    .result    ({lines_push, fill_ready_push})
  );

  rdu_late_select #(
    .WIDTH (2 + LINE_COUNT_W + 1)
  ) u_fill_select (
    .select    (fill_push),
    .when_high ({fill_count_push, lines_push, fill_ready_push}),
    .when_low  ({fill_count_idle, lines_idle, fill_ready_idle}),
    .result    ({fill_count_next, lines_reserved_next, fill_ready_next})
  );

  rdu_late_select #(
    .WIDTH (2 + WB_COUNT_W + 1)
  ) u_notice_select (
    .select    (notice_push),
    .when_high ({notice_count_push, wb_reserved_push, wbn_ready_push}),
    .when_low  ({notice_count_idle, wb_reserved_idle, wbn_ready_idle}),
    .result    ({notice_count_next, wb_reserved_next, wbn_ready_next})
  );

  always_ff @(posedge clk) begin
    notice_skid <= notice_skid_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count     <= '0;
      notice_count   <= '0;
      lines_reserved <= '0;
      wb_reserved    <= '0;
      fill_ready     <= 1'b0;
      wbn_ready      <= 1'b0;
    end else begin
      fill_count     <= fill_count_next;
      notice_count   <= notice_count_next;
      lines_reserved <= lines_reserved_next;
      wb_reserved    <= wb_reserved_next;
      fill_ready     <= fill_ready_next;
      wbn_ready      <= wbn_ready_next;
    end
  end

  // --------------------------------------------------------------------------
  // Result lanes
  // --------------------------------------------------------------------------

  // Results leave in slot order and, within a packed completion, in ID
  // order; a bank's lane counts the checked banks ahead of it.
  logic [BANKS-1:0][1:0] bank_lane;
  logic [3:0]            incoming_valid;
  logic [3:0][1:0]       lane_bank;
  result_t               incoming;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [BANKS-1:0] earlier;
      earlier      = side_before[b];
      bank_lane[b] = '0;
      for (int c = 0; c < BANKS; c++) begin
        bank_lane[b] = bank_lane[b] + 2'(used[c] && earlier[c]);
      end
    end
    for (int l = 0; l < 4; l++) begin
      incoming_valid[l] = 1'b0;
      lane_bank[l]      = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (used[b] && (bank_lane[b] == 2'(l))) begin
          incoming_valid[l] = 1'b1;
          lane_bank[l]      = 2'(b);
        end
      end
    end
  end

  always_comb begin
    logic [3:0][1:0]            kinds;
    logic [3:0][CORE_W-1:0]     cores;
    logic [3:0][WB_INDEX_W-1:0] wb_indexes;
    logic [3:0][LOCAL_ID_W-1:0] ids;
    logic [3:0][STATE_W-1:0]    states;
    entry_t                     read_entry;
    for (int l = 0; l < 4; l++) begin
      entry_t entry;
      entry         = bank_read_entry[lane_bank[l]];
      kinds[l]      = entry.kind;
      cores[l]      = entry.core;
      wb_indexes[l] = WB_INDEX_W'(entry.wb_index);
      ids[l]        = {side_row[lane_bank[l]], lane_bank[l]};
      states[l]     = side_state[lane_bank[l]];
    end
    read_entry        = bank_read_entry[side_read_bank];
    incoming.kind     = kinds;
    incoming.core     = cores;
    incoming.wb_index = wb_indexes;
    incoming.id       = ids;
    incoming.state    = states;
    incoming.line     = read_entry.line;
    incoming.buf_line = side_buf_line;
  end

  // --------------------------------------------------------------------------
  // Result queue
  // --------------------------------------------------------------------------

  // Three slots: the one presented to the decision and room for the two
  // tracker reads that are in flight when the decision stalls. Issue is
  // held while a third would not fit.
  result_t    result_entry [RESULT_SLOTS];
  logic [3:0] result_lanes [RESULT_SLOTS];
  logic [1:0] result_count;
  logic       result_pop;
  logic       result_push;
  logic [1:0] result_count_next;

  assign result_pop        = (result_count != '0) && result_ready;
  assign result_push       = |incoming_valid;
  assign result_count_next = result_count + 2'(result_push) - 2'(result_pop);

  always_ff @(posedge clk) begin
    if (result_pop) begin
      result_entry[0] <= result_entry[1];
      result_entry[1] <= result_entry[2];
    end
    if (result_push) begin
      result_entry[result_count - 2'(result_pop)] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_count  <= '0;
      issue_allowed <= 1'b0;
      for (int k = 0; k < RESULT_SLOTS; k++) begin
        result_lanes[k] <= '0;
      end
    end else begin
      result_count <= result_count_next;
      if (result_pop) begin
        result_lanes[0] <= result_lanes[1];
        result_lanes[1] <= result_lanes[2];
        result_lanes[2] <= '0;
      end
      if (result_push) begin
        result_lanes[result_count - 2'(result_pop)] <= incoming_valid;
      end
      issue_allowed <= (3'(result_count_next) + 3'(|bank_active)) <= 3'd2;
    end
  end

  result_t          presented;

  assign presented       = result_entry[0];
  assign result_valid    = result_lanes[0];
  assign result_kind     = presented.kind;
  assign result_core     = presented.core;
  assign result_line     = {4{presented.line}};
  assign result_wb_index = presented.wb_index;
  assign result_id       = presented.id;
  assign result_state    = presented.state;
  assign result_buf_line = {4{presented.buf_line}};

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n) result_count_next <= 2'(RESULT_SLOTS));
  assert property (@(posedge clk) disable iff (!rst_n) lines_reserved <= LINE_COUNT_W'(LINES));
  assert property (@(posedge clk) disable iff (!rst_n) wb_reserved <= WB_COUNT_W'(WB_DEPTH));

endmodule
