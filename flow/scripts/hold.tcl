# HOLD REPAIR
# Hold is repaired with delay cells alone. One HB4xp67 gives the delay of
# about three BUFx2 in little more area: on the pipe's tree (run r13 trial)
# 699 of them did the work of 1,251 BUFx2, with the same slack after repair.
# The platform bars the xp sizes, so the delay cells are freed for this repair
# only, and the buffers are barred meanwhile, since the resizer takes the one
# cell with the most delay per area among those it may use. BARRED lists the
# patterns that the stage bars, to bar them again afterwards.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc repair_hold {barred args} {
  global hold_cells
  set_dont_use [get_lib_cells BUF*]
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold {*}$args
  unset_dont_use [get_lib_cells BUF*]
  foreach pattern $barred {
    set_dont_use [get_lib_cells $pattern]
  }
}
