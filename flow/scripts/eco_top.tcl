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

# CLOCK LEAVES
# In run r14 the first round left 30 clock pins over sign-off's 60 ps at TT
# behind two drivers; in run r22 it left 862, behind leaf buffers that drive
# 20 to 24 ICGx3 copies of clock gates each over boxes of about 25 by 14 um
# (up to 97 ps with a BUFx8). Just before the repairs, so that they see the
# new delays, this round (1) gives the half of each such leaf's loads farther
# from its driver, along the box's longer side, a buffer of the driver's cell
# of its own at their centre, as the pipe's clock leaf splits do (eco.tcl),
# and reads the SDC again, since its port budgets follow the registers' mean
# clock arrival, and (2) sizes up, one drive a pass, the driver of every
# clock pin still over the limit (eco_clock.tcl). The new nets have no wires
# yet, so the margin is wider than the third round's, which sizes again on
# the extracted result. The legalization and the route take the new and
# resized cells as changed ones.
source $::env(FLOW_DIR)/scripts/eco_margins.tcl
source $::env(FLOW_DIR)/scripts/eco_clock.tcl

rename ::repair_design ::eco_stock_repair_design
proc ::repair_design {args} {
  split_clock_leaves $::env(CLOCK_SLEW_LIMIT) $::env(CLOCK_SPLIT_LOADS)
  size_clock_drivers $::env(CLOCK_SLEW_LIMIT)
  ::eco_stock_repair_design {*}$args
}

source $::env(FLOW_DIR)/scripts/eco.tcl
