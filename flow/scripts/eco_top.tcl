# The top's second ECO round: eco.tcl with the SDC read again once the
# extracted parasitics are in. The func SDC budgets the ports from the
# registers' mean clock arrival (at_mean_arrival), measured as it is read,
# and eco.tcl reads it before its SPEF. In run r14 the first round so saw
# the ports' clock 432 ps late against 472 ps extracted, and left setup at
# -25.6 ps from rdrsp_valid to the clock gate copies of u_input_gate.
rename ::read_spef ::eco_stock_read_spef
proc ::read_spef {args} {
  ::eco_stock_read_spef {*}$args
  if {[lindex $args 0] eq "-corner" && [lindex $args 1] eq [lindex $::corner_names end]} {
    read_constraints $::env(SDC)
    set_propagated_clock [all_clocks]
    # OpenSTA's exception commands read the caller's frames for the SDC line
    # and stop on this procedure's, so the path is set from the top level.
    uplevel #0 {set_false_path -from [get_ports {scan_en test_mode}]}
    puts "SDC read again after the SPEF of every corner"
  }
}

source $::env(FLOW_DIR)/scripts/eco.tcl
