// ============================================================================
// reset_sync_mutant_miter.sv   Reset synchronizer with late assertion against a mutant
// ============================================================================

module reset_sync_mutant_miter (
  input  logic ring_clk,
  input  logic rst_in_n
);

  // --------------------------------------------------------------------------
  // Assertion one ring edge late
  // --------------------------------------------------------------------------

  // The unmutated unit sees the reset fall at the first ring edge that finds
  // it already low, and rise as the input rises. An edge in the same step as
  // the fall does not count, since it samples the input from before it.
  logic edge_in_reset;
  logic late_rst_n;

  always_ff @(posedge ring_clk or posedge rst_in_n) begin
    if (rst_in_n) begin
      edge_in_reset <= 1'b0;
    end else begin
      edge_in_reset <= !rst_in_n;
    end
  end

  assign late_rst_n = rst_in_n || !edge_in_reset;

  // --------------------------------------------------------------------------
  // Both units
  // --------------------------------------------------------------------------

  logic out_before;
  logic out_after;

  rdu_reset_sync u_before (
    .clk       (ring_clk),
    .rst_in_n  (late_rst_n),
    .rst_out_n (out_before)
  );

  rdu_reset_sync_mutant u_after (
    .clk       (ring_clk),
    .rst_in_n  (rst_in_n),
    .rst_out_n (out_after)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The ring nodes reset synchronously, so each unit is compared as the
  // nodes sample it at a ring edge.
  logic sampled_before = 1'b0;
  logic sampled_after  = 1'b0;

  always_ff @(posedge ring_clk) begin
    sampled_before <= out_before;
    sampled_after  <= out_after;
  end

  always_comb begin
    assert (sampled_before == sampled_after);
  end

  // a reset seen by both units after the input has risen
  always_comb begin
    cover (!sampled_before && !sampled_after && rst_in_n);
  end

endmodule
