# A black box keeps the parameters of its RTL, and OpenROAD's Verilog reader
# stops at a parameter on an instance, so they are dropped before synthesis.
foreach box $::env(SYNTH_BLACKBOXES) {
  set cells [tee -q -s result.string dump t:$box]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$box
  }
}
