set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl
suppress_message PPL 70

# LIBRARIES
set srams {fakeregfile_128x64 fakeram_256x128 fakeram7_64x28 fakeram7_64x256 fakeram_32x46}
set vt_flavours {L R SL}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram $srams {
  read_lef $platform/lef/$sram.lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}

# A stage loads the slow and fast corners, a timing view's session only its own.
# The SRAMs have one view, which serves every corner.
set corner_names {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corner_names $::env(CORNERS)
}
set corner_files {slow SS fast FF typical TT}
define_corners {*}$corner_names
foreach corner $corner_names {
  set suffix [dict get $corner_files $corner]
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt $vt_flavours {
      # SIMPLE_RVT_FF has a later second release; the flow's first is kept.
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_2*.lib*]] 0]
    }
  }
  foreach sram $srams {
    read_liberty -corner $corner $platform/lib/NLDM/$sram.lib
  }
  # BLOCK_LIBS names a view for each corner, with CORNER in its path.
  if {[info exists ::env(BLOCK_LIBS)]} {
    foreach lib $::env(BLOCK_LIBS) {
      read_liberty -corner $corner [string map [list CORNER $corner] $lib]
    }
  }
}

# The platform bars the x1p and xp sizes for routability.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# MACROS
proc srams_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master side} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  if {$side eq "width"} {
    return [expr {[$cell getWidth] / double($dbu)}]
  }
  return [expr {[$cell getHeight] / double($dbu)}]
}

# The corner (um) is rounded down onto the site and row grid, and the macro fixed there.
proc place_sram {name x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set column [expr {int(floor(($x * $dbu - [$core xMin]) / [$site getWidth]))}]
  set row [expr {int(floor(($y * $dbu - [$core yMin]) / [$site getHeight]))}]
  set x [expr {([$core xMin] + $column * [$site getWidth]) / double($dbu)}]
  set y [expr {([$core yMin] + $row * [$site getHeight]) / double($dbu)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

# CHECKS
proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# An SDC command that matches nothing only warns, so the warnings are caught here.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*} $log]
  if {[llength $unmatched] > 0} {
    fail "constraints in $sdc that match nothing:\n[join $unmatched \n]"
  }
}

proc require_constrained_endpoints {} {
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops
  set log [utl::teeStringEnd]
  if {[string trim $log] ne ""} {
    fail "timing setup is not clean"
  }
}

proc require_legal_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst
          && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "macro $name overlaps [$other getName]"
      }
    }
  }
}

# PINS
# A bus in pin order: valid and ready, then every data bit ascending.
proc bus_ports {prefix} {
  set keyed {}
  foreach port [get_ports ${prefix}*] {
    set name [get_full_name $port]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
      lappend keyed [list 2 $base $bit $name]
    } elseif {[string match *_valid $name]} {
      lappend keyed [list 0 $name 0 $name]
    } elseif {[string match *_ready $name]} {
      lappend keyed [list 1 $name 0 $name]
    } else {
      lappend keyed [list 2 $name 0 $name]
    }
  }
  set ordered {}
  foreach key [lsort -index 0 -integer [lsort -index 1 [lsort -index 2 -integer $keyed]]] {
    lappend ordered [lindex $key 3]
  }
  return $ordered
}

# Pins go on the layers in turn, evenly from start to end (um). place_pin puts
# each on its nearest track.
proc place_edge_pins {ports edge start end layers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $ports]
  set step [expr {$count > 1 ? ($end - $start) / double($count - 1) : 0.0}]

  set i 0
  foreach port $ports {
    set along [expr {$start + $i * $step}]
    switch $edge {
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
    }
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr i
  }
}

proc require_connected_supplies {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  # The top has no supply pins: its pads are sign-off's power sources.
  foreach net {VDD VSS} {
    set options {}
    if {[llength [[$block findNet $net] getBTerms]] == 0} {
      set options -dont_require_terminals
    }
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      fail "$net grid: $message"
    }
  }
}

# LOCATION GROUPS
# Splits a list of {object x y} in halves across the longer side of its box
# until each part has at most SIZE members within a half-perimeter of SPAN
# (database units).
proc location_groups {sinks size span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $size && $width + $height <= $span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [location_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
                 [location_groups [lrange $sorted $half end] $size $span]]
}

# FANOUT TREE
# Gives the loads of a net a tree of buffers, each at the centre of a compact
# group of the loads below it, level by level up to the net's driver.
proc build_fanout_tree {net stem size span master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  set level 0
  set buffers 0
  while {[llength $loads] > $size} {
    incr level
    set upper {}
    set index 0
    foreach group [location_groups $loads $size [expr {$span * $dbu}]] {
      set x 0
      set y 0
      foreach load $group {
        incr x [lindex $load 1]
        incr y [lindex $load 2]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set name ${stem}_tree_${level}_$index
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm Y] connect $output
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $output
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend upper [list [$buffer findITerm A] $x $y]
      incr index
      incr buffers
    }
    set loads $upper
  }
  foreach load $loads {
    set iterm [lindex $load 0]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect $net
    }
  }
  puts "$stem: $buffers buffers in $level levels"
}
