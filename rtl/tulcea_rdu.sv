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

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic link_reset_n;
  logic ring_reset_n;

  rdu_reset_sync u_link_reset (
    .clk       (link_clk),
    .rst_in_n  (link_rst_n),
    .rst_out_n (link_reset_n)
  );

  rdu_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_reset_n)
  );

  // ==========================================================================
  // Chains through the partitions
  // ==========================================================================

  logic [BUS_W-1:0]        slot_bus       [PARTITIONS];
  logic [CREDIT_BUS_W-1:0] credit_chain   [PARTITIONS+1];
  logic                    ring_fwd_valid [PARTITIONS];
  logic                    ring_fwd_write [PARTITIONS];
  logic [RING_NODE_W-1:0]  ring_fwd_node  [PARTITIONS];
  logic [RING_ADDR_W-1:0]  ring_fwd_addr  [PARTITIONS];
  logic [RING_DATA_W-1:0]  ring_fwd_wdata [PARTITIONS];
  logic                    ring_ret_valid [PARTITIONS+1];
  logic                    ring_ret_error [PARTITIONS+1];
  logic [RING_DATA_W-1:0]  ring_ret_rdata [PARTITIONS+1];
  logic [SCAN_CHAINS-1:0]  scan_chain     [PARTITIONS+1];

  // east ends
  assign credit_chain[PARTITIONS]   = '0;
  assign ring_ret_valid[PARTITIONS] = 1'b0;
  assign ring_ret_error[PARTITIONS] = 1'b0;
  assign ring_ret_rdata[PARTITIONS] = '0;

  // Scan chains run from scan_in through the partitions and end in the top,
  // where the flow stitches them. Until then scan_out is driven low.
  assign scan_chain[0] = scan_in;
  assign scan_out      = '0;

  // ==========================================================================
  // Link receive, ingress buffer and decoder
  // ==========================================================================

  logic                           flit_valid;
  logic [FLIT_W-1:0]              flit;
  logic                           head_valid;
  logic [FLIT_W-1:0]              head_flit;
  logic                           pop;
  logic [6:0]                     ingress_flits;
  logic [PARTITIONS*CREDIT_W-1:0] credit_lanes;
  logic [2:0]                     drops;

  assign credit_lanes = credit_chain[0];

  rdu_link_rx u_link_rx (
    .clk         (link_clk),
    .rst_n       (link_reset_n),
    .link_flit   (link_flit),
    .link_valid  (link_valid),
    .link_credit (link_credit),
    .flit_valid  (flit_valid),
    .flit        (flit),
    .pop         (pop)
  );

  rdu_ingress u_ingress (
    .clk        (link_clk),
    .rst_n      (link_reset_n),
    .scan_en    (scan_en),
    .in_valid   (flit_valid),
    .in_flit    (flit),
    .head_valid (head_valid),
    .head_flit  (head_flit),
    .pop        (pop),
    .flits      (ingress_flits)
  );

  rdu_decode u_decode (
    .clk          (link_clk),
    .rst_n        (link_reset_n),
    .head_valid   (head_valid),
    .head_flit    (head_flit),
    .pop          (pop),
    .credit_lanes (credit_lanes),
    .slot_bus     (slot_bus[0]),
    .drops        (drops)
  );

  // ==========================================================================
  // Register ring entry
  // ==========================================================================

  logic                   ring_ready;
  logic                   ring_busy;
  logic                   ring_busy_next;
  logic                   ring_accept;
  logic                   ring_node_known;
  logic                   ring_reject;
  logic                   node_request;
  logic                   node_ret_valid;
  logic                   node_ret_error;
  logic [RING_DATA_W-1:0] node_ret_rdata;

  // Ready falls with the synchronized reset itself so that no request is
  // taken while the top's node is in reset. The 4 ns ring port budget leaves
  // ample time for this gate.
  assign ring_in_ready   = ring_ready && ring_reset_n;
  assign ring_accept     = ring_in_valid && ring_in_ready;
  assign ring_node_known = (ring_in_node <= RING_NODE_W'(PARTITIONS));
  assign node_request    = ring_accept && ring_node_known;

  // one request outstanding
  assign ring_busy_next = ring_accept || (ring_busy && !ring_out_valid);

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_busy   <= 1'b0;
      ring_ready  <= 1'b0;
      ring_reject <= 1'b0;
    end else begin
      ring_busy   <= ring_busy_next;
      ring_ready  <= !ring_busy_next;
      ring_reject <= ring_accept && !ring_node_known;
    end
  end

  // a node number beyond the last partition is answered here with an error
  assign node_ret_valid = ring_ret_valid[0] || ring_reject;
  assign node_ret_error = ring_ret_error[0] || ring_reject;
  assign node_ret_rdata = ring_reject ? '0 : ring_ret_rdata[0];

  // ==========================================================================
  // Top ring node and registers
  // ==========================================================================

  logic                   reg_valid;
  logic                   reg_write;
  logic [RING_ADDR_W-1:0] reg_addr;
  logic [RING_DATA_W-1:0] reg_wdata;
  logic [RING_DATA_W-1:0] reg_rdata;
  logic                   reg_error;

  rdu_ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_reset_n),
    .link_clk      (link_clk),
    .link_rst_n    (link_reset_n),
    .fwd_in_valid  (node_request),
    .fwd_in_write  (ring_in_write),
    .fwd_in_node   (ring_in_node),
    .fwd_in_addr   (ring_in_addr),
    .fwd_in_wdata  (ring_in_wdata),
    .fwd_out_valid (ring_fwd_valid[0]),
    .fwd_out_write (ring_fwd_write[0]),
    .fwd_out_node  (ring_fwd_node[0]),
    .fwd_out_addr  (ring_fwd_addr[0]),
    .fwd_out_wdata (ring_fwd_wdata[0]),
    .ret_in_valid  (node_ret_valid),
    .ret_in_error  (node_ret_error),
    .ret_in_rdata  (node_ret_rdata),
    .ret_out_valid (ring_out_valid),
    .ret_out_error (ring_out_error),
    .ret_out_rdata (ring_out_rdata),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error)
  );

  rdu_top_regs u_top_regs (
    .clk           (link_clk),
    .rst_n         (link_reset_n),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error),
    .flit_taken    (flit_valid),
    .drops_taken   (drops),
    .ingress_flits (ingress_flits)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  rdu_part u_part0 (
    .link_clk           (link_clk),
    .link_rst_n         (link_rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_chain[0]),
    .scan_out           (scan_chain[1]),
    .fwd_in             (slot_bus[0]),
    .fwd_out            (slot_bus[1]),
    .credit_in          (credit_chain[1]),
    .credit_out         (credit_chain[0]),
    .core_valid         (core0_valid),
    .core_ready         (core0_ready),
    .core_header        (core0_header),
    .core_data          (core0_data),
    .fill_valid         (fill0_valid),
    .fill_ready         (fill0_ready),
    .fill_id            (fill0_id),
    .fill_core          (fill0_core),
    .fill_line          (fill0_line),
    .fill_kind          (fill0_kind),
    .wbn_valid          (wbn0_valid),
    .wbn_ready          (wbn0_ready),
    .wbn_id             (wbn0_id),
    .wbn_core           (wbn0_core),
    .wbn_line           (wbn0_line),
    .ring_fwd_in_valid  (ring_fwd_valid[0]),
    .ring_fwd_in_write  (ring_fwd_write[0]),
    .ring_fwd_in_node   (ring_fwd_node[0]),
    .ring_fwd_in_addr   (ring_fwd_addr[0]),
    .ring_fwd_in_wdata  (ring_fwd_wdata[0]),
    .ring_fwd_out_valid (ring_fwd_valid[1]),
    .ring_fwd_out_write (ring_fwd_write[1]),
    .ring_fwd_out_node  (ring_fwd_node[1]),
    .ring_fwd_out_addr  (ring_fwd_addr[1]),
    .ring_fwd_out_wdata (ring_fwd_wdata[1]),
    .ring_ret_in_valid  (ring_ret_valid[1]),
    .ring_ret_in_error  (ring_ret_error[1]),
    .ring_ret_in_rdata  (ring_ret_rdata[1]),
    .ring_ret_out_valid (ring_ret_valid[0]),
    .ring_ret_out_error (ring_ret_error[0]),
    .ring_ret_out_rdata (ring_ret_rdata[0])
  );

  rdu_part u_part1 (
    .link_clk           (link_clk),
    .link_rst_n         (link_rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_chain[1]),
    .scan_out           (scan_chain[2]),
    .fwd_in             (slot_bus[1]),
    .fwd_out            (slot_bus[2]),
    .credit_in          (credit_chain[2]),
    .credit_out         (credit_chain[1]),
    .core_valid         (core1_valid),
    .core_ready         (core1_ready),
    .core_header        (core1_header),
    .core_data          (core1_data),
    .fill_valid         (fill1_valid),
    .fill_ready         (fill1_ready),
    .fill_id            (fill1_id),
    .fill_core          (fill1_core),
    .fill_line          (fill1_line),
    .fill_kind          (fill1_kind),
    .wbn_valid          (wbn1_valid),
    .wbn_ready          (wbn1_ready),
    .wbn_id             (wbn1_id),
    .wbn_core           (wbn1_core),
    .wbn_line           (wbn1_line),
    .ring_fwd_in_valid  (ring_fwd_valid[1]),
    .ring_fwd_in_write  (ring_fwd_write[1]),
    .ring_fwd_in_node   (ring_fwd_node[1]),
    .ring_fwd_in_addr   (ring_fwd_addr[1]),
    .ring_fwd_in_wdata  (ring_fwd_wdata[1]),
    .ring_fwd_out_valid (ring_fwd_valid[2]),
    .ring_fwd_out_write (ring_fwd_write[2]),
    .ring_fwd_out_node  (ring_fwd_node[2]),
    .ring_fwd_out_addr  (ring_fwd_addr[2]),
    .ring_fwd_out_wdata (ring_fwd_wdata[2]),
    .ring_ret_in_valid  (ring_ret_valid[2]),
    .ring_ret_in_error  (ring_ret_error[2]),
    .ring_ret_in_rdata  (ring_ret_rdata[2]),
    .ring_ret_out_valid (ring_ret_valid[1]),
    .ring_ret_out_error (ring_ret_error[1]),
    .ring_ret_out_rdata (ring_ret_rdata[1])
  );

  rdu_part u_part2 (
    .link_clk           (link_clk),
    .link_rst_n         (link_rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_chain[2]),
    .scan_out           (scan_chain[3]),
    .fwd_in             (slot_bus[2]),
    .fwd_out            (slot_bus[3]),
    .credit_in          (credit_chain[3]),
    .credit_out         (credit_chain[2]),
    .core_valid         (core2_valid),
    .core_ready         (core2_ready),
    .core_header        (core2_header),
    .core_data          (core2_data),
    .fill_valid         (fill2_valid),
    .fill_ready         (fill2_ready),
    .fill_id            (fill2_id),
    .fill_core          (fill2_core),
    .fill_line          (fill2_line),
    .fill_kind          (fill2_kind),
    .wbn_valid          (wbn2_valid),
    .wbn_ready          (wbn2_ready),
    .wbn_id             (wbn2_id),
    .wbn_core           (wbn2_core),
    .wbn_line           (wbn2_line),
    .ring_fwd_in_valid  (ring_fwd_valid[2]),
    .ring_fwd_in_write  (ring_fwd_write[2]),
    .ring_fwd_in_node   (ring_fwd_node[2]),
    .ring_fwd_in_addr   (ring_fwd_addr[2]),
    .ring_fwd_in_wdata  (ring_fwd_wdata[2]),
    .ring_fwd_out_valid (ring_fwd_valid[3]),
    .ring_fwd_out_write (ring_fwd_write[3]),
    .ring_fwd_out_node  (ring_fwd_node[3]),
    .ring_fwd_out_addr  (ring_fwd_addr[3]),
    .ring_fwd_out_wdata (ring_fwd_wdata[3]),
    .ring_ret_in_valid  (ring_ret_valid[3]),
    .ring_ret_in_error  (ring_ret_error[3]),
    .ring_ret_in_rdata  (ring_ret_rdata[3]),
    .ring_ret_out_valid (ring_ret_valid[2]),
    .ring_ret_out_error (ring_ret_error[2]),
    .ring_ret_out_rdata (ring_ret_rdata[2])
  );

  rdu_part u_part3 (
    .link_clk           (link_clk),
    .link_rst_n         (link_rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_chain[3]),
    .scan_out           (scan_chain[4]),
    .fwd_in             (slot_bus[3]),
    .fwd_out            (),
    .credit_in          (credit_chain[4]),
    .credit_out         (credit_chain[3]),
    .core_valid         (core3_valid),
    .core_ready         (core3_ready),
    .core_header        (core3_header),
    .core_data          (core3_data),
    .fill_valid         (fill3_valid),
    .fill_ready         (fill3_ready),
    .fill_id            (fill3_id),
    .fill_core          (fill3_core),
    .fill_line          (fill3_line),
    .fill_kind          (fill3_kind),
    .wbn_valid          (wbn3_valid),
    .wbn_ready          (wbn3_ready),
    .wbn_id             (wbn3_id),
    .wbn_core           (wbn3_core),
    .wbn_line           (wbn3_line),
    .ring_fwd_in_valid  (ring_fwd_valid[3]),
    .ring_fwd_in_write  (ring_fwd_write[3]),
    .ring_fwd_in_node   (ring_fwd_node[3]),
    .ring_fwd_in_addr   (ring_fwd_addr[3]),
    .ring_fwd_in_wdata  (ring_fwd_wdata[3]),
    .ring_fwd_out_valid (),
    .ring_fwd_out_write (),
    .ring_fwd_out_node  (),
    .ring_fwd_out_addr  (),
    .ring_fwd_out_wdata (),
    .ring_ret_in_valid  (ring_ret_valid[4]),
    .ring_ret_in_error  (ring_ret_error[4]),
    .ring_ret_in_rdata  (ring_ret_rdata[4]),
    .ring_ret_out_valid (ring_ret_valid[3]),
    .ring_ret_out_error (ring_ret_error[3]),
    .ring_ret_out_rdata (ring_ret_rdata[3])
  );

endmodule
