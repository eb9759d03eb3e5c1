source $::env(FLOW_DIR)/scripts/common.tcl
source $::env(FLOW_DIR)/scripts/hold.tcl
source $::env(FLOW_DIR)/scripts/fence.tcl
source $::env(ECO_DIR)/round.tcl
source $::env(FLOW_DIR)/scripts/eco_margins.tcl

# The pipes are timed by their 940 MHz views (BLOCK_LIBS), and new cells
# join the fences' groups before legalization.
read_db $::env(IN_DB)

# CONSTRAINTS AT 1064 PS
# SLVT is open to this round (the 900 MHz stages bar it). CLK_PERIOD sets the
# func SDC's clock.
set_dont_use $dont_use
set ::clock_tree_built 1

# PARASITICS
# Every net keeps the frozen database's extracted parasitics. Nets that the
# repairs make or change are judged without estimates (EST-0104 otherwise,
# see flow/scripts/eco.tcl).
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
foreach corner $corner_names {
  read_spef -corner $corner $::env(SPEF)
}

# The SDC budgets the ports from the registers' mean clock arrival, which it
# measures as it is read, so it is read once the extracted wires are in. Read
# before them, the top's 900 MHz round of run r14 saw the ports' clock 432 ps
# late against 472 ps extracted.
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# The scan controls are free, so that shift paths get hold repair, but the
# scan enable's own paths are timed at the shift period by sign-off.
set_false_path -from [get_ports {scan_en test_mode}]

# More hold margin on the paths that the pipes launch, where flat timing reads
# hold about 11 ps worse than the pipes' views (eco_margins.tcl).
hold_pipe_outputs_flat

puts "frozen database at $::env(CLK_PERIOD) ps, extracted"
report_worst_slack -max
report_worst_slack -min
report_tns
report_vt_share

set held [hold_clock_tree]
set before [cell_snapshot]
remove_fillers
global_route -start_incremental

# SLEW
# Slew to a margin below the limit, judged by the timer on the extracted nets
# (eco_margins.tcl): the first try of this round, on the second 900 MHz
# round's database, kept that round's slew misses and added one at
# output6564/A (320.9 ps at SS).
repair_extracted_slew $::env(SLEW_LIMIT)

# SETUP
# Sizing and Vt swaps only: no buffering, no pin swaps, no gate clones and no
# buffer removal, so that every change is an instance resized. Buffering
# stopped this round on the layout of the tree with leaves of 12 (run r23):
# its rebuffer move builds a net's tree from the global routes, and on the
# routed database after three ECO rounds it found a route to 1 of the 4 pins
# of u_merge/_2015_ (RSZ-0074, an error that ends the run). Tried without
# buffering on the same database: setup -30.64 -> +10.14 ps with 49 cells
# resized (41 Vt swaps), as estimated before the route.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_buffer_percent $::env(BUFFER_PERCENT) \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering

# HOLD
# A small margin, so that delay cells go only where the setup repair broke
# hold or where the frozen database still misses it.
repair_hold $dont_use -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
  -max_buffer_percent $::env(BUFFER_PERCENT)

puts "after the repairs (the nets that they made or changed without wires)"
report_worst_slack -max
report_worst_slack -min
report_tns
report_vt_share

finish_round $before
release_clock_tree $held
write_db $::env(OUT_DB)
