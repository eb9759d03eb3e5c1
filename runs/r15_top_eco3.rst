Third top ECO round of the 900 MHz revision, and the 940 MHz top round again
============================================================================

Run r15 starts from the databases of r14 (the build folder was kept; the
pipe's chain and the top's first two ECO rounds were not redone). It adds a
third ECO round to the top's 900 MHz chain for the two classes that r14 left
open or listed, and runs the top's 940 MHz round again on its result. Eight
threads a level.

Causes
------

Slew. r14's whole sign-off run failed slew at 15 pins (2 at SS up to
322.6 ps, 13 at FF up to 323.7 ps). Two causes, read in a session on the
second round's extracted database:

- ``g_lane[1].u_expander/u_pack/net9345`` is driven by ``wire9347``, a
  BUFx16f, and runs to 70 loads over 145 um of wire (M3 74.7, M2 49.0,
  M4 21.1 um), 217 to 256 um in x. The second round's ``repair_design`` had
  seen the net at 334 ps and buffered part of it, judging the new wires by
  wire load models (EST-0027), and it routed 3.7 ps over. Sized up to
  BUFx24 in a trial, its loads still read 321.3 ps: the wire, not the driver.
- ``u_regs/_2018_`` and ``_2033_`` (INVx2) drive the ``cfg_live_batches``
  register outputs, 322.6 and 320.7 ps at their own output pins.

A first trial of the round with ``repair_design -slew_margin 8`` alone
buffered 26 other nets and left all 15 pins exactly as they were:
``repair_design`` judges the extracted nets by wire load models too, so it
does not see them.

Hold at the pipes' outputs (flat timing). r14's flat timing read FF hold
-7.7 ps on seven paths from ``u_pipe1``'s output registers to
``u_launch/u_lane1_skid/spare_data[*]``, which sign-off, timing the pipes by
their views, passes (+2.6 ps on the worst). A session on the same database
gives the two timings of the worst path side by side: the view's
clock-to-output arc is 209.7 ps at FF (early derate included) against
207.1 ps flat from the pipe's clock pin to the top register's data pin, and
the top's clock reaches the pipe 3 ps later by the view; the difference is
10.2 to 11.2 ps on every such path. A first trial that gave the 481
registers fed directly by a pipe output 12 ps more hold uncertainty
inserted 180 delay cells, most of them on those registers' scan paths,
which have no such difference; it was stopped.

Third round (``flow/scripts/eco_top3.tcl``, ``flow/scripts/eco_margins.tcl``)
-----------------------------------------------------------------------------

``eco.tcl`` with the SDC read again after the SPEF (as the second round),
and, in the round's session only:

- the pipes' instances timed with an early cell derate of 0.89 in place of
  the SDC's 0.95 (``PIPE_EARLY_DERATE``), which shortens their launch arcs
  by about 13 ps at FF: the worst path reads -10.6 ps in the round against
  -7.7 ps flat, and hold repair to its 5 ps margin leaves it about 8 ps
  flat;
- in place of ``repair_design``, the extracted nets judged by the timer,
  with the slew limit lowered 3% (310.4 ps) for the rest of the session: a
  net over it has its driver sized up to the next drive of its function and
  threshold voltage; a size that makes its net worse is taken back; a net
  still over it after that, or with no larger size, gets a buffer tree over
  groups of at most 24 of its loads within 40 um, as at placement. The
  lowered limit also applies to output ports and the pipes' pins, which
  have no Liberty limit.

