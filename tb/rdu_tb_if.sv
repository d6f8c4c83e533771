// ============================================================================
// rdu_tb_if.sv   Testbench signals of the Tulcea-RDU ports
// ============================================================================

interface rdu_tb_if;

  // clocks and resets
  // Both resets start high and the bench pulls them low at time zero: the
  // reset synchronizers clear on the falling edge, and a reset that is low
  // from the start gives no edge, so a gate-level run from random or all-ones
  // flip-flops would leave them set until the first clock edge.
  logic         link_clk   = 1'b0;
  logic         ring_clk   = 1'b0;
  logic         link_rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;

  // scan
  logic         scan_en    = 1'b0;
  logic [7:0]   scan_in    = '0;
  logic [7:0]   scan_out;

  // link
  logic [511:0] link_flit  = '0;
  logic         link_valid = 1'b0;
  logic         link_credit;

  // ring
  logic         ring_in_valid = 1'b0;
  logic         ring_in_ready;
  logic         ring_in_write;
  logic [2:0]   ring_in_node;
  logic [5:0]   ring_in_addr;
  logic [31:0]  ring_in_wdata;
  logic         ring_out_valid;
  logic         ring_out_error;
  logic [31:0]  ring_out_rdata;

  // core groups
  logic         core_valid  [4];
  logic         core_ready  [4] = '{default: 1'b0};
  logic [31:0]  core_header [4];
  logic [255:0] core_data   [4];
  logic         fill_valid  [4] = '{default: 1'b0};
  logic         fill_ready  [4];
  logic [7:0]   fill_id     [4];
  logic [3:0]   fill_core   [4];
  logic [45:0]  fill_line   [4];
  logic         fill_kind   [4];
  logic         wbn_valid   [4] = '{default: 1'b0};
  logic         wbn_ready   [4];
  logic [7:0]   wbn_id      [4];
  logic [3:0]   wbn_core    [4];
  logic [45:0]  wbn_line    [4];

endinterface
