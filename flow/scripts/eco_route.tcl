# TIMING ECO ON THE ROUTED DATABASE: THE ROUTE
# Routes what eco.tcl left unrouted, in a session of its own, keeping every
# other wire.
#   IN_DB, TOP_LAYER, OUT_DB, OUT_DEF, OUT_VERILOG, REPORT_DIR
#   FREE_NETS: a file of net names, one a line, that lose their wires first
#     (it may be missing or empty)
#
# Should the router find a pin without an access point (DRT-1231) on a net
# that kept its wires, the net's name is added to FREE_NETS and the session
# exits with status 3; the Makefile then runs it again, a few times at most.
# In run r09 the retry inside one session, after the router's error, never
# got below 954 violations, so each try starts from the saved database.
source $::env(FLOW_DIR)/scripts/common.tcl

read_db $::env(IN_DB)
set block [ord::get_db_block]

set freed 0
if {[file exists $::env(FREE_NETS)]} {
  set handle [open $::env(FREE_NETS)]
  foreach name [split [read $handle] \n] {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "FREE_NETS names $name, which is not a net"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr freed
    }
  }
  close $handle
}
puts "ECO route: $freed nets of FREE_NETS lose their wires"

set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $::env(REPORT_DIR)/eco_drt.rpt -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
  if {![regexp {Pin (\S+) does not have access point} $log -> pin_name]} {
    fail "detailed route: $message"
  }
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} [string range $pin_name 0 [expr {$slash - 1}]]]]
  }
  if {$inst eq "NULL"} {
    fail "detailed route: $message (instance of $pin_name not found)"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "detailed route: $message (pin $pin_name not found)"
  }
  set handle [open $::env(FREE_NETS) a]
  puts $handle [[$iterm getNet] getName]
  close $handle
  puts "ECO route: stopped at $pin_name; [[$iterm getNet] getName] added to FREE_NETS"
  exit 3
}
check_antennas

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_VERILOG)
