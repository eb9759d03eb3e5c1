# THE TOP'S DETAILED ROUTE
# drt.tcl with the router's passes bounded by DRT_END_ITER. The top's first
# route (run r10) was down to 22 violations by pass 19 and to 3 by pass 32,
# its late passes on one thread, and had not ended after 42 passes and 5.4
# hours, so it never wrote its database or its violation report. Bounded, it
# ends with both, and the last violations can be found and mended.
rename ::detailed_route ::drt_stock_detailed_route
proc ::detailed_route {args} {
  ::drt_stock_detailed_route {*}$args -droute_end_iter $::env(DRT_END_ITER)
}
source $::env(FLOW_DIR)/scripts/drt.tcl
