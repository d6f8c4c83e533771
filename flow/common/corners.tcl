# ==============================================================================
# corners.tcl   ASAP7 timing views of the slow and the fast corner
# ==============================================================================
#
# The stages from the clock tree on repair setup at the slow corner and hold
# at the fast one in one session, so each corner is read as a corner of its
# own. The views are those of libraries.tcl, which reads one corner.

set platform $::env(FLOW_HOME)/platforms/asap7
set corners  {SS FF}

source $platform/liberty_suppressions.tcl

define_corners {*}$corners

foreach corner $corners {
  foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*]
    }
  }

  # RVT for the RTL's clock gate and the constraints' port driver only
  read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*]
  read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_*]

  # The register files ship a typical view only.
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib

  # The top reads the partition through its view of each corner.
  if {$::env(DESIGN) eq "tulcea_rdu"} {
    read_liberty -corner $corner $::env(PART_BUILD)/rdu_part_$corner.lib
  }
}
