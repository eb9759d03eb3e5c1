# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# SCAN CONTROLS
# Every scan flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]
# The tester holds test mode on while shifting.
set_case_analysis 1 [get_ports test_mode]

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
# Both sides of every pipe port are registered, as in functional mode, so
# each side again gets half the period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set_input_delay -max 5000 {*}$core [all_inputs -no_clocks]
set_input_delay -min 0 {*}$core [all_inputs -no_clocks]
set_output_delay -max 5000 {*}$core [all_outputs]
set_output_delay -min 0 {*}$core [all_outputs]
