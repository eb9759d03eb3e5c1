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

# CLOCK DRIVERS
# The first round left 30 clock pins over sign-off's 60 ps slew at TT (up to
# 62.5 ps) behind two drivers: treesplit_0, a BUFx4 with 24 flops up to
# 21.6 um away, and an ICGx3 with 19 in u_launch. Each is sized up just
# before the repairs, so that they see its new delay and the legalization
# and the route take it as a changed cell.
set clock_driver_sizes {
  treesplit_0 BUFx8_ASAP7_75t_R
  {u_launch/g_pipe\[1\].g_entry\[1\].u_lower_gate/u_icg_4} ICGx4_ASAP7_75t_L
}
rename ::repair_design ::eco_stock_repair_design
proc ::repair_design {args} {
  foreach {name master_name} $::clock_driver_sizes {
    set inst [[ord::get_db_block] findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      fail "no instance $name or master $master_name"
    }
    puts "ECO: clock driver $name [[$inst getMaster] getName] -> $master_name"
    $inst swapMaster $master
  }
  ::eco_stock_repair_design {*}$args
}

source $::env(FLOW_DIR)/scripts/eco.tcl
