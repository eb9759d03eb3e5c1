# SRAM CLOCKS AT THE TOP (CTS_SRAM_SCRIPT)
# Sourced by cts.tcl after the tree is built, with sram_clocks holding each
# SRAM clock pin that was taken off its net before the build.
#
# At the top the tree's gated and free branches end up to 210 ps apart (run
# r08), so the nearest leaf may be far from the latency of the registers that
# write an SRAM. Each SRAM is hung instead, through a BUFx12 of its own, on the
# net of the free tree (buffers only from the clock root, no clock gate
# between) whose latency best matches the registers that drive its inputs,
# less about 30 ps (DR-12). The SRAM's clock must stay ungated, as the RTL
# clocks it from the root.

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc latency_ps {pin} {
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

proc inst_xy {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# Nets of the free tree below a root net: reached through buffers alone.
proc free_tree_nets {net} {
  set nets [list $net]
  set todo [list $net]
  while {[llength $todo] > 0} {
    set todo [lassign $todo current]
    foreach sink [$current getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set inst [$sink getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [[$sink getMTerm] getName] eq "A"} {
        set below [[$inst findITerm Y] getNet]
        if {$below ne "NULL"} {
          lappend nets $below
          lappend todo $below
        }
      }
    }
  }
  return $nets
}

# Registers whose outputs reach the SRAM's inputs, and their clock latency.
# Names are looked up exactly, as instance names hold brackets and dividers.
proc sta_pin {inst_name pin_name} {
  return [sta::find_pin "$inst_name/$pin_name"]
}

proc writer_latencies {sram} {
  set inputs {}
  foreach iterm [$sram getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $pin_name ni {clk rclk wclk}} {
      lappend inputs [sta_pin [$sram getName] $pin_name]
    }
  }
  set latencies {}
  # all_fanin is not among this OpenROAD's commands: its engine, flat, startpoints only.
  foreach start [sta::find_fanin_pins $inputs 1 1 0 0 0 0] {
    if {[get_property $start is_port]} {
      continue
    }
    set db_inst [[sta::sta_to_db_pin $start] getInst]
    if {[string match ICG* [[$db_inst getMaster] getName]] || [$db_inst findITerm CLK] eq "NULL"} {
      continue
    }
    set latency [latency_ps [sta_pin [$db_inst getName] CLK]]
    if {$latency ne ""} {
      dict set latencies [$db_inst getName] $latency
    }
  }
  return [dict values $latencies]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
# About a BUFx12 into one SRAM clock pin at SS, and the cost of distance:
# a long branch from the tree loads the net that it taps.
set buffer_delay_ps 20.0
set distance_cost_ps_per_um 0.5
set early_ps 30.0

set sram_pins {}
dict for {key net} $sram_clocks {
  lassign $key name pin
  dict lappend sram_pins $name [list $pin $net]
}

dict for {name pins} $sram_pins {
  set sram [$block findInst $name]
  lassign [lindex $pins 0] pin root
  lassign [[$sram findITerm $pin] getAvgXY] found x y

  set writers [writer_latencies $sram]
  if {[llength $writers] == 0} {
    fail "SRAM $name: no register drives its inputs"
  }
  set first [tcl::mathfunc::min {*}$writers]
  set last [tcl::mathfunc::max {*}$writers]
  set target [expr {$first - $early_ps}]

  set best {}
  set best_cost 1e30
  foreach net [free_tree_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_inst [$driver getInst]
    set arrival [latency_ps [sta_pin [$driver_inst getName] [[$driver getMTerm] getName]]]
    if {$arrival eq ""} {
      continue
    }
    lassign [inst_xy $driver_inst] driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
    set error [expr {abs($arrival + $buffer_delay_ps - $target)}]
    set cost [expr {$error + $distance_cost_ps_per_um * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $arrival $distance]
    }
  }
  if {$best eq {}} {
    fail "SRAM $name: the free tree of [$root getName] has no buffered net"
  }
  lassign $best source arrival distance

  regsub -all {[^A-Za-z0-9_]} $name _ stem
  set buffer [odb::dbInst_create $block $buffer_master sramclkbuf_$stem]
  set output [odb::dbNet_create $block sramclknet_$stem]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $output
  foreach entry $pins {
    [$sram findITerm [lindex $entry 0]] connect $output
  }
  # Beside the pins, on the logic side: detailed placement legalizes it.
  $buffer setLocation [expr {$x + int(2.0 * $dbu)}] $y
  $buffer setPlacementStatus PLACED
  puts [format "SRAM %s: %d writer registers at %.1f to %.1f ps; clocked by %s from %s (%.1f ps, %.1f um away)" \
    $name [llength $writers] $first $last [$buffer getName] [$source getName] $arrival $distance]
}
