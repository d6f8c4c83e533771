# ------------------------------------------------------------------------------
# rdu_part.limits.toml   Specification limits of the Tulcea-RDU partition
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 70000   # planned size: base netlist at WB_DEPTH 8 and the partial-line revision

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64  = 2.0
macro_mw.fakeregfile_128x64 = 2.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["link_clk"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------------------
# Outline at RTL freeze
# ------------------------------------------------------------------------------

# 2:3 outline at 49% utilization on the base netlist (134.46 x 201.69 um)
[[goal]]
figure = "die_area_um2"
min    = 27000
max    = 27120
