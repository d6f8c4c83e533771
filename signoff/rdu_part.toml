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
# Core, fill and notice ports pass straight through the top: the partition
# takes the top's budgets less the top's share, 110 ps of setup and 40 ps
# of hold; the resets add the top's wire to the farthest partition.

[[timing.port]]
name      = ["fwd_*", "credit_*"]
modes     = ["func"]
input_ns  = [0.0, 0.51]
output_ns = [0.0, 0.51]

[[timing.port]]
name      = ["core_*"]
modes     = ["func"]
input_ns  = [-0.04, 0.56]
output_ns = [-0.04, 0.56]

[[timing.port]]
name      = ["fill_*", "wbn_*"]
modes     = ["func"]
input_ns  = [-0.04, 0.66]
output_ns = [-0.04, 0.66]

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

# ------------------------------------------------------------------------------
# Clock-domain crossings and structure
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.ack", "u_ring_node.request"]
reason = "four-phase handshake of the ring node: each level is held until the other side's synchronized answer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.rst_out_n", "u_ring_reset.stage1"]
reason = "asynchronous assertion, release through the ring_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["link_rst_n"]
to     = ["u_link_reset.rst_out_n", "u_link_reset.stage1"]
reason = "asynchronous assertion, release through the link_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_link_reset.rst_out_n"]
reason = "the link domain's reset state, synchronized into ring_clk (link_up), answers ring requests with an error while the link side is in reset"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.hold_rdata", "u_ring_node.hold_error"]
to     = ["u_ring_node.ret_out_rdata", "u_ring_node.ret_out_error"]
reason = "read data and error are held in the link domain until the request falls; the ring side takes them only with the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.reg_addr", "u_ring_node.reg_write", "u_ring_node.reg_wdata"]
reason = "the request fields load only while the ring node is idle and are used in the link domain only with the synchronized request"

[[allow]]
what   = "constant_output"
names  = ["core_header[17]", "core_header[22]", "core_header[23]", "core_header[24]", "core_header[25]", "core_header[26]", "core_header[27]", "core_header[28]", "core_header[29]", "core_header[30]", "core_header[31]"]
reason = "reserved bits of the core header and the kind bit that no beat sets are driven to zero (interface document, core port)"

[[allow]]
what   = "unread_input"
names  = ["credit_in[9]", "credit_in[10]", "credit_in[11]"]
reason = "the credit bus shifts one lane a hop westwards, so the partition reads all but the last lane of credit_in; the top ties the last partition's lane"
