// ============================================================================
// tulcea_rdu.sv   Tulcea-RDU top level, one link's response unpacker
// ============================================================================

module tulcea_rdu
  import rdu_pkg::*;
(
  // clocks and resets
  input  logic                   link_clk,
  input  logic                   link_rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  // scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // link receive
  input  logic [FLIT_W-1:0]      link_flit,
  input  logic                   link_valid,
  output logic                   link_credit,

  // register ring
  input  logic                   ring_in_valid,
  output logic                   ring_in_ready,
  input  logic                   ring_in_write,
  input  logic [RING_NODE_W-1:0] ring_in_node,
  input  logic [RING_ADDR_W-1:0] ring_in_addr,
  input  logic [RING_DATA_W-1:0] ring_in_wdata,
  output logic                   ring_out_valid,
  output logic                   ring_out_error,
  output logic [RING_DATA_W-1:0] ring_out_rdata,

  // core group 0
  output logic                   core0_valid,
  input  logic                   core0_ready,
  output logic [HEADER_W-1:0]    core0_header,
  output logic [BEAT_W-1:0]      core0_data,
  input  logic                   fill0_valid,
  output logic                   fill0_ready,
  input  logic [LOCAL_ID_W-1:0]  fill0_id,
  input  logic [CORE_W-1:0]      fill0_core,
  input  logic [LINE_W-1:0]      fill0_line,
  input  logic                   fill0_kind,
  input  logic                   wbn0_valid,
  output logic                   wbn0_ready,
  input  logic [LOCAL_ID_W-1:0]  wbn0_id,
  input  logic [CORE_W-1:0]      wbn0_core,
  input  logic [LINE_W-1:0]      wbn0_line,

  // core group 1
  output logic                   core1_valid,
  input  logic                   core1_ready,
  output logic [HEADER_W-1:0]    core1_header,
  output logic [BEAT_W-1:0]      core1_data,
  input  logic                   fill1_valid,
  output logic                   fill1_ready,
  input  logic [LOCAL_ID_W-1:0]  fill1_id,
  input  logic [CORE_W-1:0]      fill1_core,
  input  logic [LINE_W-1:0]      fill1_line,
  input  logic                   fill1_kind,
  input  logic                   wbn1_valid,
  output logic                   wbn1_ready,
  input  logic [LOCAL_ID_W-1:0]  wbn1_id,
  input  logic [CORE_W-1:0]      wbn1_core,
  input  logic [LINE_W-1:0]      wbn1_line,

  // core group 2
  output logic                   core2_valid,
  input  logic                   core2_ready,
  output logic [HEADER_W-1:0]    core2_header,
  output logic [BEAT_W-1:0]      core2_data,
  input  logic                   fill2_valid,
  output logic                   fill2_ready,
  input  logic [LOCAL_ID_W-1:0]  fill2_id,
  input  logic [CORE_W-1:0]      fill2_core,
  input  logic [LINE_W-1:0]      fill2_line,
  input  logic                   fill2_kind,
  input  logic                   wbn2_valid,
  output logic                   wbn2_ready,
  input  logic [LOCAL_ID_W-1:0]  wbn2_id,
  input  logic [CORE_W-1:0]      wbn2_core,
  input  logic [LINE_W-1:0]      wbn2_line,

  // core group 3
  output logic                   core3_valid,
  input  logic                   core3_ready,
  output logic [HEADER_W-1:0]    core3_header,
  output logic [BEAT_W-1:0]      core3_data,
  input  logic                   fill3_valid,
  output logic                   fill3_ready,
  input  logic [LOCAL_ID_W-1:0]  fill3_id,
  input  logic [CORE_W-1:0]      fill3_core,
  input  logic [LINE_W-1:0]      fill3_line,
  input  logic                   fill3_kind,
  input  logic                   wbn3_valid,
  output logic                   wbn3_ready,
  input  logic [LOCAL_ID_W-1:0]  wbn3_id,
  input  logic [CORE_W-1:0]      wbn3_core,
  input  logic [LINE_W-1:0]      wbn3_line
);

endmodule
