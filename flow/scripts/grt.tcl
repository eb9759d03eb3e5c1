source $::env(FLOW_DIR)/scripts/common.tcl
source $::env(FLOW_DIR)/scripts/fence.tcl
source $::env(FLOW_DIR)/scripts/hold.tcl

read_db $::env(IN_DB)
set_dont_use $dont_use
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# The scan controls are free, so that shift paths get hold repair, but the
# scan enable's own paths are timed at the shift period by sign-off.
set_false_path -from [get_ports {scan_en test_mode}]

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) $::env(LAYER_ADJUSTMENT)

# A level may prepare its route by a script of its own (GRT_PRE_SCRIPT).
if {[info exists ::env(GRT_PRE_SCRIPT)]} {
  source $::env(GRT_PRE_SCRIPT)
}

# GLOBAL ROUTE
# A route with overflow is still written, with its congestion report, so that
# the cause can be read; the stage then fails.
set congestion_report $::env(REPORT_DIR)/grt_congestion.rpt
utl::teeStringBegin
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $congestion_report
set congested [regexp {GRT-0115} [utl::teeStringEnd]]
if {$congested} {
  write_db $::env(OUT_DB).congested
  fail "global route overflows; see $congestion_report"
}

estimate_parasitics -global_routing
puts "before repair"
report_worst_slack -max
report_worst_slack -min


# REPAIR ON GLOBAL-ROUTE PARASITICS
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold [list {*}$dont_use *_ASAP7_75t_SL] -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) -max_buffer_percent 30
join_fence_groups
detailed_placement
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal: $message"
}
global_route -end_incremental -congestion_report_file $congestion_report
global_connect
require_connected_supplies

estimate_parasitics -global_routing
puts "after repair"
report_worst_slack -max
report_worst_slack -min

report_tns
report_design_area
check_antennas

write_db $::env(OUT_DB)
