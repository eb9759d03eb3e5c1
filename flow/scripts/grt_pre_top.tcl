# THE TOP'S GLOBAL ROUTE (GRT_PRE_SCRIPT)
# Sourced by grt.tcl after the layer settings, before the route.
#
# The top's demand is horizontal: the band under the pipes carries the
# traffic between the south pins, the banks and the pipes' interfaces, and
# M7 above is nearly empty (run r09). The horizontal layers above M2, on
# which the router has the fewest violations, get a smaller adjustment.
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.10

# The tree's non-default rules (double spacing on its upper nets) are taken
# off: in r08 and r09 the router spent its extra iterations on them and then
# dropped them one net at a time (GRT-0273), restarting each time.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "non-default rules taken off $ndr_nets nets"

# HOLD BEFORE THE ROUTE
# Hold repair after the route runs with incremental global routing, which
# re-routes after every buffer: at the top, with some 4,000 failing
# endpoints, it had inserted nothing visible after 45 minutes (r09). On
# placement parasitics the same repair took 8 minutes and 9,807 buffers to
# reach +10 ps. So the top repairs hold here (PRE_HOLD_MARGIN) and
# legalizes. The stage's repair after the route is held off at the top by a
# margin below every miss (HOLD_MARGIN=-100): on the route's parasitics it
# found 759 endpoints (-62.9 ps), and its own incremental legalization failed
# on a new buffer (DPL-0036 on hold28283, EST-0165), which the stage's fence
# groups never reach. What the routed wires add is left to the routed top's
# ECO.
estimate_parasitics -placement
repair_hold [list {*}$dont_use *_ASAP7_75t_SL] -hold_margin $::env(PRE_HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) -max_buffer_percent 30
join_fence_groups
detailed_placement
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal after hold repair: $message"
}
puts "after hold repair on placement parasitics"
report_worst_slack -max
report_worst_slack -min
