# ==============================================================================
# libraries.tcl   ASAP7 timing views of one corner for both levels
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
if {![info exists corner]} {
  set corner SS
}

# ------------------------------------------------------------------------------
# Standard cells
# ------------------------------------------------------------------------------

source $platform/liberty_suppressions.tcl

foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*]
  }
}

# RVT is read for the clock gate that the RTL instantiates and for the port
# driver of the constraints; no other RVT cell is used.
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*]
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_*]

# ------------------------------------------------------------------------------
# Register files
# ------------------------------------------------------------------------------

# The register files ship a typical view only.
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# ------------------------------------------------------------------------------
# Hardened partition
# ------------------------------------------------------------------------------

# The top reads the partition as a macro, through its view of this corner.
if {[info exists ::env(DESIGN)] && $::env(DESIGN) eq "tulcea_rdu"} {
  read_liberty $::env(PART_BUILD)/rdu_part_$corner.lib
}
