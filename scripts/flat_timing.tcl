# Own check: flat timing across both levels' final netlists and SPEFs, one
# mode and corner a run (make flat-timing, make flat-timing-940). Writes the
# figures to SUMMARY and fails on negative setup or hold slack.
source [file join [file dirname [info script]] flat_load.tcl]

# SLACK
set setup_slack [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_slack [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
puts [format "setup: worst %.1f ps, total %.1f ps" $setup_slack $setup_tns]
puts [format "hold: worst %.1f ps, total %.1f ps" $hold_slack $hold_tns]

report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1

# PATHS ACROSS THE PIPE BOUNDARIES
set boundary [get_pins -of_objects [get_cells $pipes]]
set crossing_slack {}
foreach {side check} {max setup min hold} {
  set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    fail "no $check path crosses a pipe boundary"
  }
  dict set crossing_slack $check [get_property [lindex $ends 0] slack]

  puts "worst $check paths across a pipe boundary:"
  puts [format "  %9s  %-60s %s" "slack ps" startpoint endpoint]
  foreach end $ends {
    puts [format "  %9.1f  %-60s %s" [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }

  set worst [lindex $ends 0]
  report_checks -from [get_property $worst startpoint] -to [get_property $worst endpoint] -path_delay $side \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

# CLOCK ARRIVAL
# Each register's clk latency is taken midway between early and late, as the
# SDC's mean arrival takes it. SRAMs are reported apart, because their clock
# pins are meant to run ahead of their write registers.
set arrival {}
set srams {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  set name [get_full_name [$pin instance]]
  set latency [sta::time_sta_ui [lindex [dict values $corners] 0]]
  if {[string match fake* [get_property [$pin instance] ref_name]]} {
    dict set srams $name $latency
  } else {
    dict set arrival $name $latency
  }
}
if {[dict size $arrival] == 0} {
  fail "clk reaches no register"
}

proc spread {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

set groups [dict create top {}]
foreach pipe $pipes {
  dict set groups $pipe {}
}
dict for {name latency} $arrival {
  dict lappend groups [level_of $name] $latency
}
dict set groups SRAMs [dict values $srams]

puts "clk insertion at registers (ps):"
puts [format "  %-10s %7s %8s %8s %8s" group count min mean max]
set insertion {}
dict for {group values} $groups {
  if {[llength $values] == 0} {
    continue
  }
  lassign [spread $values] count low mean high
  dict set insertion $group $mean
  puts [format "  %-10s %7d %8.1f %8.1f %8.1f" $group $count $low $mean $high]
}

lassign [spread [dict values $arrival]] count low mean high
set flop_mean $mean
set flop_skew [expr {$high - $low}]
set level_offset 0.0
foreach pipe $pipes {
  set level_offset [expr {max($level_offset, abs([dict get $insertion $pipe] - [dict get $insertion top]))}]
}

# Registers at the pipe ports
set bus_pins {}
foreach pin $boundary {
  if {[regexp {/(in|lane|rec|evt|cfg)_[^/]*$} [get_full_name $pin]]} {
    lappend bus_pins $pin
  }
}
set port_registers {}
foreach pin [concat [get_fanin -to $bus_pins -startpoints_only -flat] [get_fanout -from $bus_pins -endpoints_only -flat]] {
  set name [get_full_name [$pin instance]]
  if {[dict exists $arrival $name]} {
    dict set port_registers $name [dict get $arrival $name]
  }
}
set port_offset 0.0
set port_worst ""
dict for {name latency} $port_registers {
  if {abs($latency - $flop_mean) >= $port_offset} {
    set port_offset [expr {abs($latency - $flop_mean)}]
    set port_worst $name
  }
}

puts [format "flop skew %.1f ps, mean %.1f ps, levels apart by %.1f ps" $flop_skew $flop_mean $level_offset]
puts [format "pipe port registers: %d, farthest %.1f ps from the mean (%s)" [dict size $port_registers] $port_offset $port_worst]
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# SUMMARY
set figures [list \
  mode $mode corner $corner period_ps $period \
  setup_slack_ps $setup_slack setup_tns_ps $setup_tns hold_slack_ps $hold_slack hold_tns_ps $hold_tns \
  crossing_setup_slack_ps [dict get $crossing_slack setup] crossing_hold_slack_ps [dict get $crossing_slack hold] \
  flop_skew_ps $flop_skew level_offset_ps $level_offset \
  port_offset_ps $port_offset port_registers [dict size $port_registers]]
dict for {group mean} $insertion {
  lappend figures insertion_${group}_ps $mean
}
if {[info exists ::env(SUMMARY)]} {
  set summary [open $::env(SUMMARY) w]
  foreach {key value} $figures {
    puts $summary "$key $value"
  }
  close $summary
}

if {$setup_slack < 0 || $hold_slack < 0} {
  fail [format "negative slack in %s at %s: setup %.1f ps, hold %.1f ps" $mode $corner $setup_slack $hold_slack]
}
puts "flat timing $mode $corner: met"
