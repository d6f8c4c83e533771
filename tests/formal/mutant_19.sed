# ==============================================================================
# mutant_19.sed   lane_before_read[1] stuck at 1 in bit 7 of retired_early
# ==============================================================================
#
# unit: wb_table
# task: prove
# options:
# expect: PASS

s/^      retired_early = retired_early | ({WB_DEPTH{lane_before_read\[k\]}} & lane_retires\[k\]);$/      retired_early = retired_early | ({WB_DEPTH{lane_before_read[k]}} \& lane_retires[k])\n                    | ((k == 1) ? ((WB_DEPTH'(1) << 7) \& lane_retires[k]) : '0);/
