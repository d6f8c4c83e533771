# ==============================================================================
# bench_ring_return_reset.sed   Ring return valid kept through ring reset
# ==============================================================================
#
# unit: part
# run: ring_reset
# expect: ring response without a request

# The partitions' nodes alone lose the reset of ret_out_valid, so the top's
# node is left as it is and the register is rebuilt in the partition.
s/^    \.ret_out_valid (ring_ret_out_valid),$/    .ret_out_valid (),/
/^  rdu_ring_node u_ring_node ($/i\
  always_ff @(posedge ring_clk) begin\
    ring_ret_out_valid <= u_ring_node.respond || ring_ret_in_valid;\
  end\

