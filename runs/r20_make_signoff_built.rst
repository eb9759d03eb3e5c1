Run r20: the joined make signoff as one command on a full build folder
======================================================================

At commit d195979, ``make signoff`` in its joined form was run as one
command, 02:27:57 to 03:18:53 UTC on 2026-12-23 (3,056 s), on the build
folder of runs r17 and r19, which held every database of both revisions.
Nothing else ran on the machine. It is not the run from an empty build
folder that the six-hour bar asks for (run r18's try at that was stopped);
it shows the joined target's order and its checks end to end at this
commit, and that no stage runs again on a built folder.

- No stage of either level ran: every content stamp matched, and the log
  has no floorplan, placement, tree, route, ECO, extraction or GDS command.
  Only the hand-off of the 940 MHz revision was written again, since the
  round's count rewrites its list of changed instances (content unchanged).
  ``git status`` was clean afterwards: the generated lists and counts in
  ``eco/`` and ``runs/`` came out the same.
- First step (``-j 2``): the pipe's sign-off runs at both clocks ended at
  02:37 and 02:38, with its scan shift, the four-state simulation and the
  pipe's 940 MHz count beside them. Second step: both top sign-off runs side
  by side, ended at 03:03; flat timing of both revisions, the IR spread
  check, the targets check and the top's scan shift after them. Third step:
  the hand-off, ended at 03:18.

.. list-table::
   :header-rows: 1

   * - run or check
     - result
   * - ``signoff run signoff/iw_pipe.toml``
     - SIGNOFF PASS, 29 passed (record 26 of 26)
   * - ``signoff run signoff/iw_pipe_940.toml``
     - SIGNOFF PASS, 30 passed (record 26 of 26)
   * - ``signoff run signoff/ironwork_pa.toml``
     - SIGNOFF OPEN, 29 passed (record 30 of 30, against r19's baseline); open: ir (tool row)
   * - ``signoff run signoff/ironwork_pa_940.toml``
     - SIGNOFF OPEN, 30 passed (record 30 of 30); open: ir (tool row)
   * - ``make flat-timing`` (900 MHz)
     - all four met: func SS setup +4.2 ps, hold +9.5 ps; FF setup +213.8 ps, hold +3.7 ps
   * - ``make flat-timing-940``
     - all four met: func SS setup +2.0 ps, hold +9.1 ps; FF setup +204.5 ps, hold +4.2 ps
   * - ``make ir-spread-top``
     - VDD and VSS pass
   * - ``make check-targets``
     - fails (listed): 15 met, 2 missed (top hold cells 4.5%, pipe port registers' clk arrival 71.9 ps)
   * - scan shift, four-state simulation
     - SCAN SHIFT PASS at both levels, FOUR STATE PASS
   * - 940 MHz counts (``scripts/eco_count.py``)
     - pass, with the fourth round's swap held by the top's round (1 of 1)
   * - ``make handoff``
     - 67 and 73 items pass

The exit status was 2, through ``check-targets`` alone: an OPEN verdict ends
``signoff run`` with status 0, so the verdicts are read from the reports.
