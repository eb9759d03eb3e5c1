# The top's third ECO round (run r15), on the second round's extracted
# database: eco.tcl with three additions, all made in this session only.
#
# 1. The SDC is read again once the SPEF of every corner is in, since its
#    port budgets follow the registers' mean clock arrival as it is read (see
#    eco_top.tcl, the second round, which does the same; the wrapper is
#    repeated here rather than shared, since eco_top.tcl's content is part of
#    the second round's stamp and a change to it would route that round again).
#
# 2. Slew judged by the timer on the extracted nets, to a margin below the
#    limit, in place of repair_design, and 3. more hold margin on the paths
#    that the pipes launch, where flat timing reads hold about 11 ps worse
#    than the pipes' views: see eco_margins.tcl for both and their causes.
#
# 4. Clock drivers sized up for the clock pins over the limit at TT on the
#    second round's extracted result (eco_clock.tcl), whose new clock leaves
#    were judged without wires.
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

source $::env(FLOW_DIR)/scripts/eco_margins.tcl
source $::env(FLOW_DIR)/scripts/eco_clock.tcl

rename ::repair_design ::eco_stock_repair_design
proc ::repair_design {args} {
  if {[llength $args] > 0} {
    fail "repair_design: unexpected arguments $args"
  }
  hold_pipe_outputs_flat
  size_clock_drivers $::env(CLOCK_SLEW_LIMIT)
  repair_extracted_slew $::env(SLEW_LIMIT)
}

source $::env(FLOW_DIR)/scripts/eco.tcl
