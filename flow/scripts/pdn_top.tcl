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
# carries the supply from the pads. pdngen's V6 and V8 arrays are too dense
# for the rule deck, hence the cut pitches.
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PIPE GRID
define_pdn_grid -name pipes -macro -instances {u_pipe0 u_pipe1} -grid_over_boundary
add_pdn_connect -grid pipes -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM GRID
define_pdn_grid -name srams -macro -cells $srams -halo {2 2 2 2}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
require_connected_supplies

# PADS
# The cluster's bumps are 16 um pads on a 50 um grid for each rail, VSS offset
# by half a pitch in both directions. Each pad feeds the M9 straps of its net
# under it, at points 4 um apart, and the points go to sign-off as the
# grid's sources.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set sources [open $::env(POWER_SOURCES) w]
puts $sources "\[power\]"
foreach {net offset} {VDD 25.0 VSS 50.0} {
  set points {}
  for {set pad_x $offset} {$pad_x < [$die xMax] / double($dbu)} {set pad_x [expr {$pad_x + 50.0}]} {
    for {set pad_y $offset} {$pad_y < [$die yMax] / double($dbu)} {set pad_y [expr {$pad_y + 50.0}]} {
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
              lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
            }
          }
        }
      }
    }
  }
  if {[llength $points] == 0} {
    fail "no pad lands on an M9 strap of $net"
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources

write_db $::env(OUT_DB)
