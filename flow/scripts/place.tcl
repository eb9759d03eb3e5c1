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

# SCAN CHAINS
stitch_scan_chains $::env(SCAN_CHAINS)

# REPAIR
# Held at 0, the scan enable's net carries no slew, and repair_design would
# leave every scan flop's SE on the one port. The hold is lifted for the
# repair, and paths from the test ports are left out, since shift mode times
# them at its own period.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Setup repair sizes and buffers in LVT and RVT only. SLVT is kept back for the
# 940 MHz ECO, whose only levers are sizing and Vt swaps under the 28% cap.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin 0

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
