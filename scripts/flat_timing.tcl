proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# INPUTS
set mode [setting MODE func]
set corner [setting CORNER slow]
if {$mode ni {func shift}} {
  fail "MODE is $mode, not func or shift"
}
if {$corner ni {slow fast}} {
  fail "CORNER is $corner, not slow or fast"
}

# ASAP7 has one set of extraction rules, so one SPEF a level serves both corners.
set top_netlist [setting TOP_NETLIST build/ironwork_pa/final.v]
set top_spef [setting TOP_SPEF build/ironwork_pa/final.spef]
set pipe_netlist [setting PIPE_NETLIST build/iw_pipe/final.v]
set pipe_spef [setting PIPE_SPEF build/iw_pipe/final.spef]
set sdc sdc/ironwork_pa_$mode.sdc

set missing {}
foreach file [list $top_netlist $top_spef $pipe_netlist $pipe_spef $sdc] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  fail "missing [join $missing {, }]"
}

sta::set_thread_count [setting THREADS 2]

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
set suffix [dict get {slow SS fast FF} $corner]
foreach group {AO INVBUF OA SIMPLE} {
  foreach vt {L R SL} {
    # SIMPLE_RVT_FF has a later second release; the flow's first is kept.
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_2*.lib*]] 0]
  }
}

# A clock gate held open by scan_en passes no rising edge in OpenSTA, because
# the condition on its falling arc disables the default arc, so every gated
# register would go untimed in shift. The sequential views are read from a
# copy without that condition, as sign-off reads them.
foreach vt {L R SL} {
  set source [open [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${suffix}_nldm_2*.lib]]
  set text [read $source]
  close $source
  set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$mended == 0} {
    fail "the clock gate condition is not in the SEQ ${vt}VT view"
  }
  set copy [file tempfile copy_path]
  puts -nonewline $copy $text
  close $copy
  read_liberty $copy_path
  file delete $copy_path
}

# The SRAMs have one typical view, which serves both corners.
foreach lib [lsort [glob $platform/lib/NLDM/fake*.lib]] {
  read_liberty $lib
}

# NETLISTS
read_verilog $top_netlist
read_verilog $pipe_netlist
link_design ironwork_pa

set pipes {}
foreach cell [get_cells -filter "ref_name == iw_pipe" *] {
  lappend pipes [get_full_name $cell]
}
if {[llength $pipes] == 0} {
  fail "no instance of iw_pipe in $top_netlist"
}

# Row cells without Liberty (taps, fillers, decaps) become empty black boxes.
# Any other black box would drop its paths without a word.
set black_boxes {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
  if {[get_property $cell liberty_cell] eq ""
      && ![regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} {
    lappend black_boxes "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $black_boxes] > 0} {
  fail "[llength $black_boxes] instances without a timing model, such as [lrange $black_boxes 0 2]"
}

# PARASITICS
read_spef $top_spef
foreach pipe $pipes {
  read_spef -path $pipe $pipe_spef
}

proc level_of {name} {
  foreach pipe $::pipes {
    if {[string match $pipe/* $name]} {
      return $pipe
    }
  }
  return top
}

# A net that drives nothing needs no parasitics, so only drivers with loads count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set bare [dict create top 0]
foreach pipe $pipes {
  dict set bare $pipe 0
}
set example {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [sta::find_pin $name]
  }
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set loaded [$edges has_next]
  $edges finish
  if {$loaded} {
    dict incr bare [level_of [get_full_name $pin]]
    dict lappend example [level_of [get_full_name $pin]] [get_full_name $pin]
  }
}
set unannotated {}
dict for {level count} $bare {
  if {$count > 0} {
    lappend unannotated "$level has $count loaded nets without parasitics, such as [lindex [dict get $example $level] 0]"
  }
}
if {[llength $unannotated] > 0} {
  fail [join $unannotated "; "]
}

# CONSTRAINTS
# The SDC's port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The top's SDC names only its own SRAMs, and the pipes' SRAMs have a typical
# view as well, so they get the same doubled derate here.
foreach sram {fakeregfile_128x64 fakeram_256x128 fakeram7_64x28} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

set period [get_property [get_clocks clk] period]
puts [format "flat timing: mode %s, corner %s, clk period %.1f ps, pipes %s" $mode $corner $period $pipes]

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
