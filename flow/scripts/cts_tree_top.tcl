# THE TOP'S TREE BEFORE REPAIR (CTS_TREE_SCRIPT)
# Sourced by cts.tcl once the SRAMs hang on the tree and the SDC has been read
# again, with clocks propagated.
#
# The tree builder balances the branches under the top's clock gates only
# coarsely: their registers' mean latencies spread over 145 ps at SS (760 to
# 904 ps, run r09), and every ps of it between two branches is paid for in
# hold buffers. The early branches are delayed to the middle of the spread by
# buffers in front of their clock gate's clock pin, where one buffer moves
# the whole branch and loads the tree with one pin. Late branches are left as
# they are. Before and after, the latency of every branch is reported.
source $::env(FLOW_DIR)/scripts/clock_branches.tcl

# A BUFx4 ahead of one clock pin, at (x, y) in database units, by direct
# edits: the resizer's insert_buffer took over ten seconds a buffer here.
proc buffer_ahead {inst_name pin_name x y name} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

estimate_parasitics -placement
puts "clock branches after the tree"
set branches [report_clock_branches]

# The target is the median latency of the clk registers (gated and free).
set clk_latencies {}
dict for {branch latencies} $branches {
  if {[string match macro:* $branch] || [string match other:* $branch]} {
    continue
  }
  foreach latency $latencies {
    # reg_clk's registers sit below 300 ps and are left out.
    if {$latency > 300.0} {
      lappend clk_latencies $latency
    }
  }
}
set clk_latencies [lsort -real $clk_latencies]
set target [lindex $clk_latencies [expr {[llength $clk_latencies] / 2}]]
# A buffer ahead of a gate adds about 36 ps, so a branch within half of
# that of the target is left alone.
set tolerance_ps 18.0
set max_stages 8
puts [format "tree balance: target %.1f ps (median of %d clk registers)" $target [llength $clk_latencies]]

proc branch_mean {latencies} {
  set sum 0.0
  foreach latency $latencies {
    set sum [expr {$sum + $latency}]
  }
  return [expr {$sum / [llength $latencies]}]
}

proc gate_mean {gate} {
  set block [ord::get_db_block]
  set net [[[$block findInst $gate] findITerm GCLK] getNet]
  # The registers below the gate, through its buffers.
  set sum 0.0
  set count 0
  set todo [list $net]
  while {[llength $todo] > 0} {
    set todo [lassign $todo current]
    if {$current eq "NULL"} {
      continue
    }
    foreach sink [$current getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set inst [$sink getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend todo [[$inst findITerm Y] getNet]
      } elseif {[[$sink getMTerm] getName] eq "CLK"} {
        set sum [expr {$sum + [branch_latency_ps [sta::find_pin "[$inst getName]/CLK"]]}]
        incr count
      }
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inserted 0
dict for {branch latencies} $branches {
  if {$branch eq "free" || [string match macro:* $branch] || [string match other:* $branch]} {
    continue
  }
  set mean [branch_mean $latencies]
  if {$mean < 300.0 || $mean > $target - $tolerance_ps} {
    continue
  }
  set gate [$block findInst $branch]
  lassign [$gate getLocation] x y
  set stages 0
  while {$mean < $target - $tolerance_ps && $stages < $max_stages} {
    regsub -all {[^A-Za-z0-9_]} $branch _ stem
    buffer_ahead $branch CLK $x $y treebal_${stem}_$stages
    incr stages
    incr inserted
    set mean [gate_mean $branch]
  }
  puts [format "tree balance: %s from %.1f to %.1f ps with %d buffers" $branch [branch_mean $latencies] $mean $stages]
}
puts "tree balance: $inserted buffers ahead of clock gates"

# NESTED FREE LEAVES
# A tree buffer that drives registers and other tree buffers can not be
# delayed for its registers alone, so they get a leaf buffer of their own,
# which the free leaves below then balance. Run r12: 25 registers on such
# nets were 130 to 170 ps early.
set clk_root [[$block findBTerm clk] getNet]
set split 0
foreach net [free_tree_nets $clk_root] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set registers {}
  set buffers 0
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    set master [[$sink getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      incr buffers
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]] && [[$sink getMTerm] getName] eq "CLK"} {
      lappend registers $sink
    }
  }
  if {$buffers == 0 || [llength $registers] == 0} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach sink $registers {
    lassign [[$sink getInst] getLocation] register_x register_y
    incr sum_x $register_x
    incr sum_y $register_y
  }
  set name treesplit_$split
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach sink $registers {
    $sink disconnect
    $sink connect $output
  }
  $buffer setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
  $buffer setPlacementStatus PLACED
  incr split
}
puts "tree balance: $split nested leaves given a leaf buffer"
estimate_parasitics -placement

