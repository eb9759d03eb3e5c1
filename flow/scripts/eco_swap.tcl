# Applies a list of Vt swaps (flow/scripts/eco_top4.tcl) to a routed
# database. Each cell takes its twin of another threshold, which has the
# same footprint and pins, so every wire stays.
#   IN_DB, SWAPS, OUT_DB, OUT_DEF, OUT_VERILOG
source $::env(FLOW_DIR)/scripts/common.tcl

read_db $::env(IN_DB)
set db [ord::get_db]
set block [ord::get_db_block]

set count 0
set handle [open $::env(SWAPS)]
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {[llength $line] != 3} {
    fail "SWAPS line '$line' is not: instance, cell before, cell after"
  }
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "SWAPS names $name, which is not an instance"
  }
  set master [$inst getMaster]
  if {[$master getName] ne $old} {
    fail "$name is [$master getName], not $old"
  }
  set twin [$db findMaster $new]
  if {$twin eq "NULL"} {
    fail "no cell $new in the database"
  }
  if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    fail "$new is not the same size as $old"
  }
  foreach mterm [$master getMTerms] {
    if {[$twin findMTerm [$mterm getName]] eq "NULL"} {
      fail "$new has no pin [$mterm getName]"
    }
  }
  if {![$inst swapMaster $twin]} {
    fail "$name: swap to $new refused"
  }
  incr count
}
close $handle
puts "Vt swaps applied: $count"

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_VERILOG)
