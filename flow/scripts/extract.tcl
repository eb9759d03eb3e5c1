source $::env(FLOW_DIR)/scripts/common.tcl

read_db $::env(IN_DB)
set ::clock_tree_built 1

# EXTRACTION
# ASAP7 has one set of extraction rules, so every corner reads the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT_SPEF)

# TIMING AT EVERY CORNER
foreach corner $corner_names {
  read_spef -corner $corner $::env(OUT_SPEF)
}
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
puts "worst over the corners"
report_worst_slack -max
report_worst_slack -min

report_clock_skew
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
