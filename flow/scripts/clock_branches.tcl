# CLOCK BRANCHES
# report_clock_branches: the clock latency (worst corner, late) of the
# registers under each clock gate and of those on the free tree, so that the
# gap between gated and free branches can be read. Needs propagated clocks and
# parasitics. Returns a dict: branch -> list of latencies in ps.

proc branch_latency_ps {pin} {
  # Brings arrivals up to date (incremental after an edit).
  sta::find_timing 1
  set vertex [lindex [$pin vertices] 0]
  # The rising edge: the worst arrival of any edge would be the falling
  # edge's, half a period later.
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# The clock gate above a clock pin's net, or "free" when only buffers lie
# between the net and a port.
proc clock_branch {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return free
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return "other:[$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return free
}

proc report_clock_branches {} {
  set branches {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [string match ICG* [$master getName]]} {
      set clock [$inst findITerm clk]
      if {$clock eq "NULL" || ![$master isBlock]} {
        continue
      }
    }
    set net [$clock getNet]
    if {$net eq "NULL"} {
      continue
    }
    set latency [branch_latency_ps [sta::find_pin "[$inst getName]/[[$clock getMTerm] getName]"]]
    if {$latency eq ""} {
      continue
    }
    set branch [clock_branch $net]
    if {[$master isBlock]} {
      set branch "macro:[$inst getName]"
    }
    dict lappend branches $branch $latency
  }
  puts [format "%-60s %6s %8s %8s %8s" branch sinks min mean max]
  dict for {branch latencies} $branches {
    set sum 0.0
    foreach latency $latencies {
      set sum [expr {$sum + $latency}]
    }
    puts [format "%-60s %6d %8.1f %8.1f %8.1f" $branch [llength $latencies] \
      [tcl::mathfunc::min {*}$latencies] [expr {$sum / [llength $latencies]}] [tcl::mathfunc::max {*}$latencies]]
  }
  return $branches
}

# The clock port behind a clock net, through buffers, inverters and gates.
proc clock_port {net} {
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

# TREE FIGURES
# write_tree_figures FILE: the clock arrival (late, worst corner) of the
# registers on the clk port's tree, as the targets check reads it, a figure
# a line: count, min, p10, mean, p90 and max, the means of gated and free
# registers, the SRAMs' earliest and latest, and the clock and hold cells.
proc write_tree_figures {path} {
  set all {}
  set kinds {gated {} free {} sram {}}
  set clock_cells 0
  set hold_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
      incr hold_cells
    }
    if {[string match ICG* $name]} {
      incr clock_cells
    } elseif {[string match BUF* $name]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
        incr clock_cells
      }
    }
    if {[$master isBlock]} {
      set pin clk
      if {[$inst findITerm $pin] eq "NULL"} {
        set pin rclk
      }
    } elseif {![$master isSequential] || [string match ICG* $name]} {
      continue
    } else {
      set pin CLK
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [clock_port [$iterm getNet]] ne "clk"} {
      continue
    }
    set latency [branch_latency_ps [sta::find_pin "[$inst getName]/$pin"]]
    if {$latency eq ""} {
      continue
    }
    if {[$master isBlock]} {
      dict lappend kinds sram $latency
      continue
    }
    lappend all $latency
    dict lappend kinds [expr {[clock_branch [$iterm getNet]] eq "free" ? "free" : "gated"}] $latency
  }
  set all [lsort -real $all]
  set count [llength $all]
  set out [open $path w]
  puts $out "registers $count"
  puts $out [format "min_ps %.1f" [lindex $all 0]]
  puts $out [format "p10_ps %.1f" [lindex $all [expr {$count / 10}]]]
  puts $out [format "mean_ps %.1f" [expr {[tcl::mathop::+ {*}$all] / $count}]]
  puts $out [format "p90_ps %.1f" [lindex $all [expr {$count * 9 / 10}]]]
  puts $out [format "max_ps %.1f" [lindex $all end]]
  foreach kind {gated free} {
    set values [dict get $kinds $kind]
    if {[llength $values] > 0} {
      puts $out [format "${kind}_mean_ps %.1f" [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
  }
  set srams [lsort -real [dict get $kinds sram]]
  if {[llength $srams] > 0} {
    puts $out [format "sram_min_ps %.1f" [lindex $srams 0]]
    puts $out [format "sram_max_ps %.1f" [lindex $srams end]]
  }
  puts $out "clock_cells $clock_cells"
  puts $out "hold_cells $hold_cells"
  close $out
}
