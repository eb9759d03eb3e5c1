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
