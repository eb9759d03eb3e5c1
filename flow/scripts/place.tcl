source $::env(FLOW_DIR)/scripts/common.tcl
source $::env(FLOW_DIR)/scripts/scan.tcl

read_db $::env(IN_DB)
set_dont_use $dont_use
read_constraints $::env(SDC)

# PARASITICS
# The platform's clock wire estimate (51 ohm/um) is far above M5's.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# CLOCK GATES
# Each gate drives its registers directly and sits among them, so that gated
# and free registers of a region hang at the same depth of one tree and only
# the gate's own delay lies between them. The registers of a gate are cut
# into groups of at most GATE_GROUP registers within a half-perimeter of
# GATE_SPAN um. The gate serves the first group, and a copy of it on the same
# clock, enable and test enable serves each other group. Every gate stands at
# its group's centre, and the scan chains keep each group's flops together.
# Every gate becomes a GATE_MASTER: the synthesized ICGx2 drove 24 flops at
# up to 84 ps of slew at TT (run r12), over sign-off's 60 ps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_group $::env(GATE_GROUP)
set gate_span [expr {$::env(GATE_SPAN) * $dbu}]
set gate_master [[ord::get_db] findMaster $::env(GATE_MASTER)]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set index 0
  foreach group [location_groups $sinks $gate_group $gate_span] {
    set x 0
    set y 0
    foreach sink $group {
      incr x [lindex $sink 1]
      incr y [lindex $sink 2]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "clock gates: [llength $gates], copies added: $copies"

# SCAN CHAINS
stitch_scan_chains $::env(SCAN_CHAINS)

# TIE CELLS
# A synthesized tie cell may hold hundreds of pins across the die: each pin
# gets a tie cell of its own beside it.
foreach port {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_R/H TIELOx1_ASAP7_75t_R/L} {
  if {[llength [get_lib_cells -quiet [lindex [split $port /] 0]]] > 0} {
    repair_tie_fanout -separation 0.5 $port
  }
}

# REPAIR
# Held at 0, the scan enable's net carries no slew, and repair_design would
# leave every scan flop's SE on the one port. The hold is lifted for the
# repair, and paths from the test ports are left out, since shift mode times
# them at its own period.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]

# PORT BUFFERS
# Every port but the clocks meets a buffer first. The scan enable's buffer
# drives a tree of its own (FANOUT_GROUP loads within FANOUT_SPAN um a
# buffer), since repair_design strings its thousands of loads along a chain.
buffer_ports -inputs -outputs
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
set port_buffer [[lindex [$scan_enable getITerms] 0] getInst]
build_fanout_tree [[$port_buffer findITerm Y] getNet] scan_enable $::env(FANOUT_GROUP) $::env(FANOUT_SPAN) BUFx4_ASAP7_75t_R

estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Setup repair sizes and buffers in LVT and RVT only. SLVT is kept back for the
# 940 MHz ECO, whose only levers are sizing and Vt swaps under the 28% cap.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# LEGALIZATION
# Repair buffers and the scan-out buffers join no group. Above the band the
# fenced channel has the only rows, so every cell placed at the height of the
# pipes joins the fence's group, or the legalizer finds no row for it.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      lassign [$inst getLocation] x y
      if {[$inst getGroup] eq "NULL" && ![$inst isFixed] && $y >= [$box yMin]} {
        $group addInst $inst
      }
    }
  }
}
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal: $message"
}
global_connect
require_connected_supplies
require_constrained_endpoints

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

# CELL COUNTS
set counts {cells 0 flops 0 clock_gates 0 buffers 0 L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  dict incr counts cells
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
  dict incr counts $flavour
  switch -glob [$master getName] {
    SDFH* - DFF* { dict incr counts flops }
    ICG* { dict incr counts clock_gates }
    BUF* { dict incr counts buffers }
  }
}
dict for {kind count} $counts {
  puts [format "%-12s %7d" $kind $count]
}
puts [format "SLVT share   %6.1f%%" [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}]]

write_db $::env(OUT_DB)
