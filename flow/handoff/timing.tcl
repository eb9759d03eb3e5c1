proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

source [file join [file dirname [info script]] libraries.tcl]

# INPUTS
set design $::env(DESIGN)
set netlists $::env(NETLISTS)
set mode $::env(MODE)
set corner $::env(CORNER)
set block_spef [expr {[info exists ::env(BLOCK_SPEF)] ? $::env(BLOCK_SPEF) : ""}]
foreach file [concat $netlists $::env(SPEF) $block_spef $::env(SDC)] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
sta::set_thread_count $::env(THREADS)

define_corners $corner
read_corner_libraries $corner

# NETLISTS
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $design

set black_boxes {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
  if {[get_property $cell liberty_cell] eq ""} {
    lappend black_boxes "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $black_boxes] > 0} {
  fail "[llength $black_boxes] instances without a timing model, such as [lrange $black_boxes 0 2]"
}

# PARASITICS
set blocks {}
if {[info exists ::env(BLOCK)]} {
  foreach cell [get_cells -filter "ref_name == $::env(BLOCK)" *] {
    lappend blocks [get_full_name $cell]
  }
  if {[llength $blocks] == 0} {
    fail "no instance of $::env(BLOCK) in $design"
  }
}
read_spef $::env(SPEF)
foreach block $blocks {
  read_spef -path $block $block_spef
}

# A net that drives nothing needs no parasitics, so only drivers with loads count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  if {[$edges has_next]} {
    lappend bare $name
  }
  $edges finish
}
if {[llength $bare] > 0} {
  fail "[llength $bare] loaded nets without parasitics, such as [lindex $bare 0]"
}

# CONSTRAINTS
# The hand-off SDC is read as it is handed over, and a warning fails the run.
sta::redirect_string_begin
read_sdc $::env(SDC)
set log [sta::redirect_string_end]
set warnings [regexp -all -inline -line {^(Warning|Error).*} $log]
if {[llength $warnings] > 0} {
  fail "$::env(SDC) does not read cleanly:\n[join $warnings \n]"
}

# SUMMARY
set period [format %.1f [get_property [get_clocks clk] period]]
set figures [list design $design mode $mode corner $corner period_ps $period]
foreach {side check} {max setup min hold} {
  lappend figures ${check}_worst_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]] \
    ${check}_total_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]] \
    ${check}_violations [sta::endpoint_violation_count $side]
}

set summary [open $::env(SUMMARY) w]
foreach {key value} $figures {
  puts $summary "$key $value"
}
close $summary

# REPORT
set report $::env(REPORT)
set out [open $report w]
puts $out "$design, mode $mode, corner $corner, clk period $period ps"
puts $out "SDC [file tail $::env(SDC)], netlists [join [lmap netlist $netlists {file tail $netlist}] {, }]"
puts $out ""
foreach {key value} [lrange $figures 8 end] {
  puts $out [format "%-28s %s" $key $value]
}
close $out

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
puts "timing $design $mode $corner: setup [dict get $figures setup_worst_ps] ps, hold [dict get $figures hold_worst_ps] ps"
