Top ECO rounds, the top's first sign-off run after its ECO, and the 940 MHz rounds
===================================================================================

Run r14 starts from the databases of r13 (the build folder was kept; every
stage's content stamp matched, so nothing before the top's ECO was redone)
and takes the top through its ECO to a final database, then runs the 940 MHz
rounds. Eight threads a level, the pipe's and the top's jobs side by side
where memory allowed (a top route takes 26 GB of the machine's 47 GB).

The ECO route's pin access
--------------------------

In r13 the route of the top's ECO stopped twice on DRT-1231 at SE pins of
scan flops whose nets had kept their wires, half an hour into each try. A
probe on the ECO's database (``eco.odb`` against ``route.odb``) found that
neither failing net's wires lay over a changed cell, and that no changed cell
stood among the 60 cells on either side of either flop in its row, so the
new cells' places do not explain it. Why a kept net's pin loses its access
point was not found. ``flow/scripts/eco_free.py`` now lists, for the route's first try,
the nets whose kept wires lie over an added, moved or resized cell (207) and
every net that reaches a scan flop's SE pin (934), 1,140 in all. With them
freed the first round's route ended clean in one try::

  passes      12,982 -> 1,020 -> 605 -> 39 -> 3 -> 1 -> 1 -> 0 violations
  time        1 h 03 min, peak 26.1 GB

First round, extracted
----------------------

Setup -25.58 ps on 3 endpoints, hold +4.81 ps (``eco/final.rpt``). The
round's own estimate had been +5.06 ps. The failing paths run from
``rdrsp_valid`` through its hold cell and input buffer to the enables of the
clock gate copies of ``u_fetch/u_steer/u_input_gate`` and are the same paths,
at the same slack, as on the routed top before the round, so the round had
not seen them. ``eco.tcl`` reads the SDC before the SPEF, and the SDC budgets
every port from the registers' mean clock arrival (``at_mean_arrival``),
which it measures as it is read: without the extracted wires it measured
432 ps, against 472 ps with them, so the round timed every input 40 ps
early. A session that repeats the round's setup on the extracted database
reads +14.35 ps on the worst of those paths, and -25.6 ps once the SDC is
read after the SPEF.

Sign-off on the first round's database
--------------------------------------

A whole run of the top's configuration pointed at ``eco/final.odb`` and
``eco/final.gds`` (a scratch copy that differs only in ``files``), stopped
during drc to free memory for the routes:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, placement, size, grid, design, structure, equiv, crossings, parasitics, corners, coverage, exceptions, constrained, sdc, gatesim, rtl, mutants, routing
     - pass
   * - slack
     - setup -25.6 ps at SS on 3 of 25,850 endpoints (above); hold passes at every corner in both modes
   * - electrical
     - slew over 0.32 ns at 16 pins at SS and FF, 12 at TT (``u_regs/_2030_/Y`` 358.3 ps at SS, 16 loads of one net in ``g_lane[1].u_expander/u_pack`` at 324 to 334 ps)
   * - clocks
     - slew at TT over 60 ps at 30 of 11,987 pins, at most 62.5 ps, behind two drivers
   * - lvs
     - ``iw_pipe is not drawn as in its library``
   * - ir
     - VDD 1.7167% at u_pipe0 (the tool row in ``signoff/pending``), VSS passes
   * - drc
     - not finished

The lvs fault is in the stream. The flow's ``def2stream.py`` keeps the via
cells that it makes from the top's DEF and then reads the pipe's GDS into the
same layout, which merges cells by name: every via that both levels name
alike got the shapes of both, and ``VIA_VIA56_3_2_66_58``, a different via
at each level, became the union of the two. ``scripts/prefix_vias.py`` now
renames the pipe's via cells (19) before the merge; a test stream of the
first round's DEF then has the pipe's via cells apart from the top's.

Second round
------------

``flow/scripts/eco_top.tcl`` runs ``eco.tcl`` with the SDC read again once
every corner's SPEF is in, and sizes up the two clock drivers behind the
slow clock pins before the repairs (``treesplit_0`` BUFx4 to BUFx8, 24 flops
up to 21.6 um away; an ICGx3 of ``u_launch`` with 19 flops to ICGx4). Setup
margin 10 ps, hold margin 5 ps::

  before, extracted (SDC after SPEF)   setup -25.58 ps, hold +4.81 ps
  repair_design                        4 slew nets: 1 resized, 2 buffers
  repair_timing                        8 resized (7 Vt swaps), 1 pin swap
  repair_hold                          5 hold cells
  estimate after the repairs           setup +12.27 ps, hold +5.24 ps
  changed                              7 cells added, 16 added, moved or resized, 1,027 nets without wires

Two details of the wrapper: it reads the SDC from inside a wrapper of
``read_spef``, and OpenSTA's exception commands, which read the caller's
frames for the SDC's file and line, stopped on the wrapper's frame, so the
scan controls' false path is set with ``uplevel #0``.

Its route's first try, with 1,105 nets freed by ``eco_free.py``, stopped on
DRT-1231 25 minutes in, after its first pass (8,540 -> 736 violations),
this time at an SI pin::

  [ERROR DRT-1231] Pin g_lane\[1\].u_expander/u_pack/g_chunk\[0\].chunk_value\[9\]$_DFF_P_/SI does not have access point

The second try, with that net freed as well, routed clean::

  passes      8,543 -> 728 -> 359 -> 13 -> 1 -> 1 -> 0 violations
  time        50 min, peak 26.2 GB

Extracted (``reports/final.rpt``): setup +3.90 ps, hold +2.61 ps. The slew
of one net in ``g_lane[1].u_expander/u_pack`` (16 loads) is still over
0.32 ns by up to 3.7 ps at SS, and ``u_regs/_2018_/Y`` by 2.6 ps: the
second round's ``repair_design`` mended four nets but judged this one
within the limit on its estimate.

Every SE and SI pin that stopped a try belongs to an SDFH scan flop. A
rebuild repeats these tries exactly, since each try starts from the saved
database with the list of the tries before it.

The 940 MHz pipe round
----------------------

``eco/iw_pipe_r1.tcl`` now reads the SDC after the SPEF as well, and its
round was run again on the signed-off pipe::

  frozen database at 1064 ps         setup -33.12 ps, hold +3.35 ps
  after the repairs                  setup +10.35 ps (78 Vt swaps, 2 resized)
  route                              one try, 1,145 -> 42 -> ... -> 0 violations
  extracted                          setup +8.55 ps, hold +3.79 ps
  touched                            80 instances, 0.25% counting both copies; SLVT 0.29%

The top's whole sign-off run
----------------------------

``signoff run signoff/ironwork_pa.toml -j 6 --record`` on the final top
(commit 3a05d6d's databases, the pending rows renewed beforehand)::

  PASS  lock placement size grid structure design crossings equiv parasitics
        corners slack coverage power lvs macros bench exceptions constrained
        clocks sdc routing gatesim rtl mutants drc levels goals
  OPEN  electrical   slew/func/SS: 2 pins over; worst u_regs/_2018_/Y 0.3226 ns
                     slew/func/FF: 13 pins over; worst g_lane[1].u_expander/u_pack/_11906_/A2 0.3237 ns
                     (the same in shift)
  OPEN  ir           drop/VDD: 1.7167 % (at most 1.5), 12 mV at u_pipe0 (88.098, 118.845); VSS passes
  SIGNOFF OPEN ironwork_pa (not signed off): 27 passed; open: ir, electrical

Figures: setup +8.27 ps, hold +2.61 ps, clock slew at TT at most 59.3 ps,
power 116.7 mW, wire length 559,380 um; DRC on 134 of the die's 666 windows
(the deck's sample), 70 minutes of the run's 77. The figures are recorded in
``runs/signoff.csv`` as the top's baseline.

Own checks on the final databases:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-shift-top``
     - SCAN SHIFT PASS: 16 chains, 20,145 flops, 8,014 shift cycles (compile 53 s, simulation 794 s)
   * - ``make flat-timing``
     - func SS setup -11.1 ps, hold +3.8 ps; func FF setup +209.4 ps, hold -7.7 ps; shift SS and FF setup +852.3 and +923.4 ps, hold as func
   * - ``make check-targets``
     - 15 met, 2 missed: top hold cells 2,441 (4.4% against 3%), pipe port registers' clk arrival 71.5 ps from their mean (55.6 ps)
   * - ``make ir-spread-top``
     - VDD 0.53% (3.72 mV), VSS 1.44% (10.06 mV), both pass

Flat timing takes the ports' budgets from the mean clock arrival of every
register, the pipes' included, 14 ps later than the top's own, so the
``rdrsp_valid`` paths that the second round repaired to +3.9 ps read
-11.1 ps there. Its hold miss runs from a pipe output register to a top skid
register at FF.

The 940 MHz top round
---------------------

``eco/ironwork_pa_r1.tcl`` on the final top, timed against the 940 MHz
pipe's views::

  frozen database at 1064 ps         setup -43.10 ps, hold +2.71 ps
  after the repairs                  setup +10.19 ps (30 Vt swaps, 8 resized, 2 cells added)
  changed                            10 added, resized or moved, 541 nets without wires

  route                              one try, 8,197 -> 699 -> ... -> 10 -> 1 -> 1 -> 0 violations
  extracted                          setup +6.24 ps, hold +2.62 ps at 1.064 ns
  touched                            top 40 (2 added, 38 resized); block 0.16% counting the pipe twice
  SLVT                               top 0.08%, block 0.19%

The round repairs setup and hold only, so the slew of the 15 pins above is
unchanged (323.8 ps at most in its extraction report). Its whole sign-off
run (``signoff/ironwork_pa_940.toml -j 8 --record``, 54 minutes)::

  PASS  lock placement size grid structure design equiv parasitics slack
        corners crossings frozen bench coverage macros lvs exceptions clocks
        constrained sdc routing power gatesim rtl mutants drc levels goals
  OPEN  electrical   slew/func/SS: 3 pins over; worst u_regs/_2018_/Y 0.3228 ns
                     slew/func/FF: 13 pins over; worst g_lane[1].u_expander/u_pack/_11906_/A2 0.3238 ns
  OPEN  ir           drop/VDD: 1.7719 % (at most 1.5), 12.4 mV at u_pipe0 (88.098, 118.845)
  SIGNOFF OPEN ironwork_pa_940 (not signed off): 28 passed; open: ir, electrical

``make ir-spread-top`` on the same database with that run's powers reads
VDD 0.55% (3.84 mV) and VSS 1.48% (10.37 mV). ``make handoff-900`` and
``make handoff-940`` built both hand-off folders from the final databases
and their checks passed (67 and 73 items); the hand-off's own timing
reports, read flat across both netlists, show the flat-timing hold miss at
FF (-7.6 ps at 1.064 ns).

What failed or was not run
--------------------------

- The top's slew at 15 pins (above) was left by the second round and no
  third round of the 900 MHz revision was run.
- ``make signoff`` from a clean checkout was not run as one command.
- The drc item on the first round's database was stopped unfinished to free
  memory for the routes.
- Why the ECO routes' kept nets lose pin access at scan flops' SE and SI pins
  was not found; the routes free such nets up front or in a later try.

CI (``.ci/run`` in a fresh clone with an empty HOME) passed at commit
9b52106 in 30 min 46 s, beside the top's second ECO route and the pipe's
940 MHz sign-off run.
