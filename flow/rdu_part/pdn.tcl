# ==============================================================================
# pdn.tcl   Partition power grid from the rails to M6
# ==============================================================================

set build $::env(BUILD_DIR)

read_db $build/2_floorplan.odb

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------------------

# Rails on M1 and M2, M5 straps across them and M6 straps on top. The M6
# straps are the partition's supply pins, which the top's M7 straps land on.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The register files have their supply pins on M4 across their width. With
# the core grid's M5 straps alone (every 5.4 um) the worst drop of the first
# full pass, 1.47% on VDD and 1.50% on VSS, sat on the tracker register file
# u_tracker/g_bank[1]: each M4 rail met an M5 strap only every 5.4 um. Dense
# M5 straps over each register file (every 1.08 um) take its rails up at five
# times as many points and meet the core grid's M6 straps, the partition's
# supply pins, wherever they cross.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeregfile_64x64 fakeregfile_128x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ------------------------------------------------------------------------------
# M3 under the core straps
# ------------------------------------------------------------------------------

# Each M5 strap meets every M2 rail of its net through a stacked via, whose
# M3 pads stand every 0.54 um along the strap. Signal wires between a strap
# pair's pads left 760 of the first partition route's 5,387 markers (M3
# spacing and shorts against VDD and VSS), so M3 is kept free there.
set block [ord::get_db_block]
set m3 [[ord::get_db_tech] findLayer M3]
set m5 [[ord::get_db_tech] findLayer M5]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc over_macro {x0 y0 x1 y1} {
  foreach box $::macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}
set strap_boxes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5} {
        continue
      }
      if {[$box getDY] < [$box getDX]} {
        continue
      }
      if {[over_macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        continue
      }
      lappend strap_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set strap_boxes [lsort -integer -index 0 $strap_boxes]
set gap_limit [expr {int(0.1 * [$block getDbUnitsPerMicron])}]
set merged {}
foreach box $strap_boxes {
  lassign $box x0 y0 x1 y1
  if {[llength $merged] > 0} {
    lassign [lindex $merged end] mx0 my0 mx1 my1
    if {$x0 - $mx1 < $gap_limit && $y0 < $my1 && $y1 > $my0} {
      lset merged end [list $mx0 [expr {min($my0, $y0)}] [expr {max($mx1, $x1)}] [expr {max($my1, $y1)}]]
      continue
    }
  }
  lappend merged $box
}
foreach box $merged {
  lassign $box x0 y0 x1 y1
  odb::dbObstruction_create $block $m3 $x0 $y0 $x1 $y1
}
puts "M3 kept free under [llength $merged] strap pairs ([llength $strap_boxes] straps)"

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/3_pdn.odb
