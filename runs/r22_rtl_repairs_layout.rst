Run r22: a new layout of the 900 MHz revision for three RTL repairs, and the 940 MHz rounds on it
==================================================================================================

Commit d9f3cfb repairs three faults of the top's RTL (``rtl/top/iw_regs.sv``,
``rtl/top/iw_fetch_walk.sv``): the configuration registers now keep their
values through a reset of one domain alone, the register port's request
fields no longer load in reset, and ``REQUESTS`` counts transfers on
``rdreq_``. The pipe's RTL is unchanged. The netlist of the top changes, so
both levels were built again from synthesis in a fresh clone with an empty
build folder (``/var/cache`` on this machine, which had been replaced and
held no build), started 16:34:32 UTC on 2026-12-23, and signed off again.
The clone had no locked limits beside it, so each sign-off run's lock check
was not applicable; ``signoff lock`` in the working checkout read LOCK PASS
the same day.

The run went in three steps, each restarting from the stage that changed:

1. 16:34:32, commit d9f3cfb (pulled to f72c2ad before any ECO round ran):
   ``make -k -j 2 signoff-pipe build/ironwork_pa/eco/final.spef
   scan-shift-pipe four-state signoff940-pipe``, both levels to the top's
   first ECO round.
2. 18:51:18, ``make signoff`` at ce0e23a. The top's second round stopped at
   its route (below); the target was stopped at 19:07 while it ran the
   pipe's sign-off runs again.
3. 19:14:41, ``make signoff`` at 19446b0, with the second and third rounds'
   clock repairs; the stages before the second round were kept.

A 16 GB swap file was switched on under ``/var/cache`` at the start as a
guard, as in r21.

The run did not reach a final top. It stopped at the top's third ECO round,
whose edit session failed on an incremental global route with congestion,
so neither revision of the top was signed off on the repaired RTL, and the
figures in the README remain those of the layout of commit 4d5347e, whose
RTL precedes the repairs. The run was not continued, since the third round,
its route, the fourth round, both top sign-off runs, the 940 MHz rounds and
the hand-off would not have ended within the session's six hours.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - done (UTC)
     - result
   * - both synthesis runs
     - 16:35, 16:36
     - the pipe's netlist is the one of r21: every later pipe figure came out within the record
   * - pipe placement, tree, global route, detailed route
     - 16:41, 16:42, 16:44, 17:14
     - router 14,624 -> 3,211 -> 2,461 -> 80 -> 2 -> 2 -> 0
   * - pipe final (two ECO rounds), GDS, views
     - 17:50, 17:55
     -
   * - pipe sign-off runs (900 and 940 MHz)
     - 18:10, 18:47
     - SIGNOFF PASS, 28 passed (record included); SIGNOFF PASS, 29 passed; repeated in step 3 with the same verdicts. The 940 MHz counts read 0.25% touched, SLVT 0.29%, as before
   * - pipe scan shift, four-state simulation of both new netlists
     - step 1 and step 3
     - SCAN SHIFT PASS, FOUR STATE PASS
   * - top floorplan, grid, placement, tree, global route
     - 16:41, 16:42, 16:50, 16:56, 17:01
     - power sources equal to ``signoff/ironwork_pa.power.toml``; global route without overflow (M2 to M7 at most 39.2%), setup -32.4 ps and hold -43.8 ps on route parasitics after repair
   * - top detailed route, extraction
     - 17:49, 17:55
     - router 24,045 -> 4,138 -> 3,296 -> 125 -> 35 -> 0; extracted setup -24.15 ps, hold -28.66 ps
   * - top first ECO round, its route, extraction
     - 18:09, 18:48, 18:51
     - router 21,524 -> 2,109 -> 1,171 -> 101 -> 29 -> 3 -> 3 -> 0 in one try; extracted setup -87.62 ps, hold -0.59 ps
   * - top second ECO round (step 2)
     - 18:57
     - edit made (clock drivers sized: 862 -> 650 clock pins over 58.2 ps at TT); route stopped at once: ``cannot read file build/iw_pipe/early/iw_pipe_typical.lib``
   * - top second ECO round (step 3), its route, extraction
     - 19:22, 20:15, 20:17
     - 45 clock leaves split, 862 -> 97 -> 0 clock pins over 55.2 ps at TT by the estimate, 891 cells added, 21,558 nets routed again; router 30,752 -> 3,082 -> 1,777 -> 89 -> 22 -> 22 -> 0 in one try; extracted setup -21.08 ps, hold -67.51 ps
   * - top third ECO round (step 3)
     - 20:29
     - stopped: ``[ERROR GRT-0116] Global routing finished with congestion`` in the edit's incremental global route, after 420 cells added

Findings
--------

- **The top's new tree is later and its leaves are heavier.** With the same
  tree script, the clk registers arrive at 481.2 to 599.6 ps at SS (mean
  529.7 ps, gated and free 23.9 ps apart) against r13's 430.7 to 526.4 ps
  (mean 480.8 ps), and the tree stage placed 2,606 hold cells against 2,183.
  Many leaf buffers drive 20 to 24 ICGx3 copies of clock gates over boxes of
  about 25 by 14 um (``clkbuf_leaf_42_clk``, a BUFx8, 24 ICGx3): after the
  first ECO round 862 clock pins read over 58.2 ps at TT, up to 97.4 ps,
  against 30 pins up to 62.5 ps on r13's tree. The cause of the change in
  the tree was not found; the placement differs from r13's after the small
  change to the netlist.
