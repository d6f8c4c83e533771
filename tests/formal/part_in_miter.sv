// ============================================================================
// part_in_miter.sv   Partition input unit before and after, ports compared
// ============================================================================

module part_in_miter
  import rdu_pkg::*;
#(
  localparam int BANKS = 4,
  localparam int ROW_W = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [BUS_W-1:0]        fwd_in,
  input  logic [CREDIT_BUS_W-1:0] credit_in,
  input  logic                    issue_allowed,
  input  logic                    check_data,
  input  logic                    check_good,
  input  logic                    free_line_valid,
  input  logic [LINE_IDX_W-1:0]   free_line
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
  // Both revisions on the same inputs
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [BUS_W-1:0]              fwd_out;
    logic [CREDIT_BUS_W-1:0]       credit_out;
    logic [BANKS-1:0]              bank_active;
    logic [BANKS-1:0][ROW_W-1:0]   bank_row;
    logic [BANKS-1:0]              bank_expect_data;
    logic [BANKS-1:0][3:0]         bank_order;
    logic [BANKS-1:0][STATE_W-1:0] bank_state;
    logic                          alloc_valid;
    logic [1:0]                    write_valid;
    logic [1:0][LINE_IDX_W-1:0]    write_line;
    logic [1:0]                    write_beat;
    logic [1:0][SLOT_W-1:0]        write_data;
    logic [3:0]                    mark_valid;
    logic [3:0][LINE_IDX_W-1:0]    mark_line;
    logic [3:0]                    mark_beat;
  } ports_t;

  ports_t ports_before;
  ports_t ports_after;

  // Scan shift is out of the comparison: with scan_en high every gated
  // register loads, and the flip-flops then shift instead.
  rdu_part_in_before u_before (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (1'b0),
    .fwd_in           (fwd_in),
    .fwd_out          (ports_before.fwd_out),
    .credit_in        (credit_in),
    .credit_out       (ports_before.credit_out),
    .issue_allowed    (issue_allowed),
    .bank_active      (ports_before.bank_active),
    .bank_row         (ports_before.bank_row),
    .bank_expect_data (ports_before.bank_expect_data),
    .bank_order       (ports_before.bank_order),
    .bank_state       (ports_before.bank_state),
    .check_data       (check_data),
    .check_good       (check_good),
    .free_line_valid  (free_line_valid),
    .free_line        (free_line),
    .alloc_valid      (ports_before.alloc_valid),
    .write_valid      (ports_before.write_valid),
    .write_line       (ports_before.write_line),
    .write_beat       (ports_before.write_beat),
    .write_data       (ports_before.write_data),
    .mark_valid       (ports_before.mark_valid),
    .mark_line        (ports_before.mark_line),
    .mark_beat        (ports_before.mark_beat)
  );

  rdu_part_in u_after (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (1'b0),
    .fwd_in           (fwd_in),
    .fwd_out          (ports_after.fwd_out),
    .credit_in        (credit_in),
    .credit_out       (ports_after.credit_out),
    .issue_allowed    (issue_allowed),
    .bank_active      (ports_after.bank_active),
    .bank_row         (ports_after.bank_row),
    .bank_expect_data (ports_after.bank_expect_data),
    .bank_order       (ports_after.bank_order),
    .bank_state       (ports_after.bank_state),
    .check_data       (check_data),
    .check_good       (check_good),
    .free_line_valid  (free_line_valid),
    .free_line        (free_line),
    .lines_exhausted  (1'b0),
    .alloc_valid      (ports_after.alloc_valid),
    .write_valid      (ports_after.write_valid),
    .write_line       (ports_after.write_line),
    .write_beat       (ports_after.write_beat),
    .write_data       (ports_after.write_data),
    .mark_valid       (ports_after.mark_valid),
    .mark_line        (ports_after.mark_line),
    .mark_beat        (ports_after.mark_beat)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_comb begin
    if (started) begin
      assert (ports_before == ports_after);
    end
  end

  // staging full, so that the depth reaches every stall
  always_comb begin
    if (started) begin
      cover (u_after.stage_count == 6'(STAGE_DEPTH));
    end
  end

endmodule
