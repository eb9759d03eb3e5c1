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

# FENCE GROUPS
# fence.tcl puts every cell at the height of the pipes into the channel's
# group. A hold buffer that the repair after the route left on a pipe's
# south pins then had to cross to the channel, further than the legalizer
# moves a cell (500 sites, 27 um, across; 100 rows, 27 um, up or down), and
# legalization failed (DPL-0036 on hold28283, r09). Joining only cells within
# 30 um of the channel in x failed on the same buffer, and within 5 um on
# eight buffers of the repair before the route, higher up beside the
# channel. At the top a cell at the height of the pipes therefore stays out
# of the group if it stands outside the channel in x and within 20 um above
# the band, where it goes down a few rows; any other cell joins it.
# (This rule has not yet run: r09 ended before its next route.)
proc join_fence_groups {} {
  set block [ord::get_db_block]
  set near_band [expr {round(20.0 * [$block getDbUnitsPerMicron])}]
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || $y < [$box yMin]} {
          continue
        }
        set beside [expr {$x < [$box xMin] || $x > [$box xMax]}]
        if {$beside && $y < [$box yMin] + $near_band} {
          continue
        }
        $group addInst $inst
      }
    }
  }
}

# HOLD BEFORE THE ROUTE
# Hold repair after the route runs with incremental global routing, which
# re-routes after every buffer: at the top, with some 4,000 failing
# endpoints, it had inserted nothing visible after 45 minutes (r09). On
# placement parasitics the same repair took 8 minutes and 9,807 buffers to
# reach +10 ps. So the top repairs hold here, with a margin (PRE_HOLD_MARGIN)
# above the stage's own, and legalizes; the repair after the route then
# meets only what the routed wires add.
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(PRE_HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 30
join_fence_groups
detailed_placement
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal after hold repair: $message"
}
puts "after hold repair on placement parasitics"
report_worst_slack -max
report_worst_slack -min
