# MARGINS FOR THE TOP'S LATE ECO ROUNDS
# Shared by the third 900 MHz round (eco_top3.tcl) and the 940 MHz round
# (eco/ironwork_pa_r1.tcl). Both act in the round's own session only; the
# SDC is unchanged.
#
# HOLD AT THE PIPES' OUTPUTS. Sign-off times the top with each pipe as its
# view; flat timing across both netlists (make flat-timing, run r14) reads the
# paths from a pipe's output registers to top registers 10.2 to 11.2 ps worse
# at FF than the view does (u_pipe1 lane_data[40] to
# u_launch/u_lane1_skid/spare_data[40]: +2.6 ps by the view, -7.7 ps flat;
# seven such endpoints missed hold flat, by up to 7.7 ps). The difference lies
# in the pipe's clock-to-output arcs (209.7 ps at FF by the view, early
# derate included, against 207.1 ps flat from the pipe's clock pin, and the
# top's clock to the pipe 3 ps later by the view). The pipes' instances get
# an early cell derate of PIPE_EARLY_DERATE instead of the SDC's 0.95, which
# shortens those arcs by about 13 ps at FF (5.5%), so that the hold repair
# leaves that much more delay on every path that a pipe launches. (Timing the
# registers that the pipes feed with more hold uncertainty instead gave 180
# delay cells, most on their scan paths, in a trial of the third round.)
#
# SLEW. The second 900 MHz round's repair_design judged the nets that it
# buffered by wire load models (EST-0027), and one of them (the u_pack net in
# g_lane[1].u_expander, 334 ps before) routed at 323.7 ps against 320 ps.
# The extracted nets are judged here by the timer instead (below), and
# repair_design is not run: in a routed trial of the third round it judged every
# net by wire load models, extracted ones included, buffered 26 nets that the
# timer passed, and one of its buffers (a BUFx2 at x 86 um for eight clock
# gate enables at x 166 to 179 um) routed to 446 ps.

proc hold_pipe_outputs_flat {} {
  set pipes [get_cells {u_pipe0 u_pipe1}]
  if {[llength $pipes] != 2} {
    fail "the pipes' instances are not found"
  }
  set_timing_derate -early -cell_delay $::env(PIPE_EARLY_DERATE) $pipes
  puts "ECO: the pipes' instances timed with an early cell derate of $::env(PIPE_EARLY_DERATE)"
  catch {report_checks -path_delay min -to {u_launch/u_lane1_skid/spare_data[40]$_DFF_P_/D} -corner fast}
}


# repair_design judges every net by wire load models here (EST-0027), the
# extracted ones too: in the third 900 MHz round's first try it buffered 26
# nets and left the 15 pins that sign-off failed as they were. So the nets
# with extracted wires are judged by the timer, with the limit lowered
# by EXTRACTED_SLEW_MARGIN percent (their wires are sign-off's own, so a few
# percent serve) for the rest of the session. A net over it first has its
# driving cell sized up to the next drive of its function and threshold
# voltage; a net still over it after that, or whose driver has no larger
# size, gets a tree of buffers over compact groups of its loads (FANOUT_GROUP
# loads within FANOUT_SPAN um, as at placement). The u_pack net of the second
# round (a BUFx16f, 70 loads over 145 um of wire) is the case: its loads
# read 323.7 ps, and 321.3 ps with a BUFx24.
proc size_up {inst} {
  global dont_use
  set master [$inst getMaster]
  if {![regexp {^([A-Z0-9]+)x(p?[0-9]+f?)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> function size flavour]} {
    return ""
  }
  set best ""
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      set name [$candidate getName]
      if {![regexp "^${function}x(p?\[0-9\]+f?)${flavour}\$" $name]} {
        continue
      }
      set barred 0
      foreach pattern $dont_use {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {$barred || [$candidate getWidth] <= [$master getWidth]} {
        continue
      }
      if {$best eq "" || [$candidate getWidth] < [$best getWidth]} {
        set best $candidate
      }
    }
  }
  if {$best eq ""} {
    return ""
  }
  $inst swapMaster $best
  return [$best getName]
}

# {pin slew} of each pin over the limit
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name slew]} {
      lappend pins [list $name $slew]
    }
  }
  return $pins
}

proc repair_extracted_slew {limit_ps} {
  set limit [expr {$limit_ps * (100 - $::env(EXTRACTED_SLEW_MARGIN)) / 100.0}]
  set_max_transition $limit [current_design]
  # driver name -> {instance, master before, net name, worst slew before}
  set sized {}
  set done {}
  for {set pass 1} {$pass <= 4} {incr pass} {
    set nets {}
    set worst {}
    foreach violator [slew_violators] {
      lassign $violator name slew
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        set pin [sta::find_pin [string map {[ \\[ ] \\]} $name]]
      }
      if {$pin eq "NULL" || $pin eq ""} {
        fail "slew repair: no pin $name"
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      set net_name [$net getName]
      dict set nets $net_name $net
      if {![dict exists $worst $net_name] || $slew > [dict get $worst $net_name]} {
        dict set worst $net_name $slew
      }
    }
    # A size that made its net worse is taken back.
    dict for {driver_name entry} $sized {
      lassign $entry inst old_master net_name before
      if {[dict exists $worst $net_name] && [dict get $worst $net_name] > $before} {
        puts "ECO: slew pass $pass: $driver_name back to $old_master ([dict get $worst $net_name] ps against $before ps)"
        $inst swapMaster [[ord::get_db] findMaster $old_master]
        dict unset nets $net_name
        dict set done $net_name 1
      }
    }
    set sized [dict create]
    if {[dict size $nets] == 0} {
      break
    }
    dict for {net_name net} $nets {
      if {[dict exists $done $net_name]} {
        puts "ECO: slew pass $pass: $net_name is still over, [dict get $worst $net_name] ps"
        continue
      }
      dict set done $net_name 1
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver ne "" && ![[$driver getMaster] isBlock]} {
        set old [[$driver getMaster] getName]
        set new [size_up $driver]
        if {$new ne ""} {
          puts "ECO: slew pass $pass: $net_name ([dict get $worst $net_name] ps): driver [$driver getName] $old -> $new"
          dict set sized [$driver getName] [list $driver $old $net_name [dict get $worst $net_name]]
          dict unset done $net_name
          continue
        }
      }
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads <= $::env(FANOUT_GROUP)} {
        puts "ECO: slew pass $pass: $net_name ([dict get $worst $net_name] ps): $loads loads, no tree to build"
        continue
      }
      puts "ECO: slew pass $pass: $net_name ([dict get $worst $net_name] ps): a tree over its $loads loads"
      build_fanout_tree $net $::env(ECO_STEM)_[$net getId] $::env(FANOUT_GROUP) $::env(FANOUT_SPAN) BUFx4_ASAP7_75t_R
    }
  }
  puts "slew over $limit ps after the repair (extracted nets by their wires, changed ones by wire load models)"
  report_check_types -max_slew -violators
}
