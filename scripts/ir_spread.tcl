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

# Sign-off's IR script for a net sets each of its inputs on one line, as
# "set ::so::NAME [list ...]" or "set ::so::NAME "VALUE"".
proc signoff_value {text name file} {
  if {![regexp -line "^set ::so::$name (.*)\$" $text -> value]} {
    fail "$file has no ::so::$name"
  }
  regexp {^\[list (.*)\]$} $value -> value
  if {[catch {lrange $value 0 end} result]} {
    fail "::so::$name in $file is not a Tcl list"
  }
  return $result
}

proc read_text {file} {
  if {![file readable $file]} {
    fail "missing $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# INPUTS
set net_name [setting NET VDD]
set in_db [setting IN_DB build/ironwork_pa/final.odb]
set power_run [setting POWER_RUN build/signoff/ironwork_pa/ir]
set sources_file [setting SOURCES signoff/ironwork_pa.power.toml]
set limits_file [setting LIMITS signoff/ironwork_pa.limits.toml]
set block_master [setting BLOCK_MASTER iw_pipe]
set segment_um [setting SEGMENT_UM 1.35]
set out_dir [setting OUT_DIR build/ir_spread]
if {$net_name ni {VDD VSS}} {
  fail "NET is $net_name, not VDD or VSS"
}
if {![file readable $in_db]} {
  fail "missing $in_db"
}
set_thread_count [setting THREADS 4]
file mkdir $out_dir

# SIGN-OFF'S POWER, SUPPLY AND RESISTANCES
set power_script $power_run/$net_name.tcl
set text [read_text $power_script]
set watts [signoff_value $text watts $power_script]
set ohms [signoff_value $text ohms $power_script]
set volts [lindex [signoff_value $text volts $power_script] 0]
if {[llength $watts] == 0 || [llength $watts] % 2 != 0} {
  fail "::so::watts in $power_script is not a list of instances and powers"
}
dict for {name power} $watts {
  if {![string is double -strict $power] || $power < 0} {
    fail "::so::watts in $power_script gives $name the power '$power'"
  }
}
if {![string is double -strict $volts] || $volts <= 0} {
  fail "::so::volts in $power_script is '$volts'"
}

# FEED POINTS AND LIMIT
set sources {}
foreach line [split [read_text $sources_file] "\n"] {
  if {[regexp "^sources\\.$net_name = \\\[(.*)\\\]\$" $line -> points]} {
    foreach point [regexp -all -inline {\[[^]]*\]} $points] {
      if {![regexp {^\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]$} $point -> layer x y]} {
        fail "unparsed feed point $point in $sources_file"
      }
      lappend sources [list $layer $x $y]
    }
  }
}
if {[llength $sources] == 0} {
  fail "$sources_file has no sources.$net_name"
}
if {![regexp -line {^ir_drop_pct = ([0-9.]+)$} [read_text $limits_file] -> limit_pct]} {
  fail "$limits_file has no ir_drop_pct"
}

# DATABASE
read_db $in_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  fail "$in_db has no net $net_name"
}
if {[llength [$net getBTerms]] > 0} {
  fail "$net_name has block pins, which the solver would take as sources"
}
dict for {layer resistance} $ohms {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL" || ![string is double -strict $resistance]} {
    fail "::so::ohms in $power_script gives layer $layer the resistance '$resistance'"
  }
  $tech_layer setResistance $resistance
}
foreach supply [$block getNets] {
  switch [$supply getSigType] {
    POWER { set_pdnsim_net_voltage -net [$supply getName] -voltage $volts }
    GROUND { set_pdnsim_net_voltage -net [$supply getName] -voltage 0 }
  }
}

# INSTANCE POWER
set blocks {}
set powered 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    incr powered
  }
  if {[[$inst getMaster] getName] eq $block_master} {
    if {![dict exists $watts $name]} {
      fail "$power_script gives $name no power"
    }
    dict set blocks $name [list $inst [dict get $watts $name]]
  } elseif {[dict exists $watts $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name]
  }
}
if {[dict size $blocks] == 0} {
  fail "$in_db has no instance of $block_master"
}
if {$powered != [dict size $watts]} {
  fail "[expr {[dict size $watts] - $powered}] instances of $power_script are not in $in_db"
}

