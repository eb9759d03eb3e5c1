source $::env(FLOW_DIR)/scripts/common.tcl

# One corner a session, as in the flow's own views, with the clock at the
# revision's period.
read_db $::env(IN_DB)
read_spef $::env(SPEF)

create_clock -name clk -period $::env(CLK_PERIOD) [get_ports clk]
if {[llength [get_ports -quiet reg_clk]] > 0} {
  create_clock -name reg_clk -period 5000 [get_ports reg_clk]
  set_clock_groups -asynchronous -group clk -group reg_clk
}
set_propagated_clock [all_clocks]

set level $::env(LEVEL)
write_timing_model -library_name ${level}_$::env(CORNERS) -cell_name $level $::env(OUT_LIB)
if {[info exists ::env(OUT_LEF)]} {
  write_abstract_lef $::env(OUT_LEF)
}
