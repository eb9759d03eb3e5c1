# The top's second ECO round: eco.tcl with the SDC read again once the
# extracted parasitics are in. The func SDC budgets the ports from the
# registers' mean clock arrival (at_mean_arrival), measured as it is read,
# and eco.tcl reads it before its SPEF. In run r14 the first round so saw
# the ports' clock 432 ps late against 472 ps extracted, and left setup at
# -25.6 ps from rdrsp_valid to the clock gate copies of u_input_gate.
rename ::read_spef ::eco_stock_read_spef
proc ::read_spef {args} {
  ::eco_stock_read_spef {*}$args
  if {[lindex $args 0] eq "-corner" && [lindex $args 1] eq [lindex $::corner_names end]} {
    read_constraints $::env(SDC)
    set_propagated_clock [all_clocks]
    # OpenSTA's exception commands read the caller's frames for the SDC line
    # and stop on this procedure's, so the path is set from the top level.
    uplevel #0 {set_false_path -from [get_ports {scan_en test_mode}]}
    puts "SDC read again after the SPEF of every corner"
  }
}

# CLOCK DRIVERS
# Sign-off holds clock pins to 60 ps of slew at TT, a corner that the repairs
# do not judge, and repair_design leaves clock nets alone. In run r14 the
# first round left 30 clock pins over the limit (up to 62.5 ps) behind two
# drivers, a tree buffer with 24 flops up to 21.6 um away and a clock gate
# with 19. So this round loads the typical corner too, and each driver of a
# clock pin over CLOCK_SLEW_LIMIT less EXTRACTED_SLEW_MARGIN percent there is
# sized up, one drive a pass, just before the repairs, so that they see its
# new delay and the legalization and the route take it as a changed cell. A
# size that makes its pins worse is taken back.
source $::env(FLOW_DIR)/scripts/eco_margins.tcl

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

proc size_clock_drivers {limit_ps} {
  if {[lsearch -exact $::corner_names typical] < 0} {
    fail "the clock driver sizes need the typical corner"
  }
  set limit [expr {$limit_ps * (100 - $::env(EXTRACTED_SLEW_MARGIN)) / 100.0}]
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

rename ::repair_design ::eco_stock_repair_design
proc ::repair_design {args} {
  size_clock_drivers $::env(CLOCK_SLEW_LIMIT)
  ::eco_stock_repair_design {*}$args
}

source $::env(FLOW_DIR)/scripts/eco.tcl
