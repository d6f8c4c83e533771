// ============================================================================
// rdu_tracker_equiv.sv   One tracker revision with its reset and covers
// ============================================================================

module rdu_tracker_revision
  import rdu_pkg::*;
#(
  parameter  bit CURRENT      = 1'b1,
  localparam int BANKS        = 4,
  localparam int ROW_W        = 6,
  localparam int WB_INDEX_W   = $clog2(WB_DEPTH),
  localparam int LINE_COUNT_W = $clog2(LINES + 1)
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              fill_valid,
  output logic                              fill_ready,
  input  logic [LOCAL_ID_W-1:0]             fill_id,
  input  logic [CORE_W-1:0]                 fill_core,
  input  logic [LINE_W-1:0]                 fill_line,
  input  logic                              fill_kind,

  input  logic                              wbn_valid,
  output logic                              wbn_ready,
  input  logic [LOCAL_ID_W-1:0]             wbn_id,
  input  logic [CORE_W-1:0]                 wbn_core,
  input  logic [LINE_W-1:0]                 wbn_line,

  output logic                              wb_alloc_valid,
  output logic [LINE_W-1:0]                 wb_alloc_line,
  input  logic [WB_INDEX_W-1:0]             wb_alloc_index,
  input  logic [2:0]                        wb_retired_count,

  input  logic                              line_release,
  output logic [LINE_COUNT_W-1:0]           lines_reserved,

  input  logic [BANKS-1:0]                  bank_active,
  input  logic [BANKS-1:0][ROW_W-1:0]       bank_row,
  input  logic [BANKS-1:0]                  bank_expect_data,
  input  logic [BANKS-1:0][3:0]             bank_order,
  input  logic [BANKS-1:0][STATE_W-1:0]     bank_state,
  input  logic [LINE_IDX_W-1:0]             read_buf_line,
  output logic                              issue_allowed,

  output logic                              check_data,
  output logic                              check_good,
  output logic                              drop_valid,
  output logic [LINE_IDX_W-1:0]             drop_line,
  output logic [2:0]                        responses_count,
  output logic [2:0]                        errors_count,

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

  // --------------------------------------------------------------------------
  // Tracker
  // --------------------------------------------------------------------------

  // Both branches carry one label, so that the two revisions flatten to the
  // same names and the proof can match their signals.
  if (CURRENT) begin : g_revision
    rdu_tracker u_tracker (.*);
  end else begin : g_revision
    rdu_tracker_before u_tracker (.*);
  end

  // --------------------------------------------------------------------------
  // Reset in the first cycle
  // --------------------------------------------------------------------------

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // --------------------------------------------------------------------------
  // Views matched between the revisions
  // --------------------------------------------------------------------------

  // The fill entries, the fill event fields and the SRAM write ports may
  // differ between the revisions while they are unused. These views show them
  // only while they are used, and the proof compares the views instead. The
  // second notice entry is held as an array in one revision and as a vector
  // in the other, so it is named here to be matched.
  localparam int FILL_W   = LOCAL_ID_W + CORE_W + LINE_W + 1;
  localparam int NOTICE_W = LOCAL_ID_W + CORE_W + LINE_W;
  localparam int WRITE_W  = ROW_W + 64;

  (* keep *) logic [FILL_W-1:0]             fill_head_view;
  (* keep *) logic [FILL_W-1:0]             fill_tail_view;
  (* keep *) logic [LOCAL_ID_W:0]           fill_event_view;
  (* keep *) logic [BANKS-1:0][WRITE_W-1:0] write_view;
  (* keep *) logic [NOTICE_W-1:0]           notice_tail_view;

  assign fill_head_view  = (g_revision.u_tracker.fill_count != 2'd0) ? g_revision.u_tracker.fill_skid[0] : '0;
  assign fill_tail_view  = (g_revision.u_tracker.fill_count == 2'd2) ? g_revision.u_tracker.fill_skid[1] : '0;
  assign fill_event_view = g_revision.u_tracker.fill_event
                         ? {g_revision.u_tracker.fill_event_id, g_revision.u_tracker.fill_event_kind}
                         : '0;

  assign notice_tail_view = g_revision.u_tracker.notice_skid[1];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign write_view[b] = g_revision.u_tracker.g_bank[b].u_sram.write_en
                         ? {g_revision.u_tracker.g_bank[b].u_sram.write_addr, g_revision.u_tracker.g_bank[b].u_sram.write_data}
                         : '0;
  end

  // skid counts in reach
  always_comb begin
    if (!first) begin
      assert (g_revision.u_tracker.fill_count != 2'd3);
      assert (g_revision.u_tracker.notice_count != 2'd3);
      assert (!fill_ready || (g_revision.u_tracker.fill_count != 2'd2));
      assert (!wbn_ready || (g_revision.u_tracker.notice_count != 2'd2));
    end
  end

  // --------------------------------------------------------------------------
  // Limits reached within the depth
  // --------------------------------------------------------------------------

  if (CURRENT) begin : g_cover
    always_comb begin
      if (!first && rst_n) begin
        cover (g_revision.u_tracker.fill_count == 2'd2);
        cover (g_revision.u_tracker.notice_count == 2'd2);
        cover ((g_revision.u_tracker.wb_reserved == WB_DEPTH) && !wbn_ready);
        cover ((lines_reserved == LINE_COUNT_W'(LINES)) && !fill_ready);
      end
    end
  end

`ifdef TRACKER_LIMITS
  // The limit covers run on a fixed drive: a read fill to a new ID and a
  // notice to ID 255 in every cycle, and nothing given back, so that the
  // limits are reached by accepted fills and notices alone.
  logic [LOCAL_ID_W-1:0] fill_sequence;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_sequence <= '0;
    end else begin
      fill_sequence <= fill_sequence + LOCAL_ID_W'(fill_valid && fill_ready);
    end
  end

  always_comb begin
    if (!first) begin
      assume (rst_n);
      assume (fill_valid && !fill_kind && (fill_id == fill_sequence));
      assume (wbn_valid && (wbn_id == '1));
      assume (!line_release && (wb_retired_count == 3'd0));
      assume ((bank_active == '0) && result_ready);
    end
  end
`endif

endmodule
