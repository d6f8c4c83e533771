// ============================================================================
// xcheck_part_tb.sv   Partition netlist: no unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_part_tb;

  import rdu_pkg::*;

  `include "xcheck_common.svh"

  // slot bus, credits and core port
  logic [BUS_W-1:0]        fwd_in     = '0;
  wire  [BUS_W-1:0]        fwd_out;
  logic [CREDIT_BUS_W-1:0] credit_in  = '0;
  wire  [CREDIT_BUS_W-1:0] credit_out;
  wire                     core_valid;
  logic                    core_ready = 1'b1;
  wire  [HEADER_W-1:0]     core_header;
  wire  [BEAT_W-1:0]       core_data;

  // tracker fill
`ifdef XCHECK_OPEN_INPUT
  wire                     fill_valid;
`else
  logic                    fill_valid = 1'b0;
`endif
  wire                     fill_ready;
  logic [LOCAL_ID_W-1:0]   fill_id    = '0;
  logic [CORE_W-1:0]       fill_core  = '0;
  logic [LINE_W-1:0]       fill_line  = '0;
  logic                    fill_kind  = 1'b0;

  // writeback notice
  logic                    wbn_valid  = 1'b0;
  wire                     wbn_ready;
  logic [LOCAL_ID_W-1:0]   wbn_id     = '0;
  logic [CORE_W-1:0]       wbn_core   = '0;
  logic [LINE_W-1:0]       wbn_line   = '0;

  // register ring
  logic                    ring_fwd_in_valid  = 1'b0;
  logic                    ring_fwd_in_write  = 1'b0;
  logic [RING_NODE_W-1:0]  ring_fwd_in_node   = '0;
  logic [RING_ADDR_W-1:0]  ring_fwd_in_addr   = '0;
  logic [RING_DATA_W-1:0]  ring_fwd_in_wdata  = '0;
  wire                     ring_fwd_out_valid;
  wire                     ring_fwd_out_write;
  wire  [RING_NODE_W-1:0]  ring_fwd_out_node;
  wire  [RING_ADDR_W-1:0]  ring_fwd_out_addr;
  wire  [RING_DATA_W-1:0]  ring_fwd_out_wdata;
  logic                    ring_ret_in_valid  = 1'b0;
  logic                    ring_ret_in_error  = 1'b0;
  logic [RING_DATA_W-1:0]  ring_ret_in_rdata  = '0;
  wire                     ring_ret_out_valid;
  wire                     ring_ret_out_error;
  wire  [RING_DATA_W-1:0]  ring_ret_out_rdata;

  rdu_part dut (.*);

  // control outputs
  function automatic logic [7:0] lane_valids(logic [BUS_W-1:0] bus);
    logic [7:0] valids;
    for (int s = 0; s < 4; s++) begin
      valids[2*s]   = bus[LANE_W*s + LANE_FIRST_VALID];
      valids[2*s+1] = bus[LANE_W*s + LANE_SECOND_VALID];
    end
    return valids;
  endfunction

  task automatic check_outputs();
    check("core_valid",         core_valid,           1);
    check("fill_ready",         fill_ready,           1);
    check("wbn_ready",          wbn_ready,            1);
    check("credit_out",         credit_out,           CREDIT_BUS_W);
    check("fwd_out valid bits", lane_valids(fwd_out), 8);
    check("ring_fwd_out_valid", ring_fwd_out_valid,   1);
    check("ring_ret_out_valid", ring_ret_out_valid,   1);
    check("ring_ret_out_error", ring_ret_out_error,   1);
  endtask

  task automatic show_outputs();
    $display("OUTPUTS core_valid %b fill_ready %b wbn_ready %b credit_out %b fwd_out valid bits %b",
             core_valid, fill_ready, wbn_ready, credit_out, lane_valids(fwd_out));
    $display("OUTPUTS ring_fwd_out_valid %b ring_ret_out_valid %b ring_ret_out_error %b",
             ring_fwd_out_valid, ring_ret_out_valid, ring_ret_out_error);
  endtask

endmodule
