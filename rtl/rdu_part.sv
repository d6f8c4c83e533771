// ============================================================================
// rdu_part.sv   Partition: tracker, writeback table, data buffer, core port
// ============================================================================

module rdu_part
  import rdu_pkg::*;
(
  // clocks and resets
  input  logic                    link_clk,
  input  logic                    link_rst_n,
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,

  // scan
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out,

  // slot bus and credit lanes
  input  logic [BUS_W-1:0]        fwd_in,
  output logic [BUS_W-1:0]        fwd_out,
  input  logic [CREDIT_BUS_W-1:0] credit_in,
  output logic [CREDIT_BUS_W-1:0] credit_out,

  // core port
  output logic                    core_valid,
  input  logic                    core_ready,
  output logic [HEADER_W-1:0]     core_header,
  output logic [BEAT_W-1:0]       core_data,

  // tracker fill
  input  logic                    fill_valid,
  output logic                    fill_ready,
  input  logic [LOCAL_ID_W-1:0]   fill_id,
  input  logic [CORE_W-1:0]       fill_core,
  input  logic [LINE_W-1:0]       fill_line,
  input  logic                    fill_kind,

  // writeback notice
  input  logic                    wbn_valid,
  output logic                    wbn_ready,
  input  logic [LOCAL_ID_W-1:0]   wbn_id,
  input  logic [CORE_W-1:0]       wbn_core,
  input  logic [LINE_W-1:0]       wbn_line,

  // register ring, forward path
  input  logic                    ring_fwd_in_valid,
  input  logic                    ring_fwd_in_write,
  input  logic [RING_NODE_W-1:0]  ring_fwd_in_node,
  input  logic [RING_ADDR_W-1:0]  ring_fwd_in_addr,
  input  logic [RING_DATA_W-1:0]  ring_fwd_in_wdata,
  output logic                    ring_fwd_out_valid,
  output logic                    ring_fwd_out_write,
  output logic [RING_NODE_W-1:0]  ring_fwd_out_node,
  output logic [RING_ADDR_W-1:0]  ring_fwd_out_addr,
  output logic [RING_DATA_W-1:0]  ring_fwd_out_wdata,

  // register ring, return path
  input  logic                    ring_ret_in_valid,
  input  logic                    ring_ret_in_error,
  input  logic [RING_DATA_W-1:0]  ring_ret_in_rdata,
  output logic                    ring_ret_out_valid,
  output logic                    ring_ret_out_error,
  output logic [RING_DATA_W-1:0]  ring_ret_out_rdata
);

  localparam int BANKS        = 4;
  localparam int ROW_W        = 6;
  localparam int PUSH_LANES   = 5;
  localparam int WB_INDEX_W   = $clog2(WB_DEPTH);
  localparam int LINE_COUNT_W = $clog2(LINES + 1);

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic link_reset_n;
  logic ring_reset_n;

  rdu_reset_sync u_link_reset (
    .clk       (link_clk),
    .rst_in_n  (link_rst_n),
    .rst_out_n (link_reset_n)
  );

  rdu_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_reset_n)
  );

  // --------------------------------------------------------------------------
  // Interconnect
  // --------------------------------------------------------------------------

  // issue to tracker
  logic                          issue_allowed;
  logic [BANKS-1:0]              bank_active;
  logic [BANKS-1:0][ROW_W-1:0]   bank_row;
  logic [BANKS-1:0]              bank_expect_data;
  logic [BANKS-1:0][3:0]         bank_order;
  logic [BANKS-1:0][STATE_W-1:0] bank_state;
  logic                          check_data;
  logic                          check_good;
  logic                          check_lined;

  // issue to data buffer
  logic                       free_line_valid;
  logic [LINE_IDX_W-1:0]      free_line;
  logic                       lines_exhausted;
  logic                       alloc_valid;
  logic [1:0]                 write_valid;
  logic [1:0][LINE_IDX_W-1:0] write_line;
  logic [1:0]                 write_beat;
  logic [1:0][SLOT_W-1:0]     write_data;
  logic [3:0]                 mark_valid;
  logic [3:0][LINE_IDX_W-1:0] mark_line;
  logic [3:0]                 mark_beat;
  logic                       drop_valid;
  logic [LINE_IDX_W-1:0]      drop_line;

  // tracker to writeback table
  logic                       wb_alloc_valid;
  logic [LINE_W-1:0]          wb_alloc_line;
  logic [WB_INDEX_W-1:0]      wb_alloc_index;
  logic [2:0]                 wb_retired_count;
  logic [4:0]                 wb_entries_used;
  logic [3:0]                 result_valid;
  logic [3:0][1:0]            result_kind;
  logic [3:0][CORE_W-1:0]     result_core;
  logic [3:0][LINE_W-1:0]     result_line;
  logic [3:0][WB_INDEX_W-1:0] result_wb_index;
  logic [3:0][LOCAL_ID_W-1:0] result_id;
  logic [3:0][STATE_W-1:0]    result_state;
  logic [3:0][LINE_IDX_W-1:0] result_buf_line;
  logic                       result_ready;
  logic                       held_event;

  // writeback table to queues
  logic [CORES-1:0][3:0]                 queue_free;
  logic [PUSH_LANES-1:0]                 push_valid;
  logic [PUSH_LANES-1:0][CORE_W-1:0]     push_core;
  logic [PUSH_LANES-1:0]                 push_is_completion;
  logic [PUSH_LANES-1:0][LINE_IDX_W-1:0] push_buf_line;
  logic [PUSH_LANES-1:0][LOCAL_ID_W-1:0] push_id;
  logic [PUSH_LANES-1:0][STATE_W-1:0]    push_state;

  // queues to data buffer
  logic [LINES-1:0]      line_complete;
  logic                  read_valid;
  logic [LINE_IDX_W-1:0] read_line;
  logic                  read_beat;
  logic [BEAT_W-1:0]     read_data;
  logic                  release_valid;
  logic [LINE_IDX_W-1:0] release_line;

  // status
  logic [LINE_COUNT_W-1:0] lines_reserved;
  logic [2:0]              responses_count;
  logic [2:0]              errors_count;

  // register access
  logic                   reg_valid;
  logic                   reg_write;
  logic [RING_ADDR_W-1:0] reg_addr;
  logic [RING_DATA_W-1:0] reg_wdata;
  logic [RING_DATA_W-1:0] reg_rdata;
  logic                   reg_error;

  // --------------------------------------------------------------------------
  // Hop register, staging and issue
  // --------------------------------------------------------------------------

  rdu_part_in u_part_in (
    .clk              (link_clk),
    .rst_n            (link_reset_n),
    .scan_en          (scan_en),
    .fwd_in           (fwd_in),
    .fwd_out          (fwd_out),
    .credit_in        (credit_in),
    .credit_out       (credit_out),
    .issue_allowed    (issue_allowed),
    .bank_active      (bank_active),
    .bank_row         (bank_row),
    .bank_expect_data (bank_expect_data),
    .bank_order       (bank_order),
    .bank_state       (bank_state),
    .check_data       (check_data),
    .check_good       (check_good),
    .check_lined      (check_lined),
    .free_line_valid  (free_line_valid),
    .free_line        (free_line),
    .lines_exhausted  (lines_exhausted),
    .alloc_valid      (alloc_valid),
    .write_valid      (write_valid),
    .write_line       (write_line),
    .write_beat       (write_beat),
    .write_data       (write_data),
    .mark_valid       (mark_valid),
    .mark_line        (mark_line),
    .mark_beat        (mark_beat)
  );

  // --------------------------------------------------------------------------
  // Tracker
  // --------------------------------------------------------------------------

  rdu_tracker u_tracker (
    .clk              (link_clk),
    .rst_n            (link_reset_n),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_id          (fill_id),
    .fill_core        (fill_core),
    .fill_line        (fill_line),
    .fill_kind        (fill_kind),
    .wbn_valid        (wbn_valid),
    .wbn_ready        (wbn_ready),
    .wbn_id           (wbn_id),
    .wbn_core         (wbn_core),
    .wbn_line         (wbn_line),
    .wb_alloc_valid   (wb_alloc_valid),
    .wb_alloc_line    (wb_alloc_line),
    .wb_alloc_index   (wb_alloc_index),
    .wb_retired_count (wb_retired_count),
    .line_release     (release_valid),
    .lines_reserved   (lines_reserved),
    .bank_active      (bank_active),
    .bank_row         (bank_row),
    .bank_expect_data (bank_expect_data),
    .bank_order       (bank_order),
    .bank_state       (bank_state),
    .read_buf_line    (free_line),
    .issue_allowed    (issue_allowed),
    .check_data       (check_data),
    .check_good       (check_good),
    .drop_valid       (drop_valid),
    .drop_line        (drop_line),
    .responses_count  (responses_count),
    .errors_count     (errors_count),
    .result_valid     (result_valid),
    .result_kind      (result_kind),
    .result_core      (result_core),
    .result_line      (result_line),
    .result_wb_index  (result_wb_index),
    .result_id        (result_id),
    .result_state     (result_state),
    .result_buf_line  (result_buf_line),
    .result_ready     (result_ready)
  );

  // --------------------------------------------------------------------------
  // Writeback table and hold-or-issue decision
  // --------------------------------------------------------------------------

  rdu_wb_table u_wb_table (
    .clk                (link_clk),
    .rst_n              (link_reset_n),
    .alloc_valid        (wb_alloc_valid),
    .alloc_line         (wb_alloc_line),
    .alloc_index        (wb_alloc_index),
    .retired_count      (wb_retired_count),
    .entries_used       (wb_entries_used),
    .result_valid       (result_valid),
    .result_kind        (result_kind),
    .result_core        (result_core),
    .result_line        (result_line),
    .result_wb_index    (result_wb_index),
    .result_id          (result_id),
    .result_state       (result_state),
    .result_buf_line    (result_buf_line),
    .result_ready       (result_ready),
    .held_event         (held_event),
    .queue_free         (queue_free),
    .push_valid         (push_valid),
    .push_core          (push_core),
    .push_is_completion (push_is_completion),
    .push_buf_line      (push_buf_line),
    .push_id            (push_id),
    .push_state         (push_state)
  );

  // --------------------------------------------------------------------------
  // Data buffer
  // --------------------------------------------------------------------------

  rdu_data_buf u_data_buf (
    .clk             (link_clk),
    .rst_n           (link_reset_n),
    .free_line_valid (free_line_valid),
    .free_line       (free_line),
    .lines_exhausted (lines_exhausted),
    .alloc_valid     (alloc_valid),
    .write_valid     (write_valid),
    .write_line      (write_line),
    .write_beat      (write_beat),
    .write_data      (write_data),
    .mark_valid      (mark_valid),
    .mark_line       (mark_line),
    .mark_beat       (mark_beat),
    .read_valid      (read_valid),
    .read_line       (read_line),
    .read_beat       (read_beat),
    .read_data       (read_data),
    .release_valid   (release_valid),
    .release_line    (release_line),
    .drop_valid      (drop_valid && check_lined),
    .drop_line       (drop_line),
    .line_complete   (line_complete)
  );

  // --------------------------------------------------------------------------
  // Per-core queues and core port
  // --------------------------------------------------------------------------

  rdu_core_out u_core_out (
    .clk                (link_clk),
    .rst_n              (link_reset_n),
    .scan_en            (scan_en),
    .push_valid         (push_valid),
    .push_core          (push_core),
    .push_is_completion (push_is_completion),
    .push_buf_line      (push_buf_line),
    .push_id            (push_id),
    .push_state         (push_state),
    .queue_free         (queue_free),
    .line_complete      (line_complete),
    .read_valid         (read_valid),
    .read_line          (read_line),
    .read_beat          (read_beat),
    .read_data          (read_data),
    .release_valid      (release_valid),
    .release_line       (release_line),
    .core_valid         (core_valid),
    .core_ready         (core_ready),
    .core_header        (core_header),
    .core_data          (core_data)
  );

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------

  rdu_ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_reset_n),
    .link_clk      (link_clk),
    .link_rst_n    (link_reset_n),
    .fwd_in_valid  (ring_fwd_in_valid),
    .fwd_in_write  (ring_fwd_in_write),
    .fwd_in_node   (ring_fwd_in_node),
    .fwd_in_addr   (ring_fwd_in_addr),
    .fwd_in_wdata  (ring_fwd_in_wdata),
    .fwd_out_valid (ring_fwd_out_valid),
    .fwd_out_write (ring_fwd_out_write),
    .fwd_out_node  (ring_fwd_out_node),
    .fwd_out_addr  (ring_fwd_out_addr),
    .fwd_out_wdata (ring_fwd_out_wdata),
    .ret_in_valid  (ring_ret_in_valid),
    .ret_in_error  (ring_ret_in_error),
    .ret_in_rdata  (ring_ret_in_rdata),
    .ret_out_valid (ring_ret_out_valid),
    .ret_out_error (ring_ret_out_error),
    .ret_out_rdata (ring_ret_out_rdata),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error)
  );

  rdu_part_regs u_regs (
    .clk             (link_clk),
    .rst_n           (link_reset_n),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error),
    .responses_count (responses_count),
    .errors_count    (errors_count),
    .held_event      (held_event),
    .wb_entries_used (wb_entries_used),
    .lines_reserved  (lines_reserved)
  );

endmodule
