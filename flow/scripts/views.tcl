source $::env(FLOW_DIR)/scripts/common.tcl

# A view is written in a session with its own corner alone: with several
# loaded, the fast view would get the slow clock-to-output and hide hold
# misses at the level above.
read_db $::env(IN_DB)
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# The model takes the clocks alone. A driving cell on a clock port would be
# counted into every arc.
create_clock -name clk -period 1111 [get_ports clk]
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
