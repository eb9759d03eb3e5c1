# TIMING ECO ON THE ROUTED DATABASE: THE EDITS
# One round on a routed, extracted level: the routed database and its SPEF
# in, a patched database out, whose touched nets have lost their wires and
# have new guides; eco_route.tcl routes them in a session of its own. Only
# new and resized cells move; every other cell is locked through
# legalization, and only the nets whose pins changed or moved, and the nets
# of the cells beside them, lose their wires.
#   IN_DB, SPEF, SDC, TOP_LAYER, OUT_DB, REPORT_DIR
#   ECO_PORT_BUFFERS: ports to buffer (the port_buffers check's list)
#   SETUP_MARGIN, HOLD_MARGIN: ps
source $::env(FLOW_DIR)/scripts/common.tcl
source $::env(FLOW_DIR)/scripts/hold.tcl

read_db $::env(IN_DB)
# A level with fences (the top) puts every new cell into its fence's group
# before legalization, as its global-route stage does.
set fenced [expr {[llength [[ord::get_db_block] getRegions]] > 0}]
if {$fenced} {
  source $::env(FLOW_DIR)/scripts/fence.tcl
}
# SLVT is open to the ECO's repairs (the earlier stages bar it): the targets
# allow up to 28% of cells.
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_false_path -from [get_ports {scan_en test_mode}]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
# Every net keeps its extracted parasitics; the repairs judge the nets that
# they make or change without new estimates. (Placement estimates for those
# nets, made before the SPEF is read, stop the repairs with EST-0104,
# inconsistent parasitics state. With the global route as the source, each
# new buffer would legalize at once, which fails in the top's fenced channel:
# DPL-0036, run r09.)
foreach corner $corner_names {
  read_spef -corner $corner $::env(SPEF)
}

puts "before the ECO, extracted"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

set block [ord::get_db_block]

# What each cell was before, so that the round can tell what it changed.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# PORT BUFFERS
# Each named input gets a buffer between the port and all of its loads.
foreach port $::env(ECO_PORT_BUFFERS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "no port $port"
  }
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  regsub -all {[^A-Za-z0-9_]} $port _ stem
  insert_buffer -load_pins $loads -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name eco_port_$stem -net_name eco_port_net_$stem
  puts "ECO: port $port buffered ahead of [llength $loads] loads"
}

# CLOCK LEAF SPLITS
# Each clock pin named (the clocks check's slew list) names its leaf net. The
# net's loads that lie farther from its driver than half the distance to its
# farthest load get a buffer of the driver's cell of their own, placed at
# their centre, so that the long wire carries one load and the far loads get
# a short one. In the pipe (run r10) one leaf buffer drove ten flops 17 to
# 31 um away and their clock pins slewed up to 61.5 ps against 60 ps at TT,
# while the buffer's own output slewed 22.5 ps: the wire, not the driver.
set split_nets {}
if {[info exists ::env(ECO_CLOCK_SPLITS)]} {
  foreach name $::env(ECO_CLOCK_SPLITS) {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      fail "no clock pin $name"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "clock pin $name has no net"
    }
    dict set split_nets [$net getName] $net
  }
}
set split_count 0
dict for {net_name net} $split_nets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq ""} {
    fail "clock net $net_name has no driving cell"
  }
  lassign [$driver getAvgXY] found dx dy
  set far_dist 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set dist [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$dist > $far_dist} {
      set far_dist $dist
    }
  }
  set far {}
  set sx 0
  set sy 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $dx) + abs($y - $dy) > $far_dist / 2.0} {
      lappend far [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
  }
  if {[llength $far] < 2 || [llength $far] == [llength $loads]} {
    fail "clock net $net_name: no far group to split ([llength $far] of [llength $loads] loads)"
  }
  set dbu [$block getDbUnitsPerMicron]
  set cx [expr {$sx / double([llength $far]) / $dbu}]
  set cy [expr {$sy / double([llength $far]) / $dbu}]
  set cell [[[$driver getInst] getMaster] getName]
  incr split_count
  insert_buffer -load_pins $far -buffer_cell $cell -location [list $cx $cy] \
    -buffer_name eco_clock_split_$split_count -net_name eco_clock_split_net_$split_count
  puts [format "ECO: clock net %s: %d of %d loads beyond %.1f um moved to a %s at (%.1f, %.1f)" \
    $net_name [llength $far] [llength $loads] [expr {$far_dist / 2.0 / $dbu}] $cell $cx $cy]
}
if {$split_count > 0} {
  puts "after the clock leaf splits"
  report_check_types -max_slew -violators
}

# REPAIR
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $dont_use -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)

puts "after the repairs (the nets that they made or changed without wires)"
report_worst_slack -max
report_worst_slack -min
report_tns

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
if {$fenced} {
  join_fence_groups
}
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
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

# Nets whose pins changed or moved lose their wires, and so do the nets of
# the cells beside them (within 1 um): in r09 the router found no access
# point on an untouched flop's pin next to a new cell (DRT-1231).
proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(1.0 * $dbu)}]
set changed {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $before $name]} {
    incr added
  }
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed $inst
  }
}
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
  destroy_wire $net
}
puts "ECO: $added cells added, [llength $changed] new, moved or resized, [dict size $touched] nets to route again"
global_route -end_incremental

# FILL
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
require_connected_supplies

# The route follows in a session of its own (eco_route.tcl).
write_db $::env(OUT_DB)
