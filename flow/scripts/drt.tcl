source $::env(FLOW_DIR)/scripts/common.tcl

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# FILL
# Fill and decap go in before detailed routing, which then routes around
# their M1 obstructions.
# Each flavour's implant needs its own fill beside it.
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
require_connected_supplies

# DETAILED ROUTE
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
detailed_route -output_drc $::env(REPORT_DIR)/drt.rpt -verbose 1
check_antennas

# The DEF and database are written before extraction, which drops the
# router's patches.
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_VERILOG)
