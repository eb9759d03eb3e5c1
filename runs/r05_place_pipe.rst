Placement of iw_pipe with setup repair
======================================

``make place-pipe timing-pipe`` on the 27-lane netlist of r02 (the pipe RTL
of commit 8ff1755, unchanged since). Setup repair (LVT and RVT only) now runs
in the placement stage.

- Die 173.88 x 115.02 um, core 172.80 x 113.94 um, 48.0% utilization at the
  floorplan (taps included), 49.8% placed.
- 29,723 cells placed: 4,044 scan flops, 1,981 buffers, 29,536 LVT, 187 RVT,
  no SLVT.
- ``check_floorplan.py iw_pipe``: 0 failed.

.. list-table::
   :header-rows: 1

   * - period
     - WNS (ps)
     - TNS (ps)
     - failing class
   * - 1.111 ns
     - +7.9
     - 0
     - none (worst: ``rst_n`` port to ``u_slots``)
   * - 1.064 ns
     - -15.6
     - -261
     - ``(port) -> u_slots``, 20 endpoints, all from ``rst_n``

At 1.064 ns the worst register-to-register paths are the match's room flag
and the lookahead compare into the hit registers::

  room$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1000.74  948.99   51.75 (MET)
  Startpoint: u_queue/read_valid$_SDFF_PN0_
  Endpoint: u_match/group_hit[1]$_DFF_P_
                54.9   slack (MET)

So the match-and-allocate loop (DR-9) has about 50 ps at the ECO's period
before the clock tree. The only miss is the pipe's reset input against half
the period; sizing the reset tree can close it, and its budget is the
project's own (both sides of every pipe port are registered).

Not run: clock tree, global route of this placement (r03's trial route on an
older netlist overflowed), hold.
