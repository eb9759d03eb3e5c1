# CLOCK TREE AND REGISTERS
# From each clock port down to the register clock pins, every net and every
# buffer, inverter and delay cell is made dont_touch. Clock gates, registers
# and SRAMs are not, because a dont_touch load takes no hold buffer (RSZ-3009
# on an SRAM input in a trial on the pipe's global route). Their sizes are
# kept instead by barring every sequential cell, and their places by the
# locked legalization. The flags are cleared again before the database is
# written (release_clock_tree).
proc hold_clock_tree {} {
  set block [ord::get_db_block]
  set held {}
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  set tree_cells 0
  set tree_nets 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[$net isDoNotTouch]} {
      continue
    }
    $net setDoNotTouch 1
    lappend held $net
    incr tree_nets
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match ICG* $master] && $pin eq "CLK"} {
        set output [$inst findITerm GCLK]
      } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
        set output [$inst findITerm Y]
        if {![$inst isDoNotTouch]} {
          $inst setDoNotTouch 1
          lappend held $inst
          incr tree_cells
        }
      } else {
        continue
      }
      if {[$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }

  set sequential {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isSequential] && ![$master isBlock]} {
        lappend sequential [$master getName]
      }
    }
  }
  set_dont_use [get_lib_cells $sequential]
  puts "clock tree held: $tree_cells buffers, $tree_nets nets; [llength $sequential] sequential cells barred"
  return $held
}

proc release_clock_tree {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# CELL SHARES
proc report_vt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "SLVT share %.2f%% (%d of %d cells)" [expr {100.0 * $slvt / max($cells, 1)}] $slvt $cells]
}

# The master and place of every instance, by name
proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

# LEGALIZATION, WIRES AND FILL
# As in the 900 MHz ECO (flow/scripts/eco.tcl): unchanged cells are locked, so
# that only new and resized cells move. The nets of every new, resized or
# moved cell, and of the cells within 1 um of it, lose their wires, because
# the router found no access point on an untouched pin next to a new cell in
# run r09 (DRT-1231). The route follows in a session of its own.
#
# A Vt swap counts as unchanged here. The L, R and SL LEFs of each cell differ
# only in the FOREIGN name and the implant layers, so a swapped cell keeps its
# place and its wires. The pipe's first 940 MHz round, with Vt swaps freed,
# sent 3,269 nets back to the router for 90 swaps and one hold cell.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}

proc finish_round {before} {
  set block [ord::get_db_block]
  if {[llength [$block getRegions]] > 0} {
    join_fence_groups
  }

  set unchanged {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [footprint [lindex [dict get $before $name] 0]] eq [footprint [[$inst getMaster] getName]]
        && [$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
      lappend unchanged $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal: $message"
  }

  set changed {}
  set added 0
  set resized 0
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    if {![dict exists $before $name]} {
      incr added
      lappend changed $inst
      continue
    }
    lassign [dict get $before $name] old_master old_x old_y
    set place [list $old_x $old_y]
    if {$old_master ne $master && [footprint $old_master] eq [footprint $master] && $place eq [$inst getLocation]} {
      incr swapped
    } elseif {$old_master ne $master} {
      incr resized
      lappend changed $inst
    } elseif {$place ne [$inst getLocation]} {
      lappend changed $inst
    }
  }

  set reach [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst $changed {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set touched {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set near [expr {[lsearch -exact $changed $inst] >= 0}]
    if {!$near} {
      foreach area $boxes {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
          set near 1
          break
        }
      }
    }
    if {!$near} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "round: $added cells added, $resized resized, $swapped Vt swaps in place, [llength $changed] added, resized or moved, [dict size $touched] nets to route again"
  global_route -end_incremental

  set fill_cells {}
  foreach flavour {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_cells
  global_connect
  require_connected_supplies
}
