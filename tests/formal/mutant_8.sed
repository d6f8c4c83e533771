# ==============================================================================
# mutant_8.sed   Stage 2 of the ring reset synchronizer never reset
# ==============================================================================
#
# unit: reset_sync
# task: prove
# options:
# expect: FAIL

# The check drops the flip-flop's reset pin, so stage 2 keeps loading stage 1
# while the reset is low.
/^      stage2 <= 1'b0;$/d
/^      stage2 <= stage1;$/d
/^  assign rst_out_n = stage2;$/i\
  always_ff @(posedge clk) begin\
    stage2 <= stage1;\
  end\

