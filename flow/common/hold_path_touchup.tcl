# ==============================================================================
# hold_path_touchup.tcl   Delay cells along the hold path
# ==============================================================================

# A register's data pin can close a tight setup path and a hold miss at once,
# when they arrive through different inputs of its logic: on the partition of
# 2026-12-24 the notice registers' selects (wbn_valid, 660 ps of input delay)
# left 10 to 40 ps of setup at SS at the data pin, while their data bits
# (wbn_id, -40 ps) missed hold at FF by up to 8.8 ps, so the delay cell at the
# data pin (flow/common/hold_touchup.tcl) was refused. This plan walks the
# worst hold path back from the endpoint and takes the first cell input whose
# own setup slack holds the delay cell, by the same rule: 2.3 times its FF
# delay with 5 ps to spare. A pin deeper in the path delays fewer paths, so
# the walk starts at the endpoint. Where no pin can take a cell that covers
# the miss, the pin that takes the largest gets it. The caller inserts the
# plan with insert_touchups, legalises and reroutes.

# Pins whose delay cell took more setup than the rule allowed; later rounds
# pass them by.
set touchup_refused {}

proc hold_path_touchups {margin {limit 2000}} {
  set ends [find_timing_paths -path_delay min -corner FF -group_path_count $limit \
    -endpoint_path_count 1 -slack_max $margin]
  # Every path is read before any other query, which would free it.
  set misses {}
  foreach end $ends {
    set pins {}
    foreach pin [[$end path] pins] {
      lappend pins [get_full_name $pin]
    }
    lappend misses [list [get_full_name [$end pin]] [expr {[$end slack] * 1e12}] $pins]
  }
  set plan {}
  set taken {}
  set skipped 0
  set moved 0
  foreach miss $misses {
    lassign $miss name slack path_pins
    set deficit [expr {$margin - $slack}]
    # Cell inputs on the data path, from the endpoint back to the launching
    # register's output or the input port, which end the walk.
    if {[lindex $path_pins 0] ne $name} {
      set path_pins [lreverse $path_pins]
    }
    if {[lindex $path_pins 0] ne $name} {
      error "hold path touch-up: the path to $name does not end at it"
    }
    set candidates {}
    set first 1
    foreach pin_name $path_pins {
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        if {$first} {
          set first 0
          continue
        }
        break
      }
      set first 0
      if {[get_property $pin is_register_clock]} {
        break
      }
      if {[get_property $pin direction] eq "output"} {
        set cell [get_cells -of_objects $pin]
        if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]] > 0} {
          break
        }
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend candidates $pin_name
      }
    }
    set best_pin ""
    set best_cell ""
    set best_delay 0
    foreach pin_name $candidates {
      if {$pin_name in $taken || $pin_name in $::touchup_refused} {
        continue
      }
      set setup [get_property [get_pins $pin_name] slack_max]
      set cell ""
      set delay 0
      foreach item $::touchup_cells {
        lassign $item master cell_delay
        if {2.3 * $cell_delay + 5 > $setup} {
          break
        }
        set cell $master
        set delay $cell_delay
        if {$cell_delay >= $deficit} {
          break
        }
      }
      if {$cell ne "" && $delay > $best_delay} {
        set best_pin $pin_name
        set best_cell $cell
        set best_delay $delay
      }
      if {$best_delay >= $deficit} {
        break
      }
    }
    if {$best_pin eq ""} {
      incr skipped
      continue
    }
    if {$best_pin ne $name} {
      incr moved
    }
    lappend taken $best_pin
    lappend plan [list $best_pin $best_cell]
  }
  puts "Hold path touch-up: [llength $misses] endpoints within $margin ps at FF, [llength $plan] delay cells ($moved ahead of the endpoint's own pin), $skipped left"
  return $plan
}

# The rule of 2.3 times the FF delay is an estimate: on the partition of
# 2026-12-25 an HB2 took 60.5 ps at SS behind a slow inverter, and delay
# cells of later rounds stacked on one path, which then missed setup by
# 26.5 ps. So each new delay cell (hold_touchup_FIRST up to LAST) whose
# output is left with less than MARGIN ps of setup slack goes again, and
# its pin is refused from then on.
proc remove_costly_touchups {first last margin} {
  set block [ord::get_db_block]
  set removed 0
  for {set index $first} {$index < $last} {incr index} {
    set name "hold_touchup_$index"
    set buffer [$block findInst $name]
    if {$buffer eq "NULL"} {
      continue
    }
    set setup [get_property [get_pins $name/Y] slack_max]
    if {$setup >= $margin} {
      continue
    }
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]]] {
      if {[get_full_name $pin] ne "$name/Y"} {
        lappend ::touchup_refused [get_full_name $pin]
      }
    }
    set input  [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $buffer} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    foreach iterm $loads {
      $iterm connect $input
    }
    incr removed
  }
  puts "Hold path touch-up: $removed of [expr {$last - $first}] delay cells taken out again for setup under $margin ps"
  return $removed
}
