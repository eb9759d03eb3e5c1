Runs
====

One row a run that decided something; each has its record beside this table.
``runs/signoff.csv`` is written by ``signoff run --record`` and holds the
recorded sign-off figures (the pipe's from the second sign-off run of r08).
Timing is setup at SS with 5% OCV and 35 ps uncertainty, ideal clocks before
the clock tree. Hold, overflow and DRC are blank until a level is routed.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps) at 1.111 ns
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2, cells and SRAMs)
   * - r01
     - iw_pipe
     - synthesis
     - -10.6 (no wires)
     -
     -
     -
     -
     - 10,551
   * - r01
     - ironwork_pa
     - synthesis
     - +153 (no wires, pipes black boxes)
     -
     -
     -
     -
     - 10,685
   * - r02
     - iw_pipe
     - synthesis
     - +317 (no wires)
     -
     -
     -
     -
     - 9,310
   * - r02
     - ironwork_pa
     - synthesis
     - not timed
     -
     -
     -
     -
     - 10,200
   * - r03
     - iw_pipe
     - placement
     - -24.7
     - -3,800
     -
     - congestion 1.64; trial global route overflowed
     -
     - 10,262
   * - r04
     - ironwork_pa
     - placement
     - -60.4 (pipe view with the clock alone)
     - -1,379
     -
     - congestion 1.08
     -
     - 10,668 and two pipes
   * - r05
     - iw_pipe
     - placement with setup repair
     - +7.9 (-15.6 at 1.064 ns)
     - 0 (-261 at 1.064 ns)
     -
     -
     -
     - 9,450 placed contents
   * - r06
     - ironwork_pa
     - placement with setup repair
     - +35.1 (-11.9 at 1.064 ns)
     - 0 (-20 at 1.064 ns)
     -
     -
     -
     - 51,524 with the pipes as blocks
   * - r07
     - iw_pipe
     - global route (failed)
     - -10.1 after the tree
     - -29
     - +3.0 after the tree
     - 38,371 after 50 iterations on M2 to M5
     -
     - 10,329 with the tree
   * - r08
     - iw_pipe
     - routed, whole sign-off run
     - -50.0 (extracted)
     - -110 (sign-off)
     - -7.7 at FF
     - 0
     - 0 router violations; DRC passes
     - 10,430 with the tree, before fill
   * - r08
     - ironwork_pa
     - clock tree; global route stopped with overflow
     - -1,091 after the tree (reg_ack constraint); +59.6 placed
     -
     - -149 after the tree (draw queue SRAM inputs)
     -
     -
     - 51,837 placed, pipes as blocks
   * - r09
     - iw_pipe
     - rebuilt to its routed database; timing ECO tried
     - -50.0 (extracted, as r08); -1.8 after the ECO
     -
     - -7.7 at FF; +4.0 after the ECO
     - 0
     - 0 router violations; the ECO's route left 954
     - 10,430 with the tree, before fill
   * - r09
     - ironwork_pa
     - global route and repair (banks moved, tree balanced); completed with the hold repair after the route held off
     - +63.4 placed; +0.3 after repair on global-route parasitics
     -
     - +10.0 on placement parasitics before the route; -62.9 at 759 endpoints after it
     - 29,527 in a placed probe with the r08 floorplan; 89 with the banks moved; 0 in the stage
     -
     - 51,822 placed, pipes as blocks
   * - r10
     - iw_pipe
     - timing ECO on the routed database, in the chain; whole sign-off run
     - +0.10 extracted after the ECO (-50.0 before)
     - 0
     - +4.62 at FF after the ECO (-7.7 before)
     - 0
     - 0 router violations after the ECO's second route try; DRC passes
     - 10,448 with the tree and the ECO, before fill
   * - r10
     - ironwork_pa
     - first detailed route, stopped unfinished
     - +0.14 on global-route parasitics (r09)
     -
     - -62.9 on global-route parasitics (r09)
     - 0
     - 28,495 after the first pass, 3 after 42 passes (5.4 h)
     - 53,956 at global route, pipes as blocks
   * - r11
     - iw_pipe
     - timing ECO with the clock leaf split, in the chain; whole sign-off run
     - -1.48 extracted after the ECO (2 endpoints)
     - -1.66
     - +4.96 (sign-off)
     - 0
     - 0 router violations after the ECO's second route try; DRC passes
     - 10,448 with the tree and the ECO, before fill
   * - r11
     - ironwork_pa
     - bounded detailed route (21 passes), extraction, GDS; first whole sign-off run
     - -27.3 extracted
     - -331
     - -69.1 at FF (834 endpoints)
     - 0
     - 21 router violations (20 at the east bank's pin corner)
     - 53,956, pipes as blocks

   * - r12
     - iw_pipe
     - rebuilt from the floorplan with clock gates among their registers and SRAM straps; detailed route, ECO (setup margin 5 ps), whole sign-off run
     - +6.86 extracted after the ECO (-39.5 before it); -40.1 at 1.064 ns
     - 0
     - +5.44 (sign-off)
     - 0
     - 0 router violations (5 passes, 64 min), ECO route in one try; DRC passes
     - 10,000 (cells 4,553 by sign-off, SRAMs 5,447)
   * - r12
     - ironwork_pa
     - new synthesis (chunk cut), fixed outline, pad lattice, bank pin strips; placement, tree (third attempt), global route
     - +8.6 on global-route parasitics after repair (-143.4 before)
     -
     - -40.4 on global-route parasitics, left to the ECO on the routed top
     - 0
     - not routed
     - 52,592 at global route, pipes as blocks
   * - r13
     - iw_pipe
     - rebuilt from synthesis in an empty build folder (ICGx3 gate copies, HB hold cells, bank M5 pairs); detailed route, two ECO rounds, whole sign-off run: SIGNOFF PASS
     - +13.9 extracted after the ECO rounds (-52.3 before them)
     - 0
     - +3.3 (sign-off; -1.56 after the first round)
     - 0
     - 0 router violations (7 passes, 68 min), ECO routes in one try each; DRC passes
     - 10,000 (cells 4,542 by sign-off, SRAMs 5,447)
   * - r13
     - ironwork_pa
     - new tree (nested free leaves), HB hold cells, draw queue SRAM straps; placement, tree, global route, detailed route clean by itself, ECO round
     - -28.8 on global-route parasitics after repair; -25.4 extracted before the ECO
     -
     - -28.2 extracted before the ECO
     - 0
     - 0 router violations (8 passes, 1 h 52 min)
     - 52,473 at global route, pipes as blocks
   * - eco940 r1
     - iw_pipe
     - first 940 MHz round on the frozen pipe (88 Vt swaps, 2 resizes, 1 delay cell), ECO route, extraction, GDS, views; sign-off of slack and frozen
     - +8.02 at 1.064 ns (-33.3 before the round)
     - 0
     - -1.80 at FF (1 endpoint, -1.56 in the frozen pipe)
     -
     - 0 router violations, route in one try
     - 10,069 (extraction report)
   * - r14
     - ironwork_pa
     - two ECO rounds on the routed top of r13 (the second with the SDC read after the SPEF and two clock drivers sized up), each routed clean; GDS with the pipe's vias renamed; whole sign-off run
     - +3.9 extracted after the rounds (-25.6 after the first)
     - 0
     - +2.6 extracted (sign-off's slack item passes at SS, TT and FF)
     - 0
     - 0 router violations: first route 1 h 03 min in one try, second 50 min in its second try
     - 52,481 (extraction report)
   * - r14 eco940 r1
     - iw_pipe
     - 940 MHz round on the signed-off pipe, SDC read after the SPEF (78 Vt swaps, 2 resizes); whole sign-off run: SIGNOFF PASS
     - +8.55 at 1.064 ns (-33.1 before the round)
     - 0
     - +3.79 (sign-off)
     - 0
     - 0 router violations, route in one try
     - 10,000 (cells 4,542 by sign-off, SRAMs 5,447)
   * - r15
     - ironwork_pa
     - third ECO round on the top of r14 (slew judged by the timer on the extracted nets, hold margin on the pipes' launch arcs), routed clean; whole sign-off run: SIGNOFF OPEN, ir alone (tool row)
     - +0.7 extracted; +2.4 by sign-off
     - 0
     - +5.1 (sign-off); flat +3.7 at FF (-7.7 in r14)
     - 0
     - 0 router violations, route in one try (58 min)
     - 52,486 (extraction report)
   * - r15 eco940 r1
     - ironwork_pa
     - 940 MHz round again on the top of r15 with the same margins (31 Vt swaps, 10 resized, 2 added), routed in one try; whole sign-off run
     - +6.18 at 1.064 ns (-46.3 before the round)
     - 0
     - +5.18 extracted
     - 0
     - 0 router violations, route in one try (56.5 min)
     - 52,487 (extraction report)
   * - r16
     - both
     - rebuild from an empty build folder on a replaced machine, committed flow unchanged: pipe chain and whole sign-off run (SIGNOFF PASS, figures equal to the record), top to its extracted route
     - top -25.37 extracted before its ECO (as r13); pipe +13.9 (sign-off)
     - 0
     - top -28.22 extracted before its ECO; pipe +3.3 (sign-off)
     - 0
     - top 0 router violations, same eight passes as r13, 51 min
     - as r13
   * - r17
     - both
     - ``make signoff`` as one command from an empty build folder (3 h 52 min), with both 940 MHz rounds, their sign-off runs and the hand-off started by hand beside it; every figure equal to the record
     - top +2.374, pipe +13.883 (sign-off); at 1.064 ns top +6.176, pipe +8.553
     - 0
     - top +5.128, pipe +3.346 (sign-off); flat +3.7 at FF
     - 0
     - 0 router violations; top route 49 min, its three ECO rounds 1 h 56 min
     - as r15
   * - r18
     - both
     - ``make signoff`` joined, from an empty build folder at cbd196e: stopped after the top's detailed route was killed for memory, with r19's runs beside it; no figure used
     -
     -
     -
     -
     -
     -
   * - r19
     - ironwork_pa
     - fourth 900 MHz round on r17's databases: one Vt swap from flat timing, no route; whole sign-off runs of both revisions (--record), flat timing of both, own checks, hand-off
     - sign-off +15.036 (+2.374 before); flat +4.2 at SS (-10.4 before); at 1.064 ns +6.176, flat +2.0
     - 0
     - sign-off +5.128; flat +3.7 at FF; at 1.064 ns +5.182, flat +4.2
     - 0
     - no route; sign-off routing and DRC items pass
     - as r15
   * - r20
     - both
     - ``make signoff`` joined, as one command at d195979 on the full build folder of r17 and r19 (51 min, no stage rebuilt): pipe SIGNOFF PASS at both clocks, top SIGNOFF OPEN with ir alone at both, every record item passing; exit 2 through the targets check alone
     - as r19
     - 0
     - as r19
     - 0
     - as r19
     - as r15
   * - r21
     - both
     - ``make signoff`` joined, as one command from an empty build folder at 4db61f6: 5 h 0 min (18,032 s), peak 43.5 GB; pipe SIGNOFF PASS at both clocks, top SIGNOFF OPEN with ir alone at both, every record item passing, both flat timings met, hand-off 67 and 73 items; exit 2 through the targets check and a missing make rule for the fourth round (fixed in ae45ffd)
     - as r19
     - 0
     - as r19
     - 0
     - 0 router violations; passes as r17
     - as r15
   * - r22
     - both
     - new layout for the RTL repairs of d9f3cfb from an empty build folder (steps at d9f3cfb, ce0e23a, 19446b0): pipe SIGNOFF PASS at both clocks, as before; top through its second ECO round (45 clock leaves split), stopped at its third round's global route (GRT-0116); the top not signed off on this RTL
     - top -21.08 extracted after the second round
     - -51.62
     - top -67.51 ps
     - 0 (global route); GRT-0116 in the third round
     - 0 router violations through the second round
     - not read
   * - r23
     - ironwork_pa
     - on r22's route (tree with leaves of 12): four ECO rounds (the fourth changing nothing), sign-off at both clocks (SIGNOFF OPEN with ir alone, a tool row, at both; recorded with ``--record``), own checks (targets 16 met, 1 missed: hold cells 3.1%), 940 MHz rounds (two at the top after RSZ-0074 and a setup miss after the first route), hand-off of both revisions
     - +16.36 extracted (940 MHz: +10.14 at 1.064 ns)
     - 0
     - +4.14 ps (940 MHz: +4.01 ps)
     - 0
     - 0 router violations (three 900 MHz and two 940 MHz ECO routes); DRC and LVS pass in sign-off
     - 8,917 cells, 43,367 SRAMs