- **Port budgets against early clock gates.** After the first round, setup
  was -87.6 ps from ``wave_ready`` to the enables of the clock gate copies
  of ``u_launch/u_spare_gate``: the port is budgeted from the mean register
  arrival (524.3 ps) while those gates are clocked at 408.9 ps, and three
  hold cells on the port's trunk (``hold9804``, ``hold9604``, ``hold9805``,
  367 ps together) lie on the path. The second round's repairs took it to
  -21.1 ps extracted.
- **The second round's route read a view that does not exist.** The round's
  edit needs the typical corner to judge clock pins at TT (``CORNERS``), and
  the setting reached its route, whose session reads the pipe's early views
  (slow and fast only). Commit 19446b0 gives the corners to the edit alone.
- **Clock leaf splits.** Sizing alone left 650 clock pins over the limit, so
  commit 19446b0 splits each buffer's leaf that has a pin over the limit and
  eight loads or more (the half of the loads farther from the driver gets a
  buffer of the driver's cell), reads the SDC again and then sizes. Tried on
  the first round's database, 862 -> 97 pins after 45 splits and 0 after
  three sizing passes, by the estimate, with the new nets unrouted. On the
  routed and extracted result 28 pins were still over 58.2 ps, and the third
  round's sizing left 15: ``clkbuf_leaf_7_clk`` at 69.0 ps with a BUFx24,
  which has no larger size, and ``clkbuf_leaf_44_clk`` at 77.5 ps with a
  BUFx16f. These would fail sign-off's clock slew item.
- **Data slew.** The third round's slew repair left two nets over 320 ps:
  ``g_lane[0].u_expander/u_pack/net3451`` (361.9 ps, a BUFx12, whose larger
  size made it worse) and
  ``u_fetch/g_pipe[0].u_chunks/g_entry[2].u_context_gate/enable_or_reset``
  (360.8 ps, 8 loads, too few for a buffer tree).
- **Third round congestion.** The third round's edit added 420 cells (67
  hold cells among them) and its incremental global route ended with
  congestion (GRT-0116). The congested tiles were not read.

Not run: the top's third and fourth rounds, its final database, GDS and
sign-off runs at both clocks, the 940 MHz top round, flat timing, the IR
spread check, the targets check, the top's scan shift and the hand-off.

Tree with leaf clusters of 12
-----------------------------

The tree stage clusters the sinks of each clock net into leaves of at most
``GATE_GROUP`` sinks within ``GATE_SPAN`` um (``flow/scripts/cts.tcl``).
With 24, most leaves of the new placement hold 20 to 24 clock gate copies.
The tree stage was run again on r22's placed top with 12 (20:46, eight
threads, in a scratch folder), and the clock pins' slew at TT was read on
both trees with placement parasitics (the procedures of
``flow/scripts/eco_clock.tcl``), which read 827 pins over on the tree with
24 against 862 extracted after its first ECO round:

.. list-table::
   :header-rows: 1

   * - tree stage (``reports/tree.txt``)
     - leaves of 24 (r22)
     - leaves of 12
   * - leaf buffers (clk, clk_regs)
     - 58, 25
     - 90, 40
   * - clk registers, min to max (ps)
     - 481.2 - 599.6
     - 456.3 - 547.5
   * - clk registers, mean (ps); gated and free means apart
     - 529.7; 23.9
     - 486.8; 15.2
   * - SRAM clock pins (ps)
     - 290.9 - 563.7
     - 239.7 - 528.7
   * - hold cells of the tree stage
     - 2,606
     - 1,446
   * - clock pins over 58.2 ps at TT, placement estimate; worst
     - 827; 94.5 ps
     - 0; 56.9 ps

Commit b94de3c sets the top's leaves to 12 sinks. The stages from the tree
to the extracted route were run on it at once in the same build folder
(``make build/ironwork_pa/route.spef``, 20:55 to 21:57, status 0): tree
21:00 with the figures above, global route 21:06 without overflow (M2
42.9%, M3 38.8%) and setup +9.84 ps, hold -22.45 ps on route parasitics
after repair (-32.36 / -43.84 ps on the tree with 24), detailed route in
eight passes (23,456 -> 4,048 -> 2,984 -> 169 -> 4 -> 2 -> 2 -> 0) and
extraction at 21:55: setup -18.99 ps, hold -2.79 ps before any ECO round
(-24.15 / -28.66 ps on the tree with 24).

Next steps: the top's four ECO rounds on that route (the second round's
leaf splits should find little to do), then the rest of ``make signoff``.

Function
--------

The bench of commit 1ca7258 (six new tests of the repairs, each seen to fail
on the RTL before d9f3cfb) passes at both levels at d9f3cfb
(``signoff run ... --only design,bench``, 16 of 16 items at the top). The
mutants check passes at the top (29 of 30 caught, 19 of 20 in control
logic, survivors 23 and 104 as listed) and in the pipe (survivor 96);
coverage passes (lines 100%, branches 565 of 566). The pipe's sign-off runs
of this run ran the bench and mutants of that commit. ``.ci/run`` in a fresh
clone with an empty HOME passed at ce0e23a in 925 s.
