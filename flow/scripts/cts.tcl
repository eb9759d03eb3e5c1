source $::env(FLOW_DIR)/scripts/common.tcl
source $::env(FLOW_DIR)/scripts/fence.tcl
source $::env(FLOW_DIR)/scripts/hold.tcl

read_db $::env(IN_DB)
set_dont_use $dont_use
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
read_constraints $::env(SDC)

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# SRAM CLOCK PINS
# The tree builder puts SRAMs and hardened blocks on a macro tree of their
# own and balances the registers against it. Their clock pins are taken off
# the net for the build and hung on the tree afterwards: SRAMs in
# sram_clocks, the blocks (the top's pipes) in block_clocks, for the level's
# tree script.
set block [ord::get_db_block]
set sram_clocks {}
set block_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      set key [list [$inst getName] [[$iterm getMTerm] getName]]
      if {[[$inst getMaster] getName] in $srams} {
        dict set sram_clocks $key [$iterm getNet]
      } else {
        dict set block_clocks $key [$iterm getNet]
      }
      $iterm disconnect
    }
  }
}

# TREE
# Only the clock ports' nets get a tree: the clock gates, placed among their
# registers by the placement stage, drive their groups unbuffered. Leaf clusters are bounded like the gates' groups.
# CTS_NDR names the tree's non-default rule (the builder's own default when
# unset).
set ndr_args {}
if {[info exists ::env(CTS_NDR)]} {
  set ndr_args [list -apply_ndr $::env(CTS_NDR)]
}
set root_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend root_nets [[[$block findBTerm [get_full_name $source]] getNet] getName]
  }
}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -clk_nets [lsort -unique $root_nets] -sink_clustering_enable \
  -sink_clustering_size $::env(GATE_GROUP) -sink_clustering_max_diameter $::env(GATE_SPAN) \
  -macro_clustering_size $::env(GATE_GROUP) -macro_clustering_max_diameter $::env(GATE_SPAN) \
  -repair_clock_nets {*}$ndr_args

# A level may hang its SRAMs by a script of its own (CTS_SRAM_SCRIPT), which
# gets the same dict of disconnected pins, sram_clocks.
if {[info exists ::env(CTS_SRAM_SCRIPT)]} {
  source $::env(CTS_SRAM_SCRIPT)
} else {

  # Each SRAM gets a buffer of its own beside its clock pins, driven from the
  # input net of the nearest leaf buffer of its clock net's tree, which drives
  # registers or clock gates. It is then clocked about one stage (30 ps)
  # before those registers (DR-12), and its 25 fF pins don't load the tree.
  proc is_register_clock {iterm} {
    return [expr {[[$iterm getMTerm] getName] eq "CLK"}]
  }

  proc tree_leaves {net} {
    set leaves {}
    set drives_registers 0
    if {$net eq "NULL"} {
      return [list $leaves $drives_registers]
    }
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set inst [$sink getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [[$sink getMTerm] getName] eq "A"} {
        lassign [tree_leaves [[$inst findITerm Y] getNet]] below below_registers
        if {$below_registers} {
          lappend leaves $inst
        }
        lappend leaves {*}$below
      } elseif {[is_register_clock $sink]} {
        set drives_registers 1
      }
    }
    return [list $leaves $drives_registers]
  }

  set sram_pins {}
  dict for {key net} $sram_clocks {
    lassign $key name pin
    dict lappend sram_pins $name [list $pin $net]
  }

  set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
  set dbu [$block getDbUnitsPerMicron]
  dict for {name pins} $sram_pins {
    set sram [$block findInst $name]
    lassign [lindex $pins 0] pin net
    lassign [[$sram findITerm $pin] getAvgXY] found x y
    set leaves [lindex [tree_leaves $net] 0]
    if {[llength $leaves] == 0} {
      fail "SRAM $name: the tree of [$net getName] has no leaf buffer"
    }
    set nearest {}
    set best 1e30
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $leaf
      }
    }
    # SRAM_CLOCK=leaf hangs the pins on the leaf's own output net. At the top,
    # where the trunk is long and the leaves far apart, a buffer fed from the
    # leaf's input net clocked the draw queue 220 ps after its registers (r08).
    if {[info exists ::env(SRAM_CLOCK)] && $::env(SRAM_CLOCK) eq "leaf"} {
      set output [[$nearest findITerm Y] getNet]
      foreach entry $pins {
        [$sram findITerm [lindex $entry 0]] connect $output
      }
      puts "SRAM $name clocked from [$output getName] ([$nearest getName], [format %.1f [expr {$best / double($dbu)}]] um)"
      continue
    }
    set source [[$nearest findITerm A] getNet]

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
    puts "SRAM $name clocked by [$buffer getName] from [$source getName] ([$nearest getName], [format %.1f [expr {$best / double($dbu)}]] um)"
  }
}

# PORT BUDGETS AFTER THE TREE
# The SDC is read again, so that port delays count from the built tree.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# The scan controls are free, so that shift paths get hold repair, but the
# scan enable's own paths are timed at the shift period by sign-off.
set_false_path -from [get_ports {scan_en test_mode}]

# A level may adjust its tree before repair by a script of its own
# (CTS_TREE_SCRIPT), with the SDC read again and clocks propagated.
if {[info exists ::env(CTS_TREE_SCRIPT)]} {
  source $::env(CTS_TREE_SCRIPT)
}

# The tree before repair may be kept for study (OUT_TREE_DB).
# A study of the tree alone (CTS_TREE_ONLY=1) stops there.
if {[info exists ::env(OUT_TREE_DB)]} {
  write_db $::env(OUT_TREE_DB)
  if {[info exists ::env(CTS_TREE_ONLY)] && $::env(CTS_TREE_ONLY)} {
    exit
  }
}

# LEGALIZATION AND REPAIR
join_fence_groups
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold [list {*}$dont_use *_ASAP7_75t_SL] -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) -max_buffer_percent 30
join_fence_groups
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal: $message"
}
global_connect
require_connected_supplies

estimate_parasitics -placement
report_clock_skew
puts "worst over the corners"
report_worst_slack -max
report_worst_slack -min

report_tns
report_design_area
report_cell_usage

# TREE FIGURES
source $::env(FLOW_DIR)/scripts/clock_branches.tcl
write_tree_figures $::env(TREE_REPORT)

write_db $::env(OUT_DB)
