# FOURTH 900 MHZ ROUND ON THE TOP: VT SWAPS FROM FLAT TIMING (OpenSTA)
# The top's own timing times the pipes by their views and passes; flat
# timing across both netlists (scripts/flat_timing.tcl) budgets the ports
# from the mean clock arrival of all registers, the pipes' included, and
# after the third round missed setup at SS on the rdrsp_valid paths (run
# r15, -10.4 ps). This round reads the same flat session and, while the
# worst setup path misses SETUP_MARGIN, swaps one of the top's own cells on
# it to its SLVT twin: of the cells on that path, the one whose swap gives
# the path's endpoint the most slack. A Vt twin has the same footprint and
# pins, so the routed wires stay as they are (eco_swap.tcl applies the list).
# Settings from the environment, besides those of scripts/flat_load.tcl:
#   SETUP_MARGIN (ps): the worst setup slack to reach
#   HOLD_GUARD (ps): the least hold slack at the cell's output pins after
#     its swap, in this session's corner
#   MAX_SWAPS: the most swaps, after which the round stops and fails
#   SWAPS: the list written, one line a swap: instance, old cell, new cell
set root [file normalize [file join [file dirname [info script]] ../..]]
source [file join $root scripts/flat_load.tcl]

set margin [setting SETUP_MARGIN 3]
set hold_guard [setting HOLD_GUARD 20]
set max_swaps [setting MAX_SWAPS 20]
if {![info exists ::env(SWAPS)]} {
  fail "SWAPS is not set"
}

# A cell that the round may swap: the top's own combinational cells, not a
# hold cell (HB*), whose delay is the point, nor a clock gate, register,
# latch or SRAM, and only where an SLVT twin exists.
proc twin_of {inst} {
  if {[level_of [get_full_name $inst]] ne "top"} {
    return ""
  }
  set master [get_property $inst ref_name]
  if {[regexp {^(HB|ICG|DFF|SDF|DHL|DLL|ASYNC|fake)} $master]} {
    return ""
  }
  if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $master -> base]} {
    return ""
  }
  set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
  if {$twin eq ""} {
    return ""
  }
  return [lindex $twin 0]
}

proc output_pins {inst} {
  return [get_pins -quiet -of_objects $inst -filter "direction == output"]
}

proc least_hold {inst} {
  set least 1e9
  foreach pin [output_pins $inst] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $least} {
      set least $slack
    }
  }
  return $least
}

# Worst slack as report_checks reads it. After replace_cell, sta::worst_slack
# read -1228 ps where report_checks and a fresh session read +4.2 ps (seen
# on the third round's database), so the round reads paths alone.
proc worst {side} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    fail "no $side path"
  }
  return [get_property [lindex $ends 0] slack]
}

set start_setup [worst max]
set start_hold [worst min]
puts [format "fourth round: start setup %.1f ps, hold %.1f ps (%s, %s); margin %.1f ps" \
  $start_setup $start_hold $mode $corner $margin]

set swaps {}
set reached 0
while {[llength $swaps] < $max_swaps} {
  set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set slack [get_property $worst slack]
  if {$slack >= $margin} {
    set reached 1
    break
  }
  set endpoint [get_property $worst endpoint]
  set candidates {}
  foreach point [get_property $worst points] {
    set inst [[get_property $point pin] instance]
    if {$inst eq "NULL" || $inst eq ""} {
      continue
    }
    set name [get_full_name $inst]
    if {[dict exists $candidates $name]} {
      continue
    }
    set twin [twin_of $inst]
    if {$twin ne ""} {
      dict set candidates $name [list $inst $twin]
    }
  }
  if {[dict size $candidates] == 0} {
    puts [format "fourth round: worst path to %s (%.1f ps) has no cell to swap" [get_full_name $endpoint] $slack]
    break
  }

  # Try each, keep the best that holds the hold guard.
  set best ""
  set best_slack $slack
  dict for {name pair} $candidates {
    lassign $pair inst twin
    set old [get_lib_cells */[get_property $inst ref_name]]
    replace_cell $inst $twin
    set after [get_property $endpoint slack_max]
    set hold [least_hold $inst]
    replace_cell $inst $old
    if {$hold >= $hold_guard && $after > $best_slack + 0.05} {
      set best $name
      set best_slack $after
    }
  }
  if {$best eq ""} {
    puts [format "fourth round: no swap on the worst path to %s (%.1f ps) gains slack within the hold guard" \
      [get_full_name $endpoint] $slack]
    break
  }
  lassign [dict get $candidates $best] inst twin
  set old_name [get_property $inst ref_name]
  replace_cell $inst $twin
  lappend swaps [list $best $old_name [get_name $twin]]
  puts [format "fourth round: %s %s -> %s: endpoint %s %.1f -> %.1f ps, least hold at its outputs %.1f ps" \
    $best $old_name [get_name $twin] [get_full_name $endpoint] $slack $best_slack [least_hold $inst]]
}

set end_setup [worst max]
set end_hold [worst min]
puts [format "fourth round: %d swaps; setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" \
  [llength $swaps] $start_setup $end_setup $start_hold $end_hold]

set handle [open $::env(SWAPS) w]
puts $handle "# Written by flow/scripts/eco_top4.tcl: instance, cell before, cell after"
foreach swap $swaps {
  puts $handle [join $swap " "]
}
close $handle

if {!$reached} {
  fail [format "worst setup slack %.1f ps is below the margin of %.1f ps" $end_setup $margin]
}
if {$end_hold < 0} {
  fail [format "hold slack %.1f ps after the swaps" $end_hold]
}