# PIPE STRIPES
# The solver ties every pin shape of an instance to one node of that
# instance and draws its whole current there, so the shapes of one pipe
# share one potential. Each pipe's supply stripes therefore become plain
# wires, the pipe leaves the net, and every stripe is cut into segments
# that each get a load instance of their own with an equal share of the
# pipe's current.
set wire [odb::dbSWire_create $net ROUTED]
set stripes {}
set segments {}
dict for {name entry} $blocks {
  lassign $entry inst power
  set iterm [$inst findITerm $net_name]
  if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
    fail "$name has no pin on $net_name"
  }
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} {
    fail "$name is placed $orient; only unrotated and mirrored blocks are handled"
  }
  set bbox [$inst getBBox]
  set macro [$inst getMaster]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      if {$orient in {MY R180}} {
        lassign [list [expr {[$macro getWidth] - $x1}] [expr {[$macro getWidth] - $x0}]] x0 x1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {[$macro getHeight] - $y1}] [expr {[$macro getHeight] - $y0}]] y0 y1
      }
      lassign [list [expr {$x0 + [$bbox xMin]}] [expr {$y0 + [$bbox yMin]}] \
        [expr {$x1 + [$bbox xMin]}] [expr {$y1 + [$bbox yMin]}]] x0 y0 x1 y1
      set layer [$box getTechLayer]
      odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 STRIPE
      set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
      set length [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
      set count [expr {int(ceil($length / ($segment_um * $dbu)))}]
      if {$horizontal} {
        lappend stripes [list [$layer getName] h [expr {($y0 + $y1) / 2}] $x0 $x1]
      } else {
        lappend stripes [list [$layer getName] v [expr {($x0 + $x1) / 2}] $y0 $y1]
      }
      for {set i 0} {$i < $count} {incr i} {
        set start [expr {round($i * double($length) / $count)}]
        set end [expr {round(($i + 1) * double($length) / $count)}]
        if {$horizontal} {
          dict lappend segments $name [list [$layer getName] [expr {$x0 + $start}] $y0 [expr {$end - $start}] [expr {$y1 - $y0}]]
        } else {
          dict lappend segments $name [list [$layer getName] $x0 [expr {$y0 + $start}] [expr {$x1 - $x0}] [expr {$end - $start}]]
        }
      }
    }
  }
  if {![dict exists $segments $name]} {
    fail "$name has no shape on its $net_name pin"
  }
  $iterm disconnect
}

