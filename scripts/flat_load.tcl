# Flat timing session across both levels: libraries of one corner, the top's
# and the pipe's final netlists, their SPEFs (one a pipe copy) and the top's
# SDC of one mode, with the tree's arrivals propagated. Sourced by
# scripts/flat_timing.tcl (the own check) and by the top's fourth 900 MHz
# round (flow/scripts/eco_top4.tcl). Settings come from the environment:
#   MODE (func, shift), CORNER (slow, fast), TOP_NETLIST, TOP_SPEF,
#   PIPE_NETLIST, PIPE_SPEF, THREADS, CLK_PERIOD (read by the SDC)
# It sets: mode, corner, pipes (the pipe instances), period, and the procs
# setting, fail and level_of.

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
