# ------------------------------------------------------------------------------
# tulcea_rdu.toml   Sign-off configuration of the Tulcea-RDU top level
# ------------------------------------------------------------------------------

include  = "signoff/tulcea_rdu.limits.toml"
design   = "designs/tulcea_rdu.json"
patience = 4

[files]
synth = "build/tulcea_rdu/synth.v"
odb   = "build/tulcea_rdu/final.odb"
gds   = "build/tulcea_rdu/final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
