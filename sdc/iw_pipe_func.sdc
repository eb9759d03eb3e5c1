# CLOCKS
set clk_period 1111
if {[info exists ::env(CLK_PERIOD)]} {
  set clk_period $::env(CLK_PERIOD)
}

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# SCAN CONTROLS
# The flow sets SCAN_FREE and leaves both controls free, so that shift paths
# get hold repair too.
if {![info exists ::env(SCAN_FREE)]} {
  # Scan shift is off in functional operation.
  set_case_analysis 0 [get_ports scan_en]
  # Test mode is off in functional operation.
  set_case_analysis 0 [get_ports test_mode]
}

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the variation.
foreach sram {fakeregfile_128x64 fakeram_256x128 fakeram7_64x28 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

# PORT BUDGETS
# Every pipe port has a register on each side of the boundary, so a crossing
# holds only a flop, wire and buffers at each level. Each side gets half the
# period. The top pays its clock-to-output and the route to the pipe pin, and
# the pipe pays the route from the pin, an enable's buffer tree and the setup,
# less the uncertainty. At 1111 ps that leaves 555 ps at the top and 520 ps in
# the pipe, about three times what a flop and 150 um of buffered wire need.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set boundary [expr {0.5 * $clk_period}]

# Reference groups
set_input_delay -max $boundary {*}$core [get_ports {in_valid in_data[*]}]
set_input_delay -min 0 {*}$core [get_ports {in_valid in_data[*]}]
set_output_delay -max $boundary {*}$core [get_ports in_ready]
set_output_delay -min 0 {*}$core [get_ports in_ready]

# Closed-batch lanes
set_output_delay -max $boundary {*}$core [get_ports {lane_valid lane_data[*]}]
set_output_delay -min 0 {*}$core [get_ports {lane_valid lane_data[*]}]
set_input_delay -max $boundary {*}$core [get_ports lane_ready]
set_input_delay -min 0 {*}$core [get_ports lane_ready]

# Triangle records
set_output_delay -max $boundary {*}$core [get_ports {rec_valid rec_data[*]}]
set_output_delay -min 0 {*}$core [get_ports {rec_valid rec_data[*]}]
set_input_delay -max $boundary {*}$core [get_ports {rec_ready rec_retire}]
set_input_delay -min 0 {*}$core [get_ports {rec_ready rec_retire}]

# Events and configuration
set_output_delay -max $boundary {*}$core [get_ports {evt_lanes[*] evt_batch}]
set_output_delay -min 0 {*}$core [get_ports {evt_lanes[*] evt_batch}]
set_input_delay -max $boundary {*}$core [get_ports {cfg_provoking_last cfg_live_batches[*]}]
set_input_delay -min 0 {*}$core [get_ports {cfg_provoking_last cfg_live_batches[*]}]

# Reset, released by the top's synchronizer on clk
set_input_delay -max $boundary {*}$core [get_ports rst_n]
set_input_delay -min 0 {*}$core [get_ports rst_n]

# Test
set_input_delay -max $boundary {*}$core [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay -min 0 {*}$core [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay -max $boundary {*}$core [get_ports {scan_out[*]}]
set_output_delay -min 0 {*}$core [get_ports {scan_out[*]}]
