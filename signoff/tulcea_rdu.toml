# ------------------------------------------------------------------------------
# tulcea_rdu.toml   Sign-off configuration of the Tulcea-RDU top level
# ------------------------------------------------------------------------------

include  = "signoff/tulcea_rdu.limits.toml"
design   = "designs/tulcea_rdu.json"
patience = 4

[files]
synth = "build/flow/tulcea_rdu/1_synth.v"
odb   = "build/flow/tulcea_rdu/6_final.odb"
gds   = "build/flow/tulcea_rdu/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/tulcea_rdu/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/tulcea_rdu/shift.sdc"]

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

[[macro]]
name = "rdu_part"
lef  = "build/flow/rdu_part/rdu_part.lef"
gds  = "build/flow/rdu_part/6_final.gds"
lib  = { slow = "build/flow/rdu_part/rdu_part_SS.lib", typical = "build/flow/rdu_part/rdu_part_TT.lib", fast = "build/flow/rdu_part/rdu_part_FF.lib" }
