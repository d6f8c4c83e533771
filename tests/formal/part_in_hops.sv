// ============================================================================
// part_in_hops.sv   Slot bus hop tags at the input of partition 3
// ============================================================================

module part_in_hops
  import rdu_pkg::*;
#(
  parameter int UPSTREAM = 3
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

  // The first cycle is a reset, and rst_n is free after it. Every partition
  // releases its reset in the same cycle, because their synchronizers take
  // the same link_rst_n on the same clock.
  logic started = 1'b0;
  logic reset_n;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign reset_n = rst_n && started;

  // --------------------------------------------------------------------------
  // Partitions 0 to UPSTREAM-1 on a free slot bus
  // --------------------------------------------------------------------------

  logic [BUS_W-1:0] bus [UPSTREAM + 1];

  assign bus[0] = fwd_in;

  for (genvar p = 0; p < UPSTREAM; p++) begin : g_part
    rdu_part_in u_part_in (
      .clk              (clk),
      .rst_n            (reset_n),
      .scan_en          (1'b0),
      .fwd_in           (bus[p]),
      .fwd_out          (bus[p + 1]),
      .credit_in        (credit_in),
      .credit_out       (),
      .issue_allowed    (issue_allowed),
      .bank_active      (),
      .bank_row         (),
      .bank_expect_data (),
      .bank_order       (),
      .bank_state       (),
      .check_data       (check_data),
      .check_good       (check_good),
      .free_line_valid  (free_line_valid),
      .free_line        (free_line),
      .lines_exhausted  (1'b0),
      .alloc_valid      (),
      .write_valid      (),
      .write_line       (),
      .write_beat       (),
      .write_data       (),
      .mark_valid       (),
      .mark_line        (),
      .mark_beat        ()
    );
  end

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------

  // A lane that still has its first destination at partition 3 is there
  // with a hop count of zero, so the hop compare of partition 3 always holds.
  always_comb begin
    if (started) begin
      for (int s = 0; s < 4; s++) begin
        if (bus[UPSTREAM][LANE_W*s + LANE_FIRST_VALID]) begin
          assert (bus[UPSTREAM][LANE_W*s + LANE_FIRST_HOPS +: 2] == 2'd0);
        end
      end
    end
  end

  always_comb begin
    if (started) begin
      cover (bus[UPSTREAM][LANE_FIRST_VALID]);
    end
  end

endmodule
