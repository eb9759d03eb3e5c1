source $::env(FLOW_DIR)/scripts/common.tcl
source $::env(FLOW_DIR)/scripts/scan.tcl

read_verilog $::env(NETLIST)
link_design ironwork_pa
set_dont_use $dont_use
read_constraints $::env(SDC)
require_constrained_endpoints

# OUTLINE
# The outline was frozen at RTL freeze, so it is given here and no longer
# follows the netlist. The pipes, the centre channel and a margin of four rows
# on each side make up the width, and the band under the pipes takes the rest
# of the height.
set die_width 361.692
set die_height 179.820
set margin 1.08
set pipe_width [master_size iw_pipe width]
set pipe_height [master_size iw_pipe height]
set channel [expr {$die_width - 2 * $margin - 2 * $pipe_width}]
set band [expr {$die_height - 2 * $margin - $pipe_height}]
if {$channel < 10.0 || $band < 48.0} {
  fail "the pipe's abstract ($pipe_width x $pipe_height um) leaves a channel of $channel um and a band of $band um in the frozen outline"
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]

# PINS
# Every bus on the south edge in the crossbar's order, the rest on the north
# edge around the channel, on M7 over the pipes.
set south {}
foreach prefix {draw_ rdreq_ rdrsp_ wave_ tri_ credit_} {
  lappend south {*}[bus_ports $prefix]
}
place_edge_pins $south south [expr {$core_west + 1.0}] [expr {$core_east - 1.0}] {M5 M7}

set north {}
foreach port [get_ports *] {
  if {[get_full_name $port] ni $south} {
    lappend north [get_full_name $port]
  }
}
set north [lsort -dictionary $north]
set centre [expr {$die_width / 2}]
place_edge_pins $north north [expr {$centre - 20.0}] [expr {$centre + 20.0}] {M7}

# PIPES
# u_pipe1 is mirrored, so both pipes have their interface at the die centre.
# The pipes' M4 and M5 pins must land on the top's tracks (48 nm pitch, both
# grids 12 nm from the origin). So a pipe in R0 has its corner on the 48 nm
# grid, and the mirrored one has its east edge 24 nm past it.
set pitch 0.048
set pipe_south [expr {floor(($core_north - $pipe_height) / $pitch) * $pitch}]
set west_x [expr {ceil($core_west / $pitch) * $pitch}]
set east_edge [expr {floor(($core_east - 0.024) / $pitch) * $pitch + 0.024}]
set east_x [expr {$east_edge - $pipe_width}]
place_macro -macro_name u_pipe0 -location [list $west_x $pipe_south] -orientation R0
place_macro -macro_name u_pipe1 -location [list $east_x $pipe_south] -orientation MY
foreach pipe {u_pipe0 u_pipe1} {
  [$block findInst $pipe] setPlacementStatus FIRM
}

# SRAMS
# Draw queue at the west end of the band, pins east
set queue_height [master_size fakeram_32x46 height]
set queue_south $core_south
foreach queue [srams_of fakeram_32x46] {
  place_sram $queue $core_west $queue_south MY
  set queue_south [expr {$queue_south + $queue_height + 4.0}]
}

# Read-return buffer banks stand symmetric about the die centre, each under
# its pipe's interface, with their pins facing the centre. Between them lie the
# response registers, the bank read logic and the paths up to both pipes'
# interfaces. The banks block M1 to M4, so no bank's read data may have to
# cross a bank: facing each other across a 16 um channel on the rdrsp_ pins,
# the east bank's 256 read nets crossed it on M6 alone and the top's probe
# route overflowed 29,527 times over it (run r09).
set bank_gap 110.0
set bank_width [master_size fakeram7_64x256 width]
set die_centre [expr {$die_width / 2.0}]
lassign [srams_of fakeram7_64x256] bank0 bank1
place_sram $bank0 [expr {$die_centre - $bank_gap / 2.0 - $bank_width}] $core_south MY
place_sram $bank1 [expr {$die_centre + $bank_gap / 2.0}] $core_south R0

require_legal_macros

# KEEP-OUTS
set halo 2.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set margin_dbu [expr {round($halo * $dbu)}]
    odb::dbBox_create $inst $margin_dbu $margin_dbu $margin_dbu $margin_dbu
  }
}

# The banks' pins stand on every M4 track over the read data, and in run r11
# the read registers and hold buffers packed in front of them at full density,
# under the via stacks of the next M5 strap pair, where the router found no
# access. The rows are cut over a strip in front of each bank's read-data
# pins, so no cell, rail or via stack stands there. tapcell cuts rows only
# around macros, hence the cut by hand.
proc cut_rows_over {x_min y_min x_max y_max} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y_min || [$box yMin] >= $y_max || [$box xMax] <= $x_min || [$box xMin] >= $x_max} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set sites [$row getSiteCount]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set west_sites [expr {max(0, ($x_min - $origin_x) / $step)}]
    set east_first [expr {($x_max - $origin_x + $step - 1) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $step
    }
    if {$east_first < $sites} {
      odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $east_first * $step}] $origin_y \
        $orient HORIZONTAL [expr {$sites - $east_first}] $step
    }
  }
}

set escape 8.0
foreach bank [list $bank0 $bank1] {
  set inst [$block findInst $bank]
  set box [$inst getBBox]
  set read_top [$box yMin]
  foreach iterm [$inst getITerms] {
    if {[string match rd_out* [[$iterm getMTerm] getName]]} {
      set read_top [expr {max($read_top, [[$iterm getBBox] yMax])}]
    }
  }
  set strip_north [expr {$read_top + round(2.0 * $dbu)}]
  set depth [expr {round($escape * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    cut_rows_over [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] $strip_north
  } else {
    cut_rows_over [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] $strip_north
  }
}

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo

# SCAN FLOPS
puts "scan flops: [swap_scan_flops]"
dict for {clock indices} $::env(SCAN_CHAINS) {
  free_scan_outputs $indices
}

# CHANNEL
# The register port and the reset synchronizers are fenced into the centre
# channel between the pipes, where the clock, resets and scan come down.
set west_pipe [[$block findInst u_pipe0] getBBox]
set east_pipe [[$block findInst u_pipe1] getBBox]
set region [odb::dbRegion_create $block channel]
odb::dbBox_create $region [expr {[$west_pipe xMax] + round($halo * $dbu)}] [$west_pipe yMin] \
  [expr {[$east_pipe xMin] - round($halo * $dbu)}] [$west_pipe yMax]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region channel]
foreach inst [$block getInsts] {
  if {[regexp {^(u_regs|u_core_reset)[./]} [$inst getName]]} {
    $group addInst $inst
  }
}

write_db $::env(OUT_DB)