A routed trial with ``repair_design -slew_margin 8`` ahead of the timer's
pass (the build's ``eco3`` before this one) cleared all 15 pins in a
sign-off probe (``--only slack,electrical,clocks``: slack passes, 39
items), but ``repair_design``, judging by wire load models, had put a BUFx2
(``wire9354``) at x 86 um to drive eight clock gate enables of
``u_fetch/g_pipe[1].u_chunks/g_entry[2].u_context_gate`` at x 166 to
179 um, and those enables read 446.8 ps at SS, 396.7 at TT and 376.2 at FF.
``repair_design`` was then taken out of the round, and the round run again:

::

  before, extracted (SDC after SPEF)   setup +3.90 ps, hold +2.61 ps, 15 pins over 320 ps
  extracted nets over 310.4 ps         pass 1: 13 drivers sized, among them u_regs/_2018_, _2033_ and
                                         _2034_ INVx2 -> INVx3, wire9347 BUFx16f -> BUFx24, two scan
                                         flops SDFHx1 -> SDFHx2
                                       pass 2: u_pack net9345 still over, no larger size: 4 buffers over its 70 loads
                                       passes 2-3: scan_enable_tree_1_82 BUFx4 -> BUFx4f -> BUFx6f -> BUFx8
                                         (its far load is u_pipe0/scan_en, a pin without a Liberty limit)
                                       left: 4 clock gate enables of u_fetch/g_pipe[1].u_chunks/g_entry[2]
                                         at 312.4 to 313.7 ps (an OR2x6, the largest OR2, 8 loads), under 320 ps
  repair_timing, 10 ps margin          1 pin swap (setup +3.90 -> +13.14 ps estimated)
  repair_hold, 5 ps margin             39 delay cells (hold -10.64 -> +5.06 ps with the derate)
  changed                              43 cells added, 56 added, moved or resized, 1,750 nets without wires

The scan-enable buffer's sizes were not needed for sign-off. ``eco_top3.tcl``
repeats ``eco_top.tcl``'s wrapper of ``read_spef`` rather than sharing it,
since ``eco_top.tcl``'s content is part of the second round's stamp and a
change to it would route that round again.

The 940 MHz round (``eco/ironwork_pa_r1.tcl``) takes the same margins
(``eco_margins.tcl``) and runs again from the new 900 MHz database.

Route and extraction
--------------------

The route's first try, with 1,315 nets freed by ``eco_free.py`` (70 cells
changed in the trial; the same list rule in the final round), routed clean::

  passes      10,955 -> 1,022 -> 577 -> 56 -> 1 -> 1 -> 0 violations
  time        about 58 min, peak 26.3 GB

The routed trial before it took 12,206 -> 0 in seven passes, 58 min, also in
one try. Extracted (``reports/final.rpt``): setup +0.71 ps, hold +5.13 ps at
1.111 ns, no pin over the slew limit; design area 52,486 um2.

The top's whole sign-off run
----------------------------

``signoff run signoff/ironwork_pa.toml -j 6 --record`` on the final top (the
``ironwork_pa:electrical`` pending row removed beforehand), 1 h 10 min wall,
9.4 GB at most, beside the 940 MHz round's route::

  PASS  lock placement size grid structure design crossings equiv parasitics
        electrical slack corners lvs macros bench coverage power routing
        exceptions clocks constrained sdc gatesim rtl mutants drc levels goals
  OPEN  ir           drop/VDD: 1.7167 % (at most 1.5), 12 mV at u_pipe0 (88.098, 118.845); VSS passes
  SIGNOFF OPEN ironwork_pa (not signed off): 28 passed; open: ir

Figures recorded in ``runs/signoff.csv``: setup +2.37 ps (+8.27 ps in r14),
hold +5.13 ps (+2.61 ps), power 116.75 mW, wire length 560,258 um, cell
area 9,025 um2. Slew, capacitance and port buffers pass at SS, TT and FF in
both modes (electrical, 13 items). The ir item is the tool row of r14: the
analysis draws each pipe's whole current at one node tied to the middles of
its M6 supply stripes.

Own checks on the final databases
---------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``
     - func SS setup -10.4 ps (the ``rdrsp_valid`` paths, port budgets from the mean of all registers; -11.1 ps in r14), hold +9.5 ps; func FF setup +206.4 ps, hold +3.7 ps (+8.5 ps across the pipe boundary, -7.7 ps in r14); shift SS and FF setup +852.3 and +923.6 ps, hold as func
   * - ``make check-targets``
     - 15 met, 2 missed: top hold cells 2,480 (4.5% against 3%), pipe port registers' clk arrival 71.9 ps from their mean (55.6 ps)
   * - ``make ir-spread-top``
     - VDD 0.53%, VSS 1.44% (10.06 mV at the draw queue SRAM), both pass
   * - ``make scan-shift-top``
     - SCAN SHIFT PASS: 16 chains, 20,145 flops, 8,014 shift cycles (compile 51 s, simulation 786 s)

The flat setup miss is the one of r14: the third round times the ports as
sign-off does, from the mean of the top's own registers, and flat timing
takes the mean of all registers, the pipes' included, 14 ps later. The hold
margin on the pipes' launch arcs closed the flat hold miss (-7.7 -> +3.7 ps
at FF) with 39 delay cells.

The 940 MHz top round again
---------------------------

