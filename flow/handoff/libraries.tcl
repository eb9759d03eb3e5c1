# LIBRARIES OF ONE CORNER
# A clock gate held open by scan_en passes no rising edge in OpenSTA, because
# the condition on its falling arc disables the default arc. As in the
# project's flat timing, the sequential views are read from a copy without
# that condition.
proc read_corner_libraries {corner} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set suffix [dict get {slow SS fast FF typical TT} $corner]
  foreach group {AO INVBUF OA SIMPLE} {
    foreach vt {L R SL} {
      # SIMPLE_RVT_FF has a later second release; the flow's first is kept.
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_2*.lib*]] 0]
    }
  }

  foreach vt {L R SL} {
    set source [open [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${suffix}_nldm_2*.lib]]
    set text [read $source]
    close $source
    set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$mended == 0} {
      fail "the clock gate condition is not in the SEQ ${vt}VT view"
    }
    set copy [file tempfile copy_path]
    puts -nonewline $copy $text
    close $copy
    read_liberty -corner $corner $copy_path
    file delete $copy_path
  }

  # The SRAMs have one typical view, which serves every corner.
  foreach lib [lsort [glob $platform/lib/NLDM/fake*.lib]] {
    read_liberty -corner $corner $lib
  }
}
