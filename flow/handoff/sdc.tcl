proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

source [file join [file dirname [info script]] libraries.tcl]

# INPUTS
set design $::env(DESIGN)
set mode $::env(MODE)
set netlists $::env(NETLISTS)
set block_spef [expr {[info exists ::env(BLOCK_SPEF)] ? $::env(BLOCK_SPEF) : ""}]
foreach file [concat $netlists $::env(SPEF) $block_spef $::env(IN_SDC)] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
sta::set_thread_count $::env(THREADS)

# The SDC is resolved with every corner loaded, so that each port budget's
# reference register is the one nearest the mean clock arrival at all three.
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  read_corner_libraries $corner
}

# NETLISTS
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $design

# PARASITICS
# ASAP7 has one set of extraction rules, so each level's one SPEF serves every corner.
set blocks {}
if {[info exists ::env(BLOCK)]} {
  foreach cell [get_cells -filter "ref_name == $::env(BLOCK)" *] {
    lappend blocks [get_full_name $cell]
  }
  if {[llength $blocks] == 0} {
    fail "no instance of $::env(BLOCK) in $design"
  }
}
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
  foreach block $blocks {
    read_spef -corner $corner -path $block $block_spef
  }
}

# CONSTRAINTS
# A command that matches nothing only warns, so the warnings are caught here.
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $::env(IN_SDC)
set log [sta::redirect_string_end]
puts -nonewline $log
set warnings [regexp -all -inline -line {^Warning.*} $log]
if {[llength $warnings] > 0} {
  fail "$::env(IN_SDC) does not read cleanly:\n[join $warnings \n]"
}
set_propagated_clock [all_clocks]

# The top's SDC names only its own SRAMs. In the flat netlist the pipes' SRAMs
# have a typical view as well, so they get the same doubled derate.
if {[llength $blocks] > 0} {
  foreach sram {fakeregfile_128x64 fakeram_256x128 fakeram7_64x28 fakeram7_64x256} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
  }
}

write_sdc -no_timestamp $::env(OUT_SDC)

# HEADER
# With three corners loaded, write_sdc repeats each library cell's derate once
# a corner, so a command that repeats an earlier one whole is dropped.
set source [open $::env(OUT_SDC)]
set lines [split [string trimright [read $source] \n] \n]
close $source
set commands {}
set command {}
foreach line $lines {
  lappend command $line
  if {[string index $line end] ne "\\"} {
    lappend commands $command
    set command {}
  }
}

set period [format %.1f [get_property [get_clocks clk] period]]
set kept [list \
  "# Constraints of $design in mode $mode (clk period $period ps), written by" \
  "# flow/handoff/sdc.tcl from $::env(IN_SDC) on this revision's routed netlists and" \
  "# SPEFs. Each exception's reason is given in the repository's SDC."]
set seen {}
foreach command $commands {
  if {![string match #* [lindex $command 0]]} {
    if {[dict exists $seen $command]} {
      continue
    }
    dict set seen $command 1
  }
  lappend kept {*}$command
}
set sink [open $::env(OUT_SDC) w]
puts $sink [join $kept \n]
close $sink
