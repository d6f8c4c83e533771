// ============================================================================
// rdu_late_select.sv   Two-way select kept whole through synthesis
// ============================================================================

// The select arrives late from a port. The module boundary is kept, so that
// synthesis cannot move the select ahead of the logic that feeds the inputs.
(* keep_hierarchy *)
module rdu_late_select #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] when_high,
  input  logic [WIDTH-1:0] when_low,
  output logic [WIDTH-1:0] result
);

  assign result = select ? when_high : when_low;

endmodule
