source $::env(FLOW_DIR)/scripts/common.tcl
read_db $::env(IN_DB)

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# The band and the channel get the pipe's own rails and M5/M6 straps. M7
# straps cross everything and land on the pipes' M6 pins, and the M8/M9 mesh
# carries the supply from the pads. A pad feeds only the M9 straps under it,
# so M8 and M9 are as dense as their 1 um spacing allows at 1.6 um width.
# pdngen's V6 and V8 arrays are too dense for the rule deck, hence the cut
# pitches.
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PIPE GRID
define_pdn_grid -name pipes -macro -instances {u_pipe0 u_pipe1} -grid_over_boundary
add_pdn_connect -grid pipes -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM GRIDS
# Sign-off draws an SRAM's current from the middle of each of its M4 supply
# stripes. A draw queue SRAM draws about 5 mA, which under the core's grid
# climbed to M6 through the few V5 vias below two core M6 straps (5.7 mV in
# the busiest), so these SRAMs get M5, M6 and M7 straps of their own. The banks
# keep the core's straps, because a grid of their own takes the core's M5
# straps off their 2 um halo as well, and the row above the east bank was then
# left without a via to M5.
define_pdn_grid -name srams -macro -cells [lsearch -all -inline -not $srams fakeram_32x46] -halo {2 2 2 2}
add_pdn_connect -grid srams -layers {M4 M5}

define_pdn_grid -name queues -macro -cells fakeram_32x46 -halo {2 2 2 2}
add_pdn_stripe -grid queues -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid queues -layer M6 -width 0.288 -spacing 0.096 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid queues -layer M7 -width 0.544 -spacing 0.448 -pitch 3.0 -offset 0.5
add_pdn_connect -grid queues -layers {M4 M5}
add_pdn_connect -grid queues -layers {M5 M6}
add_pdn_connect -grid queues -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid queues -layers {M7 M8}

pdngen
require_connected_supplies

# PADS
# The cluster's bumps are 16 um pads in one lattice of 15 columns 24.5 um
# apart and 4 rows 53.5 um apart, centred on the die. VDD and VSS alternate
# along every row and every column, so each rail has its own lattice of 49 x
# 53.5 um with alternate rows shifted by half a pitch, and every point of the
# core, corners included, lies within about 35 um of a pad of each rail. A pad
# feeds the M9 straps of its net under it, at points 4 um apart, and the points
# go to sign-off as the grid's sources.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set columns 15
set rows 4
set column_pitch 24.5
set row_pitch 53.5
set first_x [expr {($die_width - ($columns - 1) * $column_pitch) / 2.0}]
set first_y [expr {($die_height - ($rows - 1) * $row_pitch) / 2.0}]
set points {VDD {} VSS {}}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set pad_x [expr {$first_x + $column * $column_pitch}]
    set pad_y [expr {$first_y + $row * $row_pitch}]
    set found 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
          continue
        }
        set strap_x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
        if {abs($strap_x - $pad_x) > 8.0} {
          continue
        }
        for {set step -6.0} {$step <= 6.0} {set step [expr {$step + 4.0}]} {
          set point_y [expr {$pad_y + $step}]
          if {$point_y * $dbu > [$wire yMin] && $point_y * $dbu < [$wire yMax]} {
            dict lappend points $net [format {["M9", %.3f, %.3f]} $strap_x $point_y]
            incr found
          }
        }
      }
    }
    if {$found == 0} {
      fail [format "the %s pad at (%.3f, %.3f) um lands on no M9 strap of its net" $net $pad_x $pad_y]
    }
  }
}
set sources [open $::env(POWER_SOURCES) w]
puts $sources "\[power\]"
foreach net {VDD VSS} {
  puts $sources "sources.$net = \[[join [dict get $points $net] {, }]\]"
}
close $sources

write_db $::env(OUT_DB)
