# SCAN INSERTION
# ASAP7's scan_replace does not work, so each DFFHQN is replaced by the SDFH of
# the same drive by hand. SDFH has only QN, like DFFHQN, so the logic is kept.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]

  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> drive flavour]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  return $swapped
}

# The port (clock name) behind a register's clock pin, through clock gates and buffers.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A register whose data comes straight from a register of another clock is a
# synchronizer's first stage.
proc first_stage {inst roots} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set source [$driver getInst]
  return [expr {[dict exists $roots $source] && [dict get $roots $source] ne [dict get $roots $inst]}]
}

# Each chained scan_out port loses the tie-off of the RTL and gets a buffer
# whose input the chain connects after placement. Editing the netlist here,
# before any timing-driven step, keeps the resizer's view of it intact.
proc free_scan_outputs {indices} {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  foreach index $indices {
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      $driver disconnect
      remove_cone [$driver getInst]
    }
    set scan_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
    [$scan_buffer findITerm Y] connect $net
  }
}

proc remove_cone {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      set driver [$net getFirstOutput]
      odb::dbNet_destroy $net
      if {$driver ne "NULL"} {
        remove_cone [$driver getInst]
      }
    }
  }
}

# Chains are cut from the placed scan flops of each clock: vertical strips of
# equal count, walked up each strip in 5 um bands that alternate direction.
# chains maps a clock port to the indices of its scan_in and scan_out ports.
proc stitch_scan_chains {chains} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {5 * $dbu}]

  set roots {}
  set by_clock {}
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![[$inst getMaster] isSequential]} {
      continue
    }
    set root [clock_root $clock_pin]
    dict set roots $inst $root
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend by_clock $root $inst
    }
  }

  dict for {clock indices} $chains {
    if {![dict exists $by_clock $clock]} {
      fail "no scan flops on clock $clock"
    }
    # The flops of one clock gate follow each other in a chain at the place
    # of the gate's group, so that a shift path joins two pins of one clock
    # net and needs no hold buffer.
    set members {}
    foreach inst [dict get $by_clock $clock] {
      set net [[$inst findITerm CLK] getNet]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        dict lappend members $net $inst
      }
    }
    set centre {}
    dict for {net insts} $members {
      set x 0
      set y 0
      foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
      }
      dict set centre $net [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
    }
    set keyed {}
    foreach inst [dict get $by_clock $clock] {
      lassign [$inst getLocation] own_x own_y
      set net [[$inst findITerm CLK] getNet]
      lassign [list $own_x $own_y] x y
      if {[dict exists $centre $net]} {
        lassign [dict get $centre $net] x y
      }
      lappend keyed [list $inst $x $y $own_x $own_y]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set count [llength $indices]
    set total [llength $keyed]

    for {set c 0} {$c < $count} {incr c} {
      set first [expr {$c * $total / $count}]
      set last [expr {($c + 1) * $total / $count - 1}]
      set walk {}
      foreach entry [lrange $keyed $first $last] {
        lassign $entry inst x y own_x own_y
        set row [expr {$y / $band}]
        set own_row [expr {$own_y / $band}]
        lappend walk [list $inst $row [expr {$row % 2 ? -$x : $x}] $own_row [expr {$own_row % 2 ? -$own_x : $own_x}]]
      }
      set chain {}
      foreach index {4 3 2 1} {
        set walk [lsort -integer -index $index $walk]
      }
      foreach entry $walk {
        lappend chain [lindex $entry 0]
      }

      # Never end on a synchronizer's first stage
      set end [expr {[llength $chain] - 1}]
      while {$end > 0 && [first_stage [lindex $chain $end] $roots]} {
        incr end -1
      }
      set chain [concat [lrange $chain 0 [expr {$end - 1}]] [lrange $chain [expr {$end + 1}] end] [list [lindex $chain $end]]]

      set index [lindex $indices $c]
      set net [[$block findBTerm "scan_in\[$index\]"] getNet]
      foreach inst $chain {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$inst getName]_scan"]
          $output connect $net
        }
      }

      set scan_buffer [$block findInst "scan_out_buffer_$index"]
      [$scan_buffer findITerm A] connect $net
      puts "scan chain $index: [llength $chain] flops on $clock"
    }
  }
}
