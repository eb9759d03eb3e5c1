# CLOCKS
set clk_period 1111
if {[info exists ::env(CLK_PERIOD)]} {
  set clk_period $::env(CLK_PERIOD)
}

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set reg_clk_period 5000
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# SCAN CONTROLS
# The flow sets SCAN_FREE and leaves both controls free, so that shift paths
# get hold repair too.
if {![info exists ::env(SCAN_FREE)]} {
  # Scan shift is off in functional operation.
  set_case_analysis 0 [get_ports scan_en]
  # Test mode is off in functional operation, so the reset synchronizers drive the resets.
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
foreach sram {fakeram7_64x256 fakeram_32x46} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

# CORE LINKS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Draw packets
set_input_delay -max 550 {*}$core [get_ports {draw_valid draw_data[*]}]
set_input_delay -min 0 {*}$core [get_ports {draw_valid draw_data[*]}]
set_output_delay -max 550 {*}$core [get_ports draw_ready]
set_output_delay -min 0 {*}$core [get_ports draw_ready]

# Index read requests
set_output_delay -max 450 {*}$core [get_ports {rdreq_valid rdreq_data[*]}]
set_output_delay -min 0 {*}$core [get_ports {rdreq_valid rdreq_data[*]}]
set_input_delay -max 450 {*}$core [get_ports rdreq_ready]
set_input_delay -min 0 {*}$core [get_ports rdreq_ready]

# Read responses
set_input_delay -max 480 {*}$core [get_ports {rdrsp_valid rdrsp_data[*]}]
set_input_delay -min 0 {*}$core [get_ports {rdrsp_valid rdrsp_data[*]}]
set_output_delay -max 480 {*}$core [get_ports rdrsp_ready]
set_output_delay -min 0 {*}$core [get_ports rdrsp_ready]

# Wave launch
set_output_delay -max 400 {*}$core [get_ports {wave_valid wave_data[*]}]
set_output_delay -min 0 {*}$core [get_ports {wave_valid wave_data[*]}]
set_input_delay -max 400 {*}$core [get_ports wave_ready]
set_input_delay -min 0 {*}$core [get_ports wave_ready]

# Triangle records
set_output_delay -max 560 {*}$core [get_ports {tri_valid tri_data[*]}]
set_output_delay -min 0 {*}$core [get_ports {tri_valid tri_data[*]}]
set_input_delay -max 560 {*}$core [get_ports tri_ready]
set_input_delay -min 0 {*}$core [get_ports tri_ready]

# Setup credits
set_input_delay -max 420 {*}$core [get_ports {credit_count[*]}]
set_input_delay -min 0 {*}$core [get_ports {credit_count[*]}]

# REGISTER PORT
set register [at_mean_arrival reg_clk]
set register_budget [expr {0.4 * $reg_clk_period}]

set_input_delay -max $register_budget {*}$register [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay -min 0 {*}$register [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay -max $register_budget {*}$register [get_ports {reg_ack reg_rdata[*]}]
set_output_delay -min 0 {*}$register [get_ports {reg_ack reg_rdata[*]}]

# TEST
# Chains 0 to 14 run on clk and chain 15 on reg_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

set core_test_budget [expr {0.4 * $clk_period}]
set_input_delay -max $core_test_budget {*}$core [get_ports [concat {scan_en test_mode} $core_scan_in]]
set_input_delay -min 0 {*}$core [get_ports [concat {scan_en test_mode} $core_scan_in]]
set_output_delay -max $core_test_budget {*}$core [get_ports $core_scan_out]
set_output_delay -min 0 {*}$core [get_ports $core_scan_out]

set_input_delay -max $register_budget {*}$register [get_ports {scan_in[15]}]
set_input_delay -min 0 {*}$register [get_ports {scan_in[15]}]
set_output_delay -max $register_budget {*}$register [get_ports {scan_out[15]}]
set_output_delay -min 0 {*}$register [get_ports {scan_out[15]}]

# RESETS
# Both resets assert asynchronously and are released through two-flop
# synchronizers, so their inputs are bounded like a crossing.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# CLOCK CROSSINGS
# clk and reg_clk are asynchronous. The register request and acknowledge cross
# through two-flop synchronizers, and address, write data and read data are
# held stable by the handshake, so every path between the clocks is bounded
# below one clk period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
