// ============================================================================
// rdu_link_rx.sv   Link input register and credit return
// ============================================================================

module rdu_link_rx
  import rdu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // link pins
  input  logic [FLIT_W-1:0] link_flit,
  input  logic              link_valid,
  output logic              link_credit,

  // to the ingress buffer
  output logic              flit_valid,
  output logic [FLIT_W-1:0] flit,

  // flit taken by the decoder
  input  logic              pop
);

  localparam int OWED_W = $clog2(LINK_CREDITS + 1);

  logic [OWED_W-1:0] owed;

  // input registers
  // The link pins have about a third of the cycle left, so they feed these
  // flip-flops with nothing but the reset term in front.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= link_valid;
    end
  end

  always_ff @(posedge clk) begin
    flit <= link_flit;
  end

  // credits owed to the link layer
  // The count starts at the full credit pool, so the initial credits and the
  // credits of popped flits leave through the same one-a-cycle path. A pop
  // with nothing owed returns its credit in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= OWED_W'(LINK_CREDITS);
    end else if (owed != '0) begin
      owed <= owed + OWED_W'(pop) - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_credit <= 1'b0;
    end else begin
      link_credit <= pop || (owed != '0);
    end
  end

endmodule
