# ==============================================================================
# formal_core_out_spill_tail.sed   Spill slots written without the tail select
# ==============================================================================
#
# unit: core_out
# task: bmc
# options: -G INVARIANTS=0
# expect: FAIL

s/\.enable    (beat_valid \&\& (spill_tail == 2'(k))),/.enable    (beat_valid),/
