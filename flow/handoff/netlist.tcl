read_db $::env(IN_DB)

# PHYSICAL CELLS
# Fillers, decaps, taps and end caps carry no logic, so the hand-off netlist
# leaves them out. They are found by their LEF class, which puts the ASAP7
# decaps among the spacers.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
      lappend physical [$master getName]
    }
  }
}

set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr removed
  }
}
puts "netlist: $removed of [llength [[ord::get_db_block] getInsts]] instances are fillers, decaps or taps and are left out"

write_verilog -remove_cells $physical $::env(OUT_VERILOG)
