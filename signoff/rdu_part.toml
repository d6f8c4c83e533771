# ------------------------------------------------------------------------------
# rdu_part.toml   Sign-off configuration of the Tulcea-RDU partition
# ------------------------------------------------------------------------------

include  = "signoff/rdu_part.limits.toml"
design   = "designs/rdu_part.json"
patience = 2

[files]
synth = "build/flow/rdu_part/1_synth.v"
odb   = "build/flow/rdu_part/final.odb"
gds   = "build/flow/rdu_part/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/rdu_part/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/rdu_part/shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The slot bus, the credit lanes and the ring run register to register across
# a channel of the top, so each side keeps half the cycle less the hop wire.
# Core, fill and notice ports pass straight through the top and keep its
# budgets; the resets add the top's wire to the farthest partition.

[[timing.port]]
name      = ["fwd_*", "credit_*"]
modes     = ["func"]
input_ns  = [0.0, 0.51]
output_ns = [0.0, 0.51]

[[timing.port]]
name      = ["core_*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["fill_*", "wbn_*"]
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = ["link_rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.80]

[[timing.port]]
name      = ["ring_rst_n"]
modes     = ["func"]
input_ns  = [0.0, 4.15]

[[timing.port]]
name      = ["ring_fwd_*", "ring_ret_*"]
modes     = ["func"]
input_ns  = [0.0, 5.01]
output_ns = [0.0, 5.01]

[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
