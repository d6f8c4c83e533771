// ============================================================================
// tulcea_rdu_tb.sv   Self-checking top-level testbench of Tulcea-RDU
// ============================================================================

module tulcea_rdu_tb;

  import rdu_ref_pkg::*;
  import rdu_bench_pkg::*;

  rdu_tb_if bus ();
  rdu_bench bench;
  real      period_ns = 1.0;
  logic     link_rst_pin = 1'b1;
  logic     ring_rst_pin = 1'b1;

  // ==========================================================================
  // Design
  // ==========================================================================

  tulcea_rdu dut (
    .link_clk       (bus.link_clk),
    .link_rst_n     (link_rst_pin),
    .ring_clk       (bus.ring_clk),
    .ring_rst_n     (ring_rst_pin),
    .scan_en        (bus.scan_en),
    .scan_in        (bus.scan_in),
    .scan_out       (bus.scan_out),
    .link_flit      (bus.link_flit),
    .link_valid     (bus.link_valid),
    .link_credit    (bus.link_credit),
    .ring_in_valid  (bus.ring_in_valid),
    .ring_in_ready  (bus.ring_in_ready),
    .ring_in_write  (bus.ring_in_write),
    .ring_in_node   (bus.ring_in_node),
    .ring_in_addr   (bus.ring_in_addr),
    .ring_in_wdata  (bus.ring_in_wdata),
    .ring_out_valid (bus.ring_out_valid),
    .ring_out_error (bus.ring_out_error),
    .ring_out_rdata (bus.ring_out_rdata),
    .core0_valid    (bus.core_valid[0]),
    .core0_ready    (bus.core_ready[0]),
    .core0_header   (bus.core_header[0]),
    .core0_data     (bus.core_data[0]),
    .fill0_valid    (bus.fill_valid[0]),
    .fill0_ready    (bus.fill_ready[0]),
    .fill0_id       (bus.fill_id[0]),
    .fill0_core     (bus.fill_core[0]),
    .fill0_line     (bus.fill_line[0]),
    .fill0_kind     (bus.fill_kind[0]),
    .wbn0_valid     (bus.wbn_valid[0]),
    .wbn0_ready     (bus.wbn_ready[0]),
    .wbn0_id        (bus.wbn_id[0]),
    .wbn0_core      (bus.wbn_core[0]),
    .wbn0_line      (bus.wbn_line[0]),
    .core1_valid    (bus.core_valid[1]),
    .core1_ready    (bus.core_ready[1]),
    .core1_header   (bus.core_header[1]),
    .core1_data     (bus.core_data[1]),
    .fill1_valid    (bus.fill_valid[1]),
    .fill1_ready    (bus.fill_ready[1]),
    .fill1_id       (bus.fill_id[1]),
    .fill1_core     (bus.fill_core[1]),
    .fill1_line     (bus.fill_line[1]),
    .fill1_kind     (bus.fill_kind[1]),
    .wbn1_valid     (bus.wbn_valid[1]),
    .wbn1_ready     (bus.wbn_ready[1]),
    .wbn1_id        (bus.wbn_id[1]),
    .wbn1_core      (bus.wbn_core[1]),
    .wbn1_line      (bus.wbn_line[1]),
    .core2_valid    (bus.core_valid[2]),
    .core2_ready    (bus.core_ready[2]),
    .core2_header   (bus.core_header[2]),
    .core2_data     (bus.core_data[2]),
    .fill2_valid    (bus.fill_valid[2]),
    .fill2_ready    (bus.fill_ready[2]),
    .fill2_id       (bus.fill_id[2]),
    .fill2_core     (bus.fill_core[2]),
    .fill2_line     (bus.fill_line[2]),
    .fill2_kind     (bus.fill_kind[2]),
    .wbn2_valid     (bus.wbn_valid[2]),
    .wbn2_ready     (bus.wbn_ready[2]),
    .wbn2_id        (bus.wbn_id[2]),
    .wbn2_core      (bus.wbn_core[2]),
    .wbn2_line      (bus.wbn_line[2]),
    .core3_valid    (bus.core_valid[3]),
    .core3_ready    (bus.core_ready[3]),
    .core3_header   (bus.core_header[3]),
    .core3_data     (bus.core_data[3]),
    .fill3_valid    (bus.fill_valid[3]),
    .fill3_ready    (bus.fill_ready[3]),
    .fill3_id       (bus.fill_id[3]),
    .fill3_core     (bus.fill_core[3]),
    .fill3_line     (bus.fill_line[3]),
    .fill3_kind     (bus.fill_kind[3]),
    .wbn3_valid     (bus.wbn_valid[3]),
    .wbn3_ready     (bus.wbn_ready[3]),
    .wbn3_id        (bus.wbn_id[3]),
    .wbn3_core      (bus.wbn_core[3]),
    .wbn3_line      (bus.wbn_line[3])
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 1.0;
    forever #(period_ns / 2.0) bus.link_clk = ~bus.link_clk;
  end

  // the ring clock starts at an odd phase of the link clock
  initial begin
    #(RING_PHASE_NS);
    forever #(RING_HALF_NS) bus.ring_clk = ~bus.ring_clk;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The bench object writes the resets through its virtual interface. On
  // such a write, Verilator 5 wakes edge events but does not evaluate a
  // continuous assignment that reads the signal, so a gate between a reset
  // port and a flip-flop (a buffer in a netlist, a mutant select) would keep
  // its old value. The pins therefore follow the interface in processes of
  // this module.
  always begin
    link_rst_pin = bus.link_rst_n;
    wait (bus.link_rst_n !== link_rst_pin);
  end

  always begin
    ring_rst_pin = bus.ring_rst_n;
    wait (bus.ring_rst_n !== ring_rst_pin);
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================

  // the bench object decides at each edge and the inputs change after it
  always @(posedge bus.link_clk) begin
    bench.link_edge();

    bus.link_valid <= bench.next_link_valid;
    bus.link_flit  <= bench.next_link_flit;
    for (int g = 0; g < GROUPS; g++) begin
      bus.core_ready[g] <= bench.next_core_ready[g];
      bus.fill_valid[g] <= bench.next_fill_valid[g];
      bus.fill_id[g]    <= bench.next_fill_id[g];
      bus.fill_core[g]  <= bench.next_fill_core[g];
      bus.fill_line[g]  <= bench.next_fill_line[g];
      bus.fill_kind[g]  <= bench.next_fill_kind[g];
      bus.wbn_valid[g]  <= bench.next_wbn_valid[g];
      bus.wbn_id[g]     <= bench.next_wbn_id[g];
      bus.wbn_core[g]   <= bench.next_wbn_core[g];
      bus.wbn_line[g]   <= bench.next_wbn_line[g];
    end
  end

  always @(posedge bus.ring_clk) begin
    bench.ring_edge();

    bus.ring_in_valid <= bench.next_ring_valid;
    bus.ring_in_write <= bench.next_ring_write;
    bus.ring_in_node  <= bench.next_ring_node;
    bus.ring_in_addr  <= bench.next_ring_addr;
    bus.ring_in_wdata <= bench.next_ring_wdata;
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    bench     = new();
    bench.bus = bus;
    bench.run();
  end

endmodule
