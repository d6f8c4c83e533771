// ============================================================================
// rdu_ring_node.sv   Register ring node with link-domain handshake
// ============================================================================

module rdu_ring_node
  import rdu_pkg::*;
(
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   link_clk,
  input  logic                   link_rst_n,
  input  logic                   fwd_in_valid,
  input  logic                   fwd_in_write,
  input  logic [RING_NODE_W-1:0] fwd_in_node,
  input  logic [RING_ADDR_W-1:0] fwd_in_addr,
  input  logic [RING_DATA_W-1:0] fwd_in_wdata,
  output logic                   fwd_out_valid,
  output logic                   fwd_out_write,
  output logic [RING_NODE_W-1:0] fwd_out_node,
  output logic [RING_ADDR_W-1:0] fwd_out_addr,
  output logic [RING_DATA_W-1:0] fwd_out_wdata,
  input  logic                   ret_in_valid,
  input  logic                   ret_in_error,
  input  logic [RING_DATA_W-1:0] ret_in_rdata,
  output logic                   ret_out_valid,
  output logic                   ret_out_error,
  output logic [RING_DATA_W-1:0] ret_out_rdata,
  output logic                   reg_valid,
  output logic                   reg_write,
  output logic [RING_ADDR_W-1:0] reg_addr,
  output logic [RING_DATA_W-1:0] reg_wdata,
  input  logic [RING_DATA_W-1:0] reg_rdata,
  input  logic                   reg_error
);

  // forward path
  logic                   in_valid;
  logic                   in_write;
  logic [RING_NODE_W-1:0] in_node;
  logic [RING_ADDR_W-1:0] in_addr;
  logic [RING_DATA_W-1:0] in_wdata;
  logic                   take;

  // ring side of the handshake
  logic                   pending;
  logic                   request;
  logic                   request_write;
  logic [RING_ADDR_W-1:0] request_addr;
  logic [RING_DATA_W-1:0] request_wdata;
  logic                   link_up;
  logic                   ack_seen;
  logic                   respond;
  logic                   respond_error;
  logic [RING_DATA_W-1:0] respond_rdata;

  // link side of the handshake
  logic                   ack;
  logic                   armed;
  logic                   request_seen;
  logic                   hold_error;
  logic [RING_DATA_W-1:0] hold_rdata;

  // ==========================================================================
  // Ring domain
  // ==========================================================================

  // input register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= fwd_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (fwd_in_valid) begin
      in_write <= fwd_in_write;
      in_node  <= fwd_in_node;
      in_addr  <= fwd_in_addr;
      in_wdata <= fwd_in_wdata;
    end
  end

  assign take = in_valid && (in_node == '0);

  // forward to the next node
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      fwd_out_valid <= 1'b0;
    end else begin
      fwd_out_valid <= in_valid && !take;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_valid && !take) begin
      fwd_out_write <= in_write;
      fwd_out_node  <= in_node - 1'b1;
      fwd_out_addr  <= in_addr;
      fwd_out_wdata <= in_wdata;
    end
  end

  // crossings from the link domain
  rdu_sync u_link_up_sync (
    .clk (ring_clk),
    .d   (link_rst_n),
    .q   (link_up)
  );

  rdu_sync u_ack_sync (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_seen)
  );

  // local request
  // The request fields have no reset and load only when the node is idle, so
  // a ring reset never disturbs a word that the link side may be sampling.
  always_ff @(posedge ring_clk) begin
    if (take && !pending) begin
      request_write <= in_write;
      request_addr  <= in_addr;
      request_wdata <= in_wdata;
    end
  end

  assign respond = pending && (!link_up || (request && ack_seen));

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      pending <= 1'b0;
    end else if (respond) begin
      pending <= 1'b0;
    end else if (take) begin
      pending <= 1'b1;
    end
  end

  // four-phase request
  // A new request waits for the acknowledge of the last one to fall, which
  // also covers an acknowledge left high by a ring reset or a link reset.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (respond) begin
      request <= 1'b0;
    end else if (pending && !ack_seen) begin
      request <= 1'b1;
    end
  end

  // response into the return path
  assign respond_error = !link_up || hold_error;
  assign respond_rdata = link_up ? hold_rdata : '0;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ret_out_valid <= 1'b0;
      ret_out_error <= 1'b0;
    end else if (respond) begin
      ret_out_valid <= 1'b1;
      ret_out_error <= respond_error;
    end else begin
      ret_out_valid <= ret_in_valid;
      ret_out_error <= ret_in_valid && ret_in_error;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (respond) begin
      ret_out_rdata <= respond_rdata;
    end else if (ret_in_valid) begin
      ret_out_rdata <= ret_in_rdata;
    end
  end

  // ==========================================================================
  // Link domain
  // ==========================================================================

  rdu_sync u_request_sync (
    .clk (link_clk),
    .d   (request),
    .q   (request_seen)
  );

  // Serve a request only after the synchronized request has been seen low
  // since the last link reset. A request left high across a link reset was
  // already answered with an error, so it must not reach the registers.
  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      ack   <= 1'b0;
      armed <= 1'b0;
    end else if (!request_seen) begin
      ack   <= 1'b0;
      armed <= 1'b1;
    end else if (armed) begin
      ack   <= 1'b1;
      armed <= 1'b0;
    end
  end

  assign reg_valid = request_seen && armed;
  assign reg_write = request_write;
  assign reg_addr  = request_addr;
  assign reg_wdata = request_wdata;

  // read data is zero for a write or an error
  always_ff @(posedge link_clk) begin
    if (reg_valid) begin
      hold_error <= reg_error;
      hold_rdata <= (reg_write || reg_error) ? '0 : reg_rdata;
    end
  end

endmodule
