// ============================================================================
// ring_node_mutant_miter.sv   Ring node against a mutant inside the ring
// ============================================================================

module ring_node_mutant_miter
  import rdu_pkg::*;
#(
  parameter  int NODE        = 1,
  parameter  bit ONE_REQUEST = 1'b1,
  parameter  bit CLOCK_RATIO = 1'b1,
  parameter  bit INVARIANTS  = 1'b1,
  localparam int NODES       = PARTITIONS + 1
) (
  input  logic                               clk,
  input  logic                               ring_tick,
  input  logic                               link_tick,
  input  logic                               ring_reset_n,
  input  logic [NODES-1:0]                   node_reset_n,
  input  logic [NODES-1:0]                   link_rst_n,
  input  logic                               request_valid,
  input  logic                               request_write,
  input  logic [RING_NODE_W-1:0]             request_node,
  input  logic [RING_ADDR_W-1:0]             request_addr,
  input  logic [RING_DATA_W-1:0]             request_wdata,
  input  logic [NODES-1:0]                   reg_error,
  input  logic [NODES-1:0][RING_DATA_W-1:0]  reg_rdata
);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // Each step of clk is a slice of time. A ring or link edge ends the step
  // in which its tick is high, and both may end the same step.
  logic ring_clk;
  logic link_clk;

  rdu_clock_gate u_ring_clock (
    .clk       (clk),
    .enable    (ring_tick),
    .scan_en   (1'b0),
    .gated_clk (ring_clk)
  );

  rdu_clock_gate u_link_clock (
    .clk       (clk),
    .enable    (link_tick),
    .scan_en   (1'b0),
    .gated_clk (link_clk)
  );

  // --------------------------------------------------------------------------
  // Ring of the top's node and the four partitions' nodes
  // --------------------------------------------------------------------------

  logic                   fwd_valid [NODES+1];
  logic                   fwd_write [NODES+1];
  logic [RING_NODE_W-1:0] fwd_node  [NODES+1];
  logic [RING_ADDR_W-1:0] fwd_addr  [NODES+1];
  logic [RING_DATA_W-1:0] fwd_wdata [NODES+1];
  logic                   ret_valid [NODES+1];
  logic                   ret_error [NODES+1];
  logic [RING_DATA_W-1:0] ret_rdata [NODES+1];
  logic                   reg_valid [NODES];
  logic                   reg_write [NODES];
  logic [RING_ADDR_W-1:0] reg_addr  [NODES];
  logic [RING_DATA_W-1:0] reg_wdata [NODES];

  // ring entry and east end
  assign fwd_valid[0]     = request_valid;
  assign fwd_write[0]     = request_write;
  assign fwd_node[0]      = request_node;
  assign fwd_addr[0]      = request_addr;
  assign fwd_wdata[0]     = request_wdata;
  assign ret_valid[NODES] = 1'b0;
  assign ret_error[NODES] = 1'b0;
  assign ret_rdata[NODES] = '0;

  for (genvar i = 0; i < NODES; i++) begin : g_node
    rdu_ring_node u_node (
      .ring_clk      (ring_clk),
      .ring_rst_n    (node_reset_n[i]),
      .link_clk      (link_clk),
      .link_rst_n    (link_rst_n[i]),
      .fwd_in_valid  (fwd_valid[i]),
      .fwd_in_write  (fwd_write[i]),
      .fwd_in_node   (fwd_node[i]),
      .fwd_in_addr   (fwd_addr[i]),
      .fwd_in_wdata  (fwd_wdata[i]),
      .fwd_out_valid (fwd_valid[i+1]),
      .fwd_out_write (fwd_write[i+1]),
      .fwd_out_node  (fwd_node[i+1]),
      .fwd_out_addr  (fwd_addr[i+1]),
      .fwd_out_wdata (fwd_wdata[i+1]),
      .ret_in_valid  (ret_valid[i+1]),
      .ret_in_error  (ret_error[i+1]),
      .ret_in_rdata  (ret_rdata[i+1]),
      .ret_out_valid (ret_valid[i]),
      .ret_out_error (ret_error[i]),
      .ret_out_rdata (ret_rdata[i]),
      .reg_valid     (reg_valid[i]),
      .reg_write     (reg_write[i]),
      .reg_addr      (reg_addr[i]),
      .reg_wdata     (reg_wdata[i]),
      .reg_rdata     (reg_rdata[i]),
      .reg_error     (reg_error[i])
    );
  end

  // --------------------------------------------------------------------------
  // Mutant beside the node at NODE
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic                   fwd_valid;
    logic                   fwd_write;
    logic [RING_NODE_W-1:0] fwd_node;
    logic [RING_ADDR_W-1:0] fwd_addr;
    logic [RING_DATA_W-1:0] fwd_wdata;
    logic                   ret_valid;
    logic                   ret_error;
    logic [RING_DATA_W-1:0] ret_rdata;
    logic                   reg_valid;
  } ports_t;

  typedef struct packed {
    logic                   write;
    logic [RING_ADDR_W-1:0] addr;
    logic [RING_DATA_W-1:0] wdata;
  } access_t;

  ports_t  ports_before;
  ports_t  ports_after;
  access_t access_before;
  access_t access_after;

  assign ports_before.fwd_valid = fwd_valid[NODE+1];
  assign ports_before.fwd_write = fwd_write[NODE+1];
  assign ports_before.fwd_node  = fwd_node[NODE+1];
  assign ports_before.fwd_addr  = fwd_addr[NODE+1];
  assign ports_before.fwd_wdata = fwd_wdata[NODE+1];
  assign ports_before.ret_valid = ret_valid[NODE];
  assign ports_before.ret_error = ret_error[NODE];
  assign ports_before.ret_rdata = ret_rdata[NODE];
  assign ports_before.reg_valid = reg_valid[NODE];
  assign access_before.write    = reg_write[NODE];
  assign access_before.addr     = reg_addr[NODE];
  assign access_before.wdata    = reg_wdata[NODE];

  rdu_ring_node_mutant u_mutant (
    .ring_clk      (ring_clk),
    .ring_rst_n    (node_reset_n[NODE]),
    .link_clk      (link_clk),
    .link_rst_n    (link_rst_n[NODE]),
    .fwd_in_valid  (fwd_valid[NODE]),
    .fwd_in_write  (fwd_write[NODE]),
    .fwd_in_node   (fwd_node[NODE]),
    .fwd_in_addr   (fwd_addr[NODE]),
    .fwd_in_wdata  (fwd_wdata[NODE]),
    .fwd_out_valid (ports_after.fwd_valid),
    .fwd_out_write (ports_after.fwd_write),
    .fwd_out_node  (ports_after.fwd_node),
    .fwd_out_addr  (ports_after.fwd_addr),
    .fwd_out_wdata (ports_after.fwd_wdata),
    .ret_in_valid  (ret_valid[NODE+1]),
    .ret_in_error  (ret_error[NODE+1]),
    .ret_in_rdata  (ret_rdata[NODE+1]),
    .ret_out_valid (ports_after.ret_valid),
    .ret_out_error (ports_after.ret_error),
    .ret_out_rdata (ports_after.ret_rdata),
    .reg_valid     (ports_after.reg_valid),
    .reg_write     (access_after.write),
    .reg_addr      (access_after.addr),
    .reg_wdata     (access_after.wdata),
    .reg_rdata     (reg_rdata[NODE]),
    .reg_error     (reg_error[NODE])
  );

  // --------------------------------------------------------------------------
  // Environment
  // --------------------------------------------------------------------------

  logic busy           = 1'b0;
  logic ring_edge_seen = 1'b0;
  logic reset_last     = 1'b0;
  logic reset_before   = 1'b0;

  // request outstanding from its acceptance to its response
  always_ff @(posedge clk) begin
    if (ring_tick) begin
      if (!node_reset_n[0]) begin
        busy <= 1'b0;
      end else if (request_valid) begin
        busy <= 1'b1;
      end else if (ret_valid[0]) begin
        busy <= 1'b0;
      end
    end
  end

  // a ring edge since the last link edge
  always_ff @(posedge clk) begin
    if (link_tick) begin
      ring_edge_seen <= 1'b0;
    end else if (ring_tick) begin
      ring_edge_seen <= 1'b1;
    end
  end

  // reference ring reset at the last two ring edges
  always_ff @(posedge clk) begin
    if (ring_tick) begin
      reset_last   <= ring_reset_n;
      reset_before <= reset_last;
    end
  end

  // A step with no edge changes no register, so every step has one. The top
  // answers a request for node 5 or more itself, so only nodes 0 to 4 enter.
  always_comb begin
    assume (ring_tick || link_tick);
    assume (request_node <= RING_NODE_W'(PARTITIONS));
  end

  // Each node takes the reference ring reset or its value at the last ring
  // edge, since the assertion may reach the synchronizers on either side of
  // an edge and each may release one edge late. A synchronizer holds its
  // output low for two edges at least.
  always_comb begin
    for (int i = 0; i < NODES; i++) begin
      assume ((node_reset_n[i] == ring_reset_n) || (node_reset_n[i] == reset_last));
    end
    if (ring_tick && !reset_last && reset_before) begin
      assume (!ring_reset_n);
    end
  end

  // ring entry ready outside the top's reset and with no request outstanding
  always_comb begin
    if (ONE_REQUEST && ring_tick && request_valid) begin
      assume (node_reset_n[0] && !busy);
    end
  end

  // In mission mode link_clk runs at ten times ring_clk. The rule asks far
  // less, that no more than one ring edge falls between two link edges.
  always_comb begin
    if (CLOCK_RATIO && ring_tick && !link_tick) begin
      assume (!ring_edge_seen);
    end
  end

  // --------------------------------------------------------------------------
  // Ring state
  // --------------------------------------------------------------------------

  logic                   node_in_valid [NODES];
  logic [RING_NODE_W-1:0] node_in_node  [NODES];
  logic                   node_pending  [NODES];

  for (genvar i = 0; i < NODES; i++) begin : g_state
    assign node_in_valid[i] = g_node[i].u_node.in_valid;
    assign node_in_node[i]  = g_node[i].u_node.in_node;
    assign node_pending[i]  = g_node[i].u_node.pending;
  end

  // a word loaded into the input register of NODE at the last ring edge
  logic arrived = 1'b0;

  always_ff @(posedge clk) begin
    if (ring_tick) begin
      arrived <= fwd_valid[NODE];
    end
  end

  // words, requests and responses in the ring
  logic       nodes_legal;
  logic [4:0] tokens;

  always_comb begin
    nodes_legal = 1'b1;
    tokens      = '0;
    for (int i = 0; i < NODES; i++) begin
      tokens = tokens + 5'(node_in_valid[i]) + 5'(fwd_valid[i+1]) + 5'(node_pending[i]) + 5'(ret_valid[i]);
      if (node_in_valid[i] && (node_in_node[i] > RING_NODE_W'(NODES - 1 - i))) begin
        nodes_legal = 1'b0;
      end
      if (fwd_valid[i+1] && ((i == NODES - 1) || (fwd_node[i+1] > RING_NODE_W'(NODES - 2 - i)))) begin
        nodes_legal = 1'b0;
      end
    end
  end

  // Ring edges until the mutant's fields can first load a new word, that is
  // until the input register of NODE does and one edge more. A ring reset
  // frees the entry at any edge, so no count exceeds 2*NODE+3.
  int edges_left;

  always_comb begin
    edges_left = 2*NODE + 3;
    if (!busy) begin
      edges_left = 2*NODE + 2;
    end
    for (int i = 0; i < NODE; i++) begin
      if (node_in_valid[i]) begin
        edges_left = 2*(NODE - i) + 1;
      end
      if (fwd_valid[i+1]) begin
        edges_left = 2*(NODE - i);
      end
    end
    if (arrived) begin
      edges_left = 1;
    end
  end

  // Link edges until the link side of NODE can read no more, for a request
  // that has fallen. The clock rule gives a link edge within two ring edges,
  // within one when a ring edge has passed alone.
  access_t fields_before;
  access_t fields_after;
  access_t input_before;
  logic    request_before;
  logic    pending_before;
  logic    link_live;
  int      link_edges_left;

  assign fields_before  = {g_node[NODE].u_node.request_write, g_node[NODE].u_node.request_addr, g_node[NODE].u_node.request_wdata};
  assign fields_after   = {u_mutant.request_write, u_mutant.request_addr, u_mutant.request_wdata};
  assign input_before   = {g_node[NODE].u_node.in_write, g_node[NODE].u_node.in_addr, g_node[NODE].u_node.in_wdata};
  assign request_before = g_node[NODE].u_node.request;
  assign pending_before = g_node[NODE].u_node.pending;
  assign link_live      = g_node[NODE].u_node.u_request_sync.stage1 || g_node[NODE].u_node.u_request_sync.stage2;

  always_comb begin
    link_edges_left = 0;
    if (g_node[NODE].u_node.u_request_sync.stage2) begin
      link_edges_left = 1;
    end
    if (g_node[NODE].u_node.u_request_sync.stage1) begin
      link_edges_left = 2;
    end
  end

  logic state_same;

  always_comb begin
    state_same = (g_node[NODE].u_node.in_valid      == u_mutant.in_valid)
              && (g_node[NODE].u_node.in_write      == u_mutant.in_write)
              && (g_node[NODE].u_node.in_node       == u_mutant.in_node)
              && (g_node[NODE].u_node.in_addr       == u_mutant.in_addr)
              && (g_node[NODE].u_node.in_wdata      == u_mutant.in_wdata)
              && (g_node[NODE].u_node.fwd_out_valid == u_mutant.fwd_out_valid)
              && (g_node[NODE].u_node.fwd_out_write == u_mutant.fwd_out_write)
              && (g_node[NODE].u_node.fwd_out_node  == u_mutant.fwd_out_node)
              && (g_node[NODE].u_node.fwd_out_addr  == u_mutant.fwd_out_addr)
              && (g_node[NODE].u_node.fwd_out_wdata == u_mutant.fwd_out_wdata)
              && (g_node[NODE].u_node.pending       == u_mutant.pending)
              && (g_node[NODE].u_node.request       == u_mutant.request)
              && (g_node[NODE].u_node.ret_out_valid == u_mutant.ret_out_valid)
              && (g_node[NODE].u_node.ret_out_error == u_mutant.ret_out_error)
              && (g_node[NODE].u_node.ret_out_rdata == u_mutant.ret_out_rdata)
              && (g_node[NODE].u_node.ack           == u_mutant.ack)
              && (g_node[NODE].u_node.armed         == u_mutant.armed)
              && (g_node[NODE].u_node.hold_error    == u_mutant.hold_error)
              && (g_node[NODE].u_node.hold_rdata    == u_mutant.hold_rdata)
              && (g_node[NODE].u_node.u_link_up_sync.stage1 == u_mutant.u_link_up_sync.stage1)
              && (g_node[NODE].u_node.u_link_up_sync.stage2 == u_mutant.u_link_up_sync.stage2)
              && (g_node[NODE].u_node.u_ack_sync.stage1     == u_mutant.u_ack_sync.stage1)
              && (g_node[NODE].u_node.u_ack_sync.stage2     == u_mutant.u_ack_sync.stage2)
              && (g_node[NODE].u_node.u_request_sync.stage1 == u_mutant.u_request_sync.stage1)
              && (g_node[NODE].u_node.u_request_sync.stage2 == u_mutant.u_request_sync.stage2);
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The request fields are compared only where the link side reads them.
  always_comb begin
    assert (ports_before == ports_after);
    if (ports_before.reg_valid) begin
      assert (access_before == access_after);
    end
  end

  // One word, request or response in the ring while the entry is busy. At
  // the first edge of a reset some nodes may keep theirs one edge longer,
  // and at the second every node is reset.
  always_comb begin
    if (INVARIANTS && !reset_last && reset_before) begin
      assert (tokens <= 5'd1);
    end else if (INVARIANTS && !reset_last) begin
      assert ((tokens == '0) && !busy);
    end else if (INVARIANTS) begin
      assert (tokens == 5'(busy));
    end
    if (INVARIANTS) begin
      assert (nodes_legal);
    end
  end

  // fields of NODE while its link side may read them
  always_comb begin
    if (INVARIANTS) begin
      assert (state_same);
      assert (!request_before || pending_before);
      assert (!pending_before || (input_before == fields_before));
      assert (!(pending_before && request_before) || (fields_after == fields_before));
      if (!request_before && link_live) begin
        assert (!pending_before);
        assert (fields_after == fields_before);
        assert (arrived || (input_before == fields_before));
        assert (2*link_edges_left - int'(ring_edge_seen) <= edges_left);
      end
    end
  end

  // fields apart, a read after the ring side has dropped its request, and a
  // node reset apart from the top's
  always_comb begin
    cover (fields_after != fields_before);
    cover (reg_valid[NODE] && !pending_before);
    cover (ring_tick && (node_reset_n[NODE] != node_reset_n[0]) && (busy || pending_before));
  end

endmodule
