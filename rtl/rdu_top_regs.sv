// ============================================================================
// rdu_top_regs.sv   Top node registers and counters
// ============================================================================

module rdu_top_regs
  import rdu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // ring access
  input  logic                   reg_valid,
  input  logic                   reg_write,
  input  logic [RING_ADDR_W-1:0] reg_addr,
  input  logic [RING_DATA_W-1:0] reg_wdata,
  output logic [RING_DATA_W-1:0] reg_rdata,
  output logic                   reg_error,

  // events and status
  input  logic                   flit_taken,
  input  logic [2:0]             drops_taken,
  input  logic [6:0]             ingress_flits
);

  logic [RING_DATA_W-1:0] scratch;
  logic [RING_DATA_W-1:0] flit_count;
  logic [RING_DATA_W-1:0] drop_count;

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (reg_valid && reg_write && (reg_addr == REG_SCRATCH)) begin
      scratch <= reg_wdata;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_count <= '0;
      drop_count <= '0;
    end else begin
      flit_count <= flit_count + RING_DATA_W'(flit_taken);
      drop_count <= drop_count + RING_DATA_W'(drops_taken);
    end
  end

  // read mux
  always_comb begin
    reg_rdata = '0;
    reg_error = reg_write;
    case (reg_addr)
      REG_ID:      reg_rdata = TOP_ID_VALUE;
      REG_SCRATCH: begin
        reg_rdata = scratch;
        reg_error = 1'b0;
      end
      REG_FLITS:   reg_rdata = flit_count;
      REG_DROPS:   reg_rdata = drop_count;
      REG_STATUS:  reg_rdata = RING_DATA_W'(ingress_flits);
      default:     reg_error = 1'b1;
    endcase
  end

endmodule
