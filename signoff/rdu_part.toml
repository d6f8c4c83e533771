# ------------------------------------------------------------------------------
# rdu_part.toml   Sign-off configuration of the Tulcea-RDU partition
# ------------------------------------------------------------------------------

include  = "signoff/rdu_part.limits.toml"
design   = "designs/rdu_part.json"
patience = 2

[files]
synth = "build/rdu_part/synth.v"
odb   = "build/rdu_part/final.odb"
gds   = "build/rdu_part/final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
