source $::env(FLOW_DIR)/scripts/common.tcl
source $::env(FLOW_DIR)/scripts/scan.tcl

read_verilog $::env(NETLIST)
link_design iw_pipe
set_dont_use $dont_use
read_constraints $::env(SDC)
require_constrained_endpoints

# OUTLINE
# Frozen at RTL freeze: 173.988 x 115.290 um, a core of 3,202 sites by 423
# rows inside a margin of two rows. A later netlist must not move it.
set core_width 172.908
set core_height 114.210
set margin 0.54
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]

# MACROS
# Every SRAM has its pins on its west edge, so MY turns them east. The SRAMs
# stand flush with the core edge and face their pins to the logic.
set descriptors [srams_of fakeram7_64x28]
place_sram $descriptors $core_west $core_south MY

set slot_map [srams_of fakeram_256x128]
place_sram $slot_map $core_west [expr {$core_north - [master_size fakeram_256x128 height]}] MY

# Index queue and record buffer along the north edge at the east end. On the
# south edge they stood in front of the interface pins, whose 470 nets then
# had only the layers above the SRAMs to cross them (run r07). Each queue bank's
# pins need a 10 um channel in front: 6 um of rows between the halos. The east
# bank stands 10 um in from the edge, clear of the clock and control pins.
set queue_width [master_size fakeregfile_128x64 width]
set queue_south [expr {$core_north - [master_size fakeregfile_128x64 height]}]
set queue_west [expr {$core_east - 10.0}]
foreach queue [lreverse [srams_of fakeregfile_128x64]] {
  set queue_west [expr {$queue_west - $queue_width}]
  place_sram $queue $queue_west $queue_south R0
  set queue_west [expr {$queue_west - 10.0}]
}

# Record buffer back to back, west of the index queue's last channel
set records [srams_of fakeram7_64x256]
set record_width [master_size fakeram7_64x256 width]
set record_south [expr {$core_north - [master_size fakeram7_64x256 height]}]
set record_west [expr {$queue_west - 2 * $record_width}]
place_sram [lindex $records 0] $record_west $record_south R0
place_sram [lindex $records 1] [expr {$record_west + $record_width}] $record_south MY

require_legal_macros

# KEEP-OUTS
# Two microns around every SRAM keep cells off its pin edge and give the
# macro grid room to land on its supply pins.
set halo 2.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set margin [expr {round($halo * $dbu)}]
    odb::dbBox_create $inst $margin $margin $margin $margin
  }
}
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo

# PINS
# The pipe's interface sits at the east end of its south edge, which is the
# die centre for both copies. Scan, clock and reset face the centre channel.
set interface {}
foreach prefix {evt_ cfg_ lane_ rec_ in_} {
  lappend interface {*}[bus_ports $prefix]
}
# All on M5, four tracks apart, because the mirrored copy keeps only one
# layer's pins on the top's tracks.
set interface_west [expr {$core_east - 1.0 - 0.192 * [llength $interface]}]
place_edge_pins $interface south $interface_west [expr {$core_east - 1.0}] {M5}

set controls {}
foreach port [get_ports *] {
  if {[get_full_name $port] ni $interface} {
    lappend controls [get_full_name $port]
  }
}
set controls [lsort -dictionary $controls]
place_edge_pins $controls east [expr {$core_north - 30.0}] [expr {$core_north - 2.0}] {M4}

# SCAN FLOPS
puts "scan flops: [swap_scan_flops]"
dict for {clock indices} $::env(SCAN_CHAINS) {
  free_scan_outputs $indices
}

write_db $::env(OUT_DB)
