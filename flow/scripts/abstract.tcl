source $::env(FLOW_DIR)/scripts/common.tcl

read_db $::env(IN_DB)

# The model takes the clock alone. The SDC's driving cell on clk would be
# counted into every arc, and until the pipe has a tree its one clock net would
# read as a clock insertion of about 800 ps.
create_clock -name clk -period 1111 [get_ports clk]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Until the pipe is routed, every layer it uses is blocked whole over it.
write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
write_timing_model -library_name iw_pipe -cell_name iw_pipe $::env(OUT_LIB)
