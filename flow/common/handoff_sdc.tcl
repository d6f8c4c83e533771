# ==============================================================================
# handoff_sdc.tcl   Hand-off constraints of one mode, as read
# ==============================================================================

set build   $::env(BUILD_DIR)
set design  $::env(DESIGN)
set handoff $::env(HANDOFF_DIR)
set mode    $::env(HANDOFF_MODE)

# ------------------------------------------------------------------------------
# Corners with their parasitics
# ------------------------------------------------------------------------------

# Every port budget counts from the register nearest the mean clock arrival
# (at_mean_arrival), which is chosen over the corners loaded, so all three
# are read with their extracted parasitics.
set platform $::env(FLOW_HOME)/platforms/asap7
set corners  {SS TT FF}

source $platform/liberty_suppressions.tcl

define_corners {*}$corners

foreach corner $corners {
  foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*]
    }
  }
  read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*]
  read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_*]

  # The register files ship a typical view only.
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib

  if {$design eq "tulcea_rdu"} {
    read_liberty -corner $corner $::env(PART_BUILD)/rdu_part_$corner.lib
  }
}

read_db $build/final.odb

foreach corner $corners {
  read_spef -corner $corner $handoff/${design}_$corner.spef
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set clock_tree_built 1
read_sdc $::env(HANDOFF_SOURCE)/flow/$design/$mode.sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $handoff/${design}_$mode.sdc
