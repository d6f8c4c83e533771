// ============================================================================
// xcheck_top_tb.sv   Top-level netlist: no unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_top_tb;

  import rdu_pkg::*;

  `include "xcheck_common.svh"

  // link receive
  logic [FLIT_W-1:0]       link_flit  = '0;
  logic                    link_valid = 1'b0;
  wire                     link_credit;

  // register ring
  logic                    ring_in_valid = 1'b0;
  wire                     ring_in_ready;
  logic                    ring_in_write = 1'b0;
  logic [RING_NODE_W-1:0]  ring_in_node  = '0;
  logic [RING_ADDR_W-1:0]  ring_in_addr  = '0;
  logic [RING_DATA_W-1:0]  ring_in_wdata = '0;
  wire                     ring_out_valid;
  wire                     ring_out_error;
  wire  [RING_DATA_W-1:0]  ring_out_rdata;

  // core group 0
  wire                     core0_valid;
  logic                    core0_ready = 1'b1;
  wire  [HEADER_W-1:0]     core0_header;
  wire  [BEAT_W-1:0]       core0_data;
`ifdef XCHECK_OPEN_INPUT
  wire                     fill0_valid;
`else
  logic                    fill0_valid = 1'b0;
`endif
  wire                     fill0_ready;
  logic [LOCAL_ID_W-1:0]   fill0_id    = '0;
  logic [CORE_W-1:0]       fill0_core  = '0;
  logic [LINE_W-1:0]       fill0_line  = '0;
  logic                    fill0_kind  = 1'b0;
  logic                    wbn0_valid  = 1'b0;
  wire                     wbn0_ready;
  logic [LOCAL_ID_W-1:0]   wbn0_id     = '0;
  logic [CORE_W-1:0]       wbn0_core   = '0;
  logic [LINE_W-1:0]       wbn0_line   = '0;

  // core group 1
  wire                     core1_valid;
  logic                    core1_ready = 1'b1;
  wire  [HEADER_W-1:0]     core1_header;
  wire  [BEAT_W-1:0]       core1_data;
  logic                    fill1_valid = 1'b0;
  wire                     fill1_ready;
  logic [LOCAL_ID_W-1:0]   fill1_id    = '0;
  logic [CORE_W-1:0]       fill1_core  = '0;
  logic [LINE_W-1:0]       fill1_line  = '0;
  logic                    fill1_kind  = 1'b0;
  logic                    wbn1_valid  = 1'b0;
  wire                     wbn1_ready;
  logic [LOCAL_ID_W-1:0]   wbn1_id     = '0;
  logic [CORE_W-1:0]       wbn1_core   = '0;
  logic [LINE_W-1:0]       wbn1_line   = '0;

  // core group 2
  wire                     core2_valid;
  logic                    core2_ready = 1'b1;
  wire  [HEADER_W-1:0]     core2_header;
  wire  [BEAT_W-1:0]       core2_data;
  logic                    fill2_valid = 1'b0;
  wire                     fill2_ready;
  logic [LOCAL_ID_W-1:0]   fill2_id    = '0;
  logic [CORE_W-1:0]       fill2_core  = '0;
  logic [LINE_W-1:0]       fill2_line  = '0;
  logic                    fill2_kind  = 1'b0;
  logic                    wbn2_valid  = 1'b0;
  wire                     wbn2_ready;
  logic [LOCAL_ID_W-1:0]   wbn2_id     = '0;
  logic [CORE_W-1:0]       wbn2_core   = '0;
  logic [LINE_W-1:0]       wbn2_line   = '0;

  // core group 3
  wire                     core3_valid;
  logic                    core3_ready = 1'b1;
  wire  [HEADER_W-1:0]     core3_header;
  wire  [BEAT_W-1:0]       core3_data;
  logic                    fill3_valid = 1'b0;
  wire                     fill3_ready;
  logic [LOCAL_ID_W-1:0]   fill3_id    = '0;
  logic [CORE_W-1:0]       fill3_core  = '0;
  logic [LINE_W-1:0]       fill3_line  = '0;
  logic                    fill3_kind  = 1'b0;
  logic                    wbn3_valid  = 1'b0;
  wire                     wbn3_ready;
  logic [LOCAL_ID_W-1:0]   wbn3_id     = '0;
  logic [CORE_W-1:0]       wbn3_core   = '0;
  logic [LINE_W-1:0]       wbn3_line   = '0;

  tulcea_rdu dut (.*);

  // control outputs
  task automatic check_outputs();
    check("link_credit",    link_credit,    1);
    check("ring_in_ready",  ring_in_ready,  1);
    check("ring_out_valid", ring_out_valid, 1);
    check("ring_out_error", ring_out_error, 1);
    check("core0_valid",  core0_valid,  1);
    check("fill0_ready",  fill0_ready,  1);
    check("wbn0_ready",   wbn0_ready,   1);
    check("core1_valid",  core1_valid,  1);
    check("fill1_ready",  fill1_ready,  1);
    check("wbn1_ready",   wbn1_ready,   1);
    check("core2_valid",  core2_valid,  1);
    check("fill2_ready",  fill2_ready,  1);
    check("wbn2_ready",   wbn2_ready,   1);
    check("core3_valid",  core3_valid,  1);
    check("fill3_ready",  fill3_ready,  1);
    check("wbn3_ready",   wbn3_ready,   1);
  endtask

  task automatic show_outputs();
    $display("OUTPUTS link_credit %b ring_in_ready %b ring_out_valid %b ring_out_error %b",
             link_credit, ring_in_ready, ring_out_valid, ring_out_error);
    $display("OUTPUTS core_valid %b%b%b%b fill_ready %b%b%b%b wbn_ready %b%b%b%b (groups 3 to 0)",
             core3_valid, core2_valid, core1_valid, core0_valid,
             fill3_ready, fill2_ready, fill1_ready, fill0_ready,
             wbn3_ready, wbn2_ready, wbn1_ready, wbn0_ready);
  endtask

endmodule