``eco/ironwork_pa_r1.tcl`` with the margins of ``eco_margins.tcl``, on the
top after its third round, timed against the 940 MHz pipe's views::

  frozen database at 1064 ps         setup -46.29 ps, hold +5.13 ps
  extracted nets over 310.4 ps       2 drivers sized (u_fetch/u_steer/_532_ INVx2 -> INVx3,
                                       u_fetch/g_pipe[0].u_chunks/_2494_ INVx1 -> INVx2); the 8 clock gate
                                       enables of r15's third round left at 313.0 ps (an OR2x6)
  after the repairs                  setup +10.12 ps (31 Vt swaps, 10 resized, 2 buffers added)
  changed                            12 added, resized or moved, 686 nets without wires
  route                              one try, 9,040 -> 760 -> 346 -> 6 -> 5 -> 5 -> 0 violations, 56.5 min, 26.2 GB
  extracted                          setup +6.18 ps, hold +5.18 ps at 1.064 ns, no pin over the slew limit
  touched                            top 43 (2 added, 41 resized); block 0.16% counting the pipe twice
  SLVT                               top 0.08%, block 0.19%

The counts against the frozen database are in ``runs/eco940_ironwork_pa_r1.txt``
and the changed instances in ``eco/ironwork_pa_r1.changes`` (both written by
``scripts/eco_count.py``). Against the third round's database, since the
900 MHz revision's netlist freeze was declared on r14's databases, the 56
instances of the third round come on top when counted from r14's: 0.21% of
the block.

Its whole sign-off run (``signoff/ironwork_pa_940.toml -j 8 --record``, the
``ironwork_pa_940:electrical`` pending row removed beforehand, 53 min 38 s,
beside the 900 MHz top's hand-off and CI)::

  PASS  lock placement size grid structure design crossings electrical
        parasitics slack corners frozen equiv coverage macros bench power lvs
        gatesim exceptions constrained clocks sdc routing rtl mutants drc
        levels goals
  OPEN  ir           drop/VDD: 1.7719 % (at most 1.5), 12.4 mV at u_pipe0 (88.098, 118.845); VSS 1.478 % passes
  SIGNOFF OPEN ironwork_pa_940 (not signed off): 29 passed; open: ir

Figures recorded in ``runs/signoff.csv``: setup +6.18 ps, hold +5.18 ps at
1.064 ns, power 120.49 mW. ``make ir-spread-top`` on the same database with
that run's powers reads VDD 0.55% (3.84 mV) and VSS 1.48% (10.37 mV), both
within 1.5%.

``make handoff`` built both hand-off folders from the final databases of
this run, and their checks passed (67 and 73 items). CI (``.ci/run`` in a
fresh clone with an empty HOME) passed at commit a47a2fb in 26 min 40 s,
beside the 940 MHz top's sign-off run and the hand-off.

``make signoff`` from a clean checkout, estimated
-------------------------------------------------

``make signoff`` was not run as one command from a clean checkout. From the
stage logs of runs r12 to r15 on this machine (8 threads a stage), its
critical path is the top's chain, which waits for the pipe's tree and views
(about 40 min after synthesis) and then runs in series:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - top tree and global route
     - 20
   * - top detailed route
     - 124
   * - first ECO round, route, extraction
     - 75
   * - second ECO round, route (its first try stops on DRT-1231, the second routes), extraction
     - 135
   * - third ECO round, route, extraction, GDS
     - 75
   * - top whole sign-off run
     - 70
   * - 940 MHz top round, route, extraction, GDS, sign-off run
     - 130
   * - hand-off, flat timing, targets, scan shift of both levels, four-state simulation
     - 40

About 11.8 hours after synthesis (whose time was not taken here), against
a six-hour bar. The pipe's chain and its sign-off runs fit beside it. The
bar is missed by the top's routes in series (a detailed route and four ECO
routes of about an hour each) and its two sign-off runs; meeting it would
need the ECO rounds folded into fewer routes, which this run did not try.

What failed or was not run
--------------------------

- The ir item at both clocks, a tool row (above).
- Flat func SS setup -10.4 ps on the ``rdrsp_valid`` paths (above).
- Top hold cells 4.5% against 3% and the pipe port registers' clk arrival
  71.9 ps against 55.6 ps, both set by the frozen tree.
- ``make signoff`` from a clean checkout (estimated above, not run).
- The routed trial of the third round (with ``repair_design``) was not
  kept; its probe and extraction report are quoted above.
