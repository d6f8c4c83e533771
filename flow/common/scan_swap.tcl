# ==============================================================================
# scan_swap.tcl   Flip-flops replaced by scan flip-flops
# ==============================================================================

set build $::env(BUILD_DIR)

read_db $build/3_pdn.odb

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# Each DFFHQN becomes an SDFHx1 of its own flavour, which has only QN too, so
# the chains will invert at every stage. SE takes scan_en. Until the chains are
# stitched, SI takes the flip-flop's own D net, so that the netlist keeps its
# function whatever scan_en is. The reset synchronizers' DFFASRHQN has no scan
# twin and stays.
set swapped 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if {![regexp {^DFFHQNx[0-9]_ASAP7_75t_(L|SL|R)$} [$old_master getName] -> flavour]} {
    continue
  }

  set name   [$inst getName]
  set data   [[$inst findITerm D] getNet]
  set clock  [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$flavour] $name]
  [$scan findITerm D]   connect $data
  [$scan findITerm SI]  connect $data
  [$scan findITerm SE]  connect $scan_enable
  [$scan findITerm CLK] connect $clock
  if {$output ne "NULL"} {
    [$scan findITerm QN] connect $output
  }
  incr swapped
}

global_connect

puts "Swapped $swapped flip-flops for SDFHx1"

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set plain {}
foreach inst [$block getInsts] {
  if {[string match DFFH* [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  error "[llength $plain] flip-flops without a scan twin: [lrange $plain 0 9]"
}

write_db $build/4_scan.odb
