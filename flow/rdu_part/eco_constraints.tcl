# ==============================================================================
# eco_constraints.tcl   Partition constraints tightened for the routed repair
# ==============================================================================

# The core ports pass straight through the top, which keeps 450 ps of the
# cycle outside the block for them (requirements, section on the top's port
# budgets). The partition's func.sdc gives its core ready input the same
# 450 ps, but at the top the input buffer and wire to the partition pin took
# 26 ps at global route, and the top's registers, from which the port delay
# counts, may be clocked up to the balance limit of the trunks after the
# partition's. On the RTL of 8f1e5cd the partition closed this input with
# 18 ps at global route, its worst path ending at the spill clock gates'
# enables, which are clocked early on their branch; the RTL now keeps it out
# of every enable. The repair works to 40 ps more on it.
# Sign-off judges the partition on func.sdc.
set_input_delay {*}[at_mean_arrival link_clk] -max 490 [get_ports core_ready]
