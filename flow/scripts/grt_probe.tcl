# GLOBAL-ROUTE PROBE (not a flow stage)
# A short global route of a placed or clock-tree database, to judge a
# floorplan or placement change by its overflow and to find where it is.
# Nothing is written back but the congestion report and its per-layer table.
#   IN_DB, TOP_LAYER, LAYER_ADJUSTMENT, ITERATIONS, REPORT
source $::env(FLOW_DIR)/scripts/common.tcl

read_db $::env(IN_DB)
source $platform/setRC.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) $::env(LAYER_ADJUSTMENT)
if {[info exists ::env(GRT_PRE_SCRIPT)]} {
  source $::env(GRT_PRE_SCRIPT)
}
global_route -congestion_iterations $::env(ITERATIONS) -allow_congestion -verbose \
  -congestion_report_file $::env(REPORT)