# FREE LEAVES
# On the free tree, each leaf buffer whose registers are early gets buffers
# ahead of its input, as many as its deficit calls for at about 34 ps a
# BUFx4 into one pin (measured on the gates above). One update at the end.
set stage_ps 34.0
set leaves {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [$clock getNet]
  if {$net eq "NULL" || [clock_branch $net] ne "free"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  # A buffer that also drives other buffers of the tree is no leaf: a delay
  # ahead of it would add to the delays of the leaves below it.
  set nested 0
  foreach sink [$net getITerms] {
    if {[$sink isInputSignal] && [string match BUF* [[[$sink getInst] getMaster] getName]]} {
      set nested 1
    }
  }
  if {$nested} {
    continue
  }
  set latency [branch_latency_ps [sta::find_pin "[$inst getName]/CLK"]]
  if {$latency ne "" && $latency > 300.0} {
    dict lappend leaves [[$driver getInst] getName] $latency
  }
}
set leaf_buffers 0
dict for {leaf latencies} $leaves {
  set mean [branch_mean $latencies]
  set stages [expr {int(round(($target - $mean) / $stage_ps))}]
  if {$mean > $target - $tolerance_ps || $stages < 1} {
    continue
  }
  set stages [expr {min($stages, $max_stages)}]
  set inst [$block findInst $leaf]
  lassign [$inst getLocation] x y
  regsub -all {[^A-Za-z0-9_]} $leaf _ stem
  for {set stage 0} {$stage < $stages} {incr stage} {
    buffer_ahead $leaf A $x $y treebal_${stem}_$stage
    incr leaf_buffers
  }
  puts [format "tree balance: free leaf %s (%d registers) at %.1f ps, %d buffers" $leaf [llength $latencies] $mean $stages]
}
puts "tree balance: $leaf_buffers buffers ahead of free leaves"

# PIPES
# A pipe's flops sit at its clock pin's latency plus its own insertion, which
# its view gives as min and max clock tree paths. The pipes' clock pins were
# kept off the tree for its build (block_clocks). Each is hung, through a
# BUFx12 of its own beside the pin, on the net of the free tree whose latency
# brings its flops closest to the target, less a cost for the distance, as
# the SRAMs are (free_tree_nets and latency_ps of cts_sram_top.tcl).
set view [string map {CORNER slow} [lindex $::env(BLOCK_LIBS) 0]]
set handle [open $view]
# After each clock tree path's timing_type, its rise and fall values.
set insertion {}
set wanted 0
while {[gets $handle line] >= 0} {
  if {[regexp {timing_type : (min|max)_clock_tree_path} $line]} {
    set wanted 2
  } elseif {$wanted > 0 && [regexp {values\("([0-9.]+)"\)} $line all value]} {
    lappend insertion $value
    incr wanted -1
  }
}
close $handle
if {[llength $insertion] == 0} {
  fail "no clock tree path in $view"
}
set pipe_insertion [branch_mean $insertion]
set pipe_buffer_ps 25.0
set distance_cost_ps_per_um 0.25
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
dict for {key root} $block_clocks {
  lassign $key name pin
  set inst [$block findInst $name]
  lassign [[$inst findITerm $pin] getAvgXY] found x y
  set wanted_ps [expr {$target - $pipe_insertion - $pipe_buffer_ps}]
  set best {}
  set best_cost 1e30
  foreach net [free_tree_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match blockclk* [[$driver getInst] getName]]} {
      continue
    }
    set driver_inst [$driver getInst]
    set arrival [latency_ps [sta::find_pin "[$driver_inst getName]/[[$driver getMTerm] getName]"]]
    if {$arrival eq ""} {
      continue
    }
    lassign [$driver_inst getLocation] driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
    set cost [expr {abs($arrival - $wanted_ps) + $distance_cost_ps_per_um * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $arrival $distance]
    }
  }
  if {$best eq {}} {
    fail "$name: the free tree of [$root getName] has no buffered net"
  }
  lassign $best source arrival distance
  regsub -all {[^A-Za-z0-9_]} $name _ stem
  set buffer [odb::dbInst_create $block $buffer_master blockclkbuf_$stem]
  set output [odb::dbNet_create $block blockclknet_$stem]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $output
  [$inst findITerm $pin] connect $output
  # The pins face the centre channel, where the buffer stands.
  set centre [expr {[[$block getDieArea] xCenter]}]
  $buffer setLocation [expr {$x < $centre ? $x + int(2.0 * $dbu) : $x - int(4.0 * $dbu)}] $y
  $buffer setPlacementStatus PLACED
  set flops [expr {[latency_ps [sta::find_pin "$name/$pin"]] + $pipe_insertion}]
  puts [format "tree balance: %s hung from %s (%.1f ps, %.1f um away), flops at %.1f ps (pin plus %.1f ps inside), target %.1f ps" \
    $name [$source getName] $arrival $distance $flops $pipe_insertion $target]
}

estimate_parasitics -placement
puts "clock branches after balancing"
report_clock_branches

# The balancing moved the registers' mean arrival, so the port budgets are
# read again from the SDC, against the tree as it now stands.
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_false_path -from [get_ports {scan_en test_mode}]
