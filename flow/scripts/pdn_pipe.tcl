source $::env(FLOW_DIR)/scripts/common.tcl
read_db $::env(IN_DB)

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the pipe's
# supply pins, where the top's M7 straps land.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Index queue pin channels
# Each bank's pins face west into 6 um of rows that hold its SRAM clock buffer
# and port logic. The core's M5 pattern can leave those cells 3.5 um of M2 rail
# from a strap, so every bank gets a pair of its own 2.4 um in front of its pin
# edge, over the east end of the rows.
set block [ord::get_db_block]
set core_west [[$block getCoreArea] xMin]
foreach name [srams_of fakeregfile_128x64] {
  set bank_west [[[$block findInst $name] getBBox] xMin]
  set offset [expr {($bank_west - $core_west) / double([$block getDbUnitsPerMicron]) - 2.4}]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $offset -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAMs' supply pins run on M4, under M5 straps of their own at five times
# the core's density. Only one VDD strap on M6 crosses the batch descriptor
# SRAM, so its whole current runs down these straps to that one strap.
define_pdn_grid -name srams -macro -cells $srams -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen
require_connected_supplies

write_db $::env(OUT_DB)