# LOAD CELLS
# The loads are read from a LEF of their own, because OpenSTA's view of the
# database does not learn of masters made through odb, and the solver looks
# each instance up there.
set load_masters {}
foreach segment [concat {*}[dict values $segments]] {
  lassign $segment layer x y width height
  set key [list $layer $width $height]
  if {![dict exists $load_masters $key]} {
    dict set load_masters $key ir_load_[dict size $load_masters]
  }
}
set use [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
set lef_file $out_dir/$net_name.loads.lef
set lef [open $lef_file w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
dict for {key cell} $load_masters {
  lassign $key layer width height
  set size [format "%.3f BY %.3f" [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
  set rect [format "0 0 %.3f %.3f" [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
  puts $lef "MACRO $cell\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE $size ;"
  puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $layer ;\n        RECT $rect ;\n    END\n  END $net_name"
  puts $lef "END $cell"
}
puts $lef "END LIBRARY"
close $lef
read_lef -library $lef_file

set load_count 0
dict for {name entry} $blocks {
  set power [lindex $entry 1]
  set share [expr {$power / [llength [dict get $segments $name]]}]
  foreach segment [dict get $segments $name] {
    lassign $segment layer x y width height
    set master [[ord::get_db] findMaster [dict get $load_masters [list $layer $width $height]]]
    set load [odb::dbInst_create $block $master ir_spread_load_${name}_$load_count]
    $load setLocation $x $y
    $load setPlacementStatus FIRM
    [$load findITerm $net_name] connect $net
    set_pdnsim_inst_power -inst [$load getName] -power $share
    incr load_count
  }
  puts [format "%s: %.2f mW on %d %s segments" $name [expr {$power * 1e3}] [llength [dict get $segments $name]] $net_name]
}

# SOURCES
# Each feed point becomes a square of its strap's width on the strap.
set feed [odb::dbBTerm_create $net ir_spread_feed]
set feed_pin [odb::dbBPin_create $feed]
foreach source $sources {
  lassign $source layer_name x y
  set layer [$tech findLayer $layer_name]
  set point_x [expr {round($x * $dbu)}]
  set point_y [expr {round($y * $dbu)}]
  set strap ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer
          && [$box xMin] <= $point_x && $point_x <= [$box xMax]
          && [$box yMin] <= $point_y && $point_y <= [$box yMax]} {
        set strap $box
        break
      }
    }
    if {$strap ne ""} {
      break
    }
  }
  if {$strap eq ""} {
    fail "the feed point ($x, $y) um lies on no $layer_name strap of $net_name"
  }
  set half [expr {min([$strap getDX], [$strap getDY]) / 2}]
  odb::dbBox_create $feed_pin $layer [expr {$point_x - $half}] [expr {$point_y - $half}] \
    [expr {$point_x + $half}] [expr {$point_y + $half}]
}
$feed_pin setPlacementStatus FIRM

# ANALYSIS
set voltage_file $out_dir/$net_name.voltage.csv
set current_file $out_dir/$net_name.current.csv
file delete -force $voltage_file $current_file
analyze_power_grid -net $net_name -voltage_file $voltage_file -enable_em -em_outfile $current_file

# WORST DROP
set worst {-1 "" 0 0}
set worst_top {-1 "" 0 0}
set worst_pipe {-1 "" 0 0}
set load_nodes 0
set header 1
foreach line [split [read_text $voltage_file] "\n"] {
  if {$header} {
    set header 0
    continue
  }
  if {$line eq ""} {
    continue
  }
  set fields [split $line ,]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    fail "unparsed line in $voltage_file: $line"
  }
  lassign $fields inst terminal layer x y voltage
  set drop [expr {$net_name eq "VDD" ? $volts - $voltage : $voltage}]
  if {[string match ir_spread_load_* $inst]} {
    incr load_nodes
    if {$drop > [lindex $worst_pipe 0]} {
      set worst_pipe [list $drop $inst $x $y]
    }
  } elseif {$drop > [lindex $worst_top 0]} {
    set worst_top [list $drop $inst $x $y]
  }
  if {$drop > [lindex $worst 0]} {
    set worst [list $drop $inst $x $y]
  }
}
if {$load_nodes != $load_count} {
  fail "the solver reports $load_nodes of the $load_count load segments"
}

# CURRENT ALONG THE STRIPES
# Largest current in a wire piece lying along a pipe's supply stripe.
set on_stripes {}
foreach stripe $stripes {
  lassign $stripe layer direction middle from to
  dict lappend on_stripes [list $layer $direction [format %.4f [expr {$middle / double($dbu)}]]] \
    [list [expr {$from / double($dbu)}] [expr {$to / double($dbu)}]]
}
set stripe_pieces 0
set stripe_most 0.0
set header 1
foreach line [split [read_text $current_file] "\n"] {
  if {$header} {
    set header 0
    continue
  }
  if {$line eq ""} {
    continue
  }
  set fields [split $line ,]
  if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 6]]} {
    fail "unparsed line in $current_file: $line"
  }
  lassign $fields layer_a xa ya layer_b xb yb current
  if {$layer_a ne $layer_b} {
    continue
  }
  if {$ya eq $yb} {
    set key [list $layer_a h $ya]
    set along [list $xa $xb]
  } elseif {$xa eq $xb} {
    set key [list $layer_a v $xa]
    set along [list $ya $yb]
  } else {
    continue
  }
  if {![dict exists $on_stripes $key]} {
    continue
  }
  lassign $along a b
  foreach span [dict get $on_stripes $key] {
    lassign $span from to
    if {min($a, $b) >= $from && max($a, $b) <= $to} {
      incr stripe_pieces
      set stripe_most [expr {max($stripe_most, $current)}]
      break
    }
  }
}
if {$stripe_pieces == 0} {
  fail "$current_file has no current along the pipes' $net_name stripes"
}

# SUMMARY
lassign $worst drop inst x y
set drop_pct [expr {100.0 * $drop / $volts}]
set result [expr {$drop_pct <= $limit_pct ? "PASS" : "FAIL"}]
set summary [open $out_dir/$net_name.txt w]
foreach {key value} [list \
    net $net_name \
    database $in_db \
    power_from $power_script \
    pipes [dict keys $blocks] \
    load_segments $load_count \
    load_nodes_solved $load_nodes \
    stripe_pieces_with_current $stripe_pieces \
    stripe_most_ma [format %.3f [expr {$stripe_most * 1e3}]] \
    worst_drop_mv [format %.2f [expr {$drop * 1e3}]] \
    worst_drop_pct [format %.2f $drop_pct] \
    worst_at [format "%s (%s, %s)" $inst $x $y] \
    pipe_stripes_worst_mv [format %.2f [expr {[lindex $worst_pipe 0] * 1e3}]] \
    pipe_stripes_worst_at [format "%s (%s, %s)" {*}[lrange $worst_pipe 1 3]] \
    top_cells_worst_mv [format %.2f [expr {[lindex $worst_top 0] * 1e3}]] \
    top_cells_worst_at [format "%s (%s, %s)" {*}[lrange $worst_top 1 3]] \
    limit_pct $limit_pct \
    result $result] {
  puts $summary "$key\t$value"
  puts [format "%-28s %s" $key $value]
}
close $summary
if {$result ne "PASS"} {
  exit 1
}
