# CLOCK PIN SLEW AT TT FOR THE TOP'S ECO ROUNDS
# Sign-off holds clock pins to 60 ps of slew at TT, a corner that the repairs
# do not judge, and repair_design leaves clock nets alone. A round that
# sources this file loads the typical corner too (CORNERS) and judges every
# register, clock gate and SRAM clock pin there against CLOCK_SLEW_LIMIT less
# CLOCK_SLEW_MARGIN percent. Procedures of eco_margins.tcl are used.

# {pin slew} of each clock pin (registers, clock gates, SRAMs) over the
# limit at the typical corner
proc typical_clock_violators {limit} {
  array set keys {-corner typical}
  set scenes [sta::parse_scenes_or_all keys]
  set pins [all_registers -clock_pins]
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    lappend pins {*}[get_pins -quiet -of_objects $gate -filter "name == CLK"]
  }
  set over {}
  foreach pin $pins {
    set worst 0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [$vertex slew_scenes_string $edge $scenes max 0 3]
        if {[string is double -strict $slew] && $slew > $worst} {
          set worst $slew
        }
      }
    }
    if {$worst > $limit} {
      lappend over [list $pin $worst]
    }
  }
  return $over
}

# Clock nets with a pin over the limit, and their worst slew
proc clock_nets_over {limit} {
  set nets {}
  foreach violator [typical_clock_violators $limit] {
    lassign $violator pin slew
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || $slew > [lindex [dict get $nets $name] 1]} {
      dict set nets $name [list $net $slew]
    }
  }
  return $nets
}

proc split_clock_leaves {limit_ps min_loads} {
  set limit [expr {$limit_ps * (100 - $::env(CLOCK_SLEW_MARGIN)) / 100.0}]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  dict for {name entry} [clock_nets_over $limit] {
    lassign $entry net slew
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    # Only a buffer's leaf is split; a clock gate's is left to the sizes.
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
        || [llength $loads] < $min_loads} {
      continue
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    lassign [$driver getAvgXY] found dx dy
    set middle [expr {$axis == 1 ? $dx : $dy}]
    set sorted [lsort -real -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    # The half on the side of the box away from the driver
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    set low_centre [expr {([lindex $low 0 $axis] + [lindex $low end $axis]) / 2.0}]
    set high_centre [expr {([lindex $high 0 $axis] + [lindex $high end $axis]) / 2.0}]
    set far [expr {abs($low_centre - $middle) > abs($high_centre - $middle) ? $low : $high}]
    set pins {}
    set sx 0
    set sy 0
    foreach load $far {
      lassign $load iterm x y
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / double([llength $far]) / $dbu}]
    set cy [expr {$sy / double([llength $far]) / $dbu}]
    set cell [[[$driver getInst] getMaster] getName]
    incr count
    insert_buffer -load_pins $pins -buffer_cell $cell -location [list $cx $cy] \
      -buffer_name eco_leaf_split_$count -net_name eco_leaf_split_net_$count
    puts [format "ECO: clock leaf %s (%.1f ps): %d of %d loads moved to a %s at (%.1f, %.1f)" \
      $name $slew [llength $far] [llength $loads] $cell $cx $cy]
  }
  if {$count > 0} {
    read_constraints $::env(SDC)
    set_propagated_clock [all_clocks]
    uplevel #0 {set_false_path -from [get_ports {scan_en test_mode}]}
    puts "ECO: $count clock leaves split; SDC read again"
  }
}

proc size_clock_drivers {limit_ps} {
  if {[lsearch -exact $::corner_names typical] < 0} {
    fail "the clock driver sizes need the typical corner"
  }
  set limit [expr {$limit_ps * (100 - $::env(CLOCK_SLEW_MARGIN)) / 100.0}]
  # driver name -> {instance, master before, worst slew before}
  set sized {}
  for {set pass 1} {$pass <= 4} {incr pass} {
    set worst {}
    set drivers {}
    set violators [typical_clock_violators $limit]
    puts "ECO: clock pass $pass: [llength $violators] clock pins over $limit ps at TT"
    foreach violator $violators {
      lassign $violator pin slew
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          set driver_name [$driver getName]
          dict set drivers $driver_name $driver
          if {![dict exists $worst $driver_name] || $slew > [dict get $worst $driver_name]} {
            dict set worst $driver_name $slew
          }
        }
      }
    }
    dict for {driver_name entry} $sized {
      lassign $entry inst old_master before
      if {[dict exists $worst $driver_name] && [dict get $worst $driver_name] > $before} {
        puts "ECO: clock pass $pass: $driver_name back to $old_master ([dict get $worst $driver_name] ps against $before ps)"
        $inst swapMaster [[ord::get_db] findMaster $old_master]
        dict unset drivers $driver_name
      }
    }
    set sized [dict create]
    if {[dict size $drivers] == 0 || $pass == 4} {
      break
    }
    dict for {driver_name driver} $drivers {
      if {[[$driver getMaster] isBlock]} {
        continue
      }
      set old [[$driver getMaster] getName]
      set new [size_up $driver]
      if {$new eq ""} {
        puts "ECO: clock pass $pass: $driver_name ($old, [dict get $worst $driver_name] ps) has no larger size"
        continue
      }
      puts "ECO: clock pass $pass: $driver_name ([dict get $worst $driver_name] ps) $old -> $new"
      dict set sized $driver_name [list $driver $old [dict get $worst $driver_name]]
    }
  }
}
