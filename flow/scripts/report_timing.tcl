source $::env(FLOW_DIR)/scripts/common.tcl

read_db $::env(IN_DB)
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

puts "period: [get_property [get_clocks clk] period] ps"
report_worst_slack -max
report_tns

# PATH CLASSES
# Failing paths are grouped by the module of their start and end point, taken
# from the first level of the instance name.
proc module_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^([^/.]+)[/.]} $name -> module]} {
    return $module
  }
  return "(port)"
}

set classes {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set class "[module_of [get_property $path_end startpoint]] -> [module_of [get_property $path_end endpoint]]"
  set slack [get_property $path_end slack]
  if {[dict exists $classes $class]} {
    lassign [dict get $classes $class] count worst total
    dict set classes $class [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
  } else {
    dict set classes $class [list 1 $slack $slack]
  }
}

puts [format "%-48s %8s %10s %12s" "failing class (start -> end)" endpoints "worst ps" "total ps"]
set rows {}
dict for {class figures} $classes {
  lappend rows [list $class {*}$figures]
}
foreach row [lsort -real -index 2 $rows] {
  lassign $row class count worst total
  puts [format "%-48s %8d %10.1f %12.1f" $class $count $worst $total]
}

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
