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

endmodule
