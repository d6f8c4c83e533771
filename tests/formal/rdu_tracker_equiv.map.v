// ============================================================================
// rdu_tracker_equiv.map.v   Matched signal pair to a shared signal and a check
// ============================================================================

// The current revision reads the previous revision's copy of every matched
// signal, and its own copy is only compared. In the first step, the reset
// cycle, the copies are assumed equal so that registers without a reset
// power up alike in both.
(* techmap_celltype = "$equiv" *)
module rdu_tracker_equiv_check (A, B, Y);
  input  A;
  input  B;
  output Y;

  assign Y = A;

  always @* begin
    if ($initstate) begin
      assume (A == B);
    end else begin
      assert (A == B);
    end
  end
endmodule
