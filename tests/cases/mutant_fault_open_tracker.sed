# ==============================================================================
# mutant_fault_open_tracker.sed   Mutant 19 on entry 0, tracker's lanes free
# ==============================================================================
#
# unit: wb_table
# task: prove
# options: -G ENVIRONMENT=0 -G INVARIANTS=0
# expect: FAIL

s/^      retired_early = retired_early | ({WB_DEPTH{lane_before_read\[k\]}} & lane_retires\[k\]);$/      retired_early = retired_early | ({WB_DEPTH{lane_before_read[k]}} \& lane_retires[k])\n                    | ((k == 1) ? ((WB_DEPTH'(1) << 0) \& lane_retires[k]) : '0);/
