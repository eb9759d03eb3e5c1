# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# SCAN CONTROLS
# Every scan flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]
# Test mode hands the resets straight to their pins.
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets released while shifting.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the variation.
foreach sram {fakeram7_64x256 fakeram_32x46} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

# PORT BUDGETS
# The register port and chain 15 run on reg_clk, every other port on clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

set core_inputs [get_ports [concat {draw_valid draw_data[*] rdreq_ready rdrsp_valid rdrsp_data[*] wave_ready tri_ready credit_count[*] rst_n scan_en test_mode} $core_scan_in]]
set core_outputs [get_ports [concat {draw_ready rdreq_valid rdreq_data[*] rdrsp_ready wave_valid wave_data[*] tri_valid tri_data[*]} $core_scan_out]]
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[15]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[15]}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

set_input_delay -max 4000 {*}$core $core_inputs
set_input_delay -min 0 {*}$core $core_inputs
set_output_delay -max 4000 {*}$core $core_outputs
set_output_delay -min 0 {*}$core $core_outputs

set_input_delay -max 4000 {*}$register $register_inputs
set_input_delay -min 0 {*}$register $register_inputs
set_output_delay -max 4000 {*}$register $register_outputs
set_output_delay -min 0 {*}$register $register_outputs

# CLOCK CROSSINGS
# clk and reg_clk stay asynchronous in shift, and no chain crosses between
# them, so the functional crossings keep the same bound and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
