Run r21: the joined make signoff as one command from an empty build folder
==========================================================================

At commit 4db61f6, ``make signoff`` in its joined form (both levels of both
revisions to GDS, the top's four 900 MHz ECO rounds and the 940 MHz rounds
included, all four sign-off runs, the own checks and the hand-off) was run
as one command in a fresh clone with an empty build folder, started
03:52:59 UTC on 2026-12-23. Nothing else heavy ran on the machine; beside it
only the README and this record were written. The clone had no locked
limits beside it, so each sign-off run's lock check was not applicable
(``there is no ../shared/lock, so nothing was compared``), as in CI; the
project's copy of the locked limits was compared with ``signoff lock`` in
the working checkout the same morning (LOCK PASS).

Wall time
---------

.. list-table::
   :header-rows: 1

   * - command
     - start (UTC)
     - end (UTC)
     - wall time
     - exit status
   * - ``make signoff`` (joined: both revisions, own checks, hand-off)
     - 03:52:59
     - 08:53:31
     - 18,032 s (5 h 0 min)
     - 2: ``check-targets`` fails on its two listed misses, and the first step
       failed ``route-top`` on a missing make rule (see Findings)

From the empty build folder to both revisions built, signed off, checked and
handed over in one command: 5 h 0 min, against the six-hour bar. r17's parts,
started partly by hand, took 4 h 44 min; the difference is the top's ECO
chain (below) and the fourth round, which r17 did not have.

Stage outputs' times from the build folder (UTC), with r17's times for the
same stages counted from its start (r17 started 19:14:08, this run
03:52:59):

.. list-table::
   :header-rows: 1

   * - stage
     - done
     - from the start
     - r17, from its start
   * - both synthesis runs
     - 03:54, 03:55
     - 2 min
     - 2 min
   * - pipe placement, tree, global route
     - 04:00, 04:02, 04:04
     - 12 min
     - 10 min
   * - top floorplan, power grid, placement, tree, global route
     - 04:01, 04:02, 04:11, 04:17, 04:22
     - 29 min
     - 27 min
   * - pipe detailed route; first ECO round routed; final after the second, GDS, views
     - 04:35; 04:54; 05:12, 05:13, 05:14
     - 1 h 21 min
     - 1 h 18 min
   * - top detailed route (8 passes, 23,905 -> 4,187 -> 3,303 -> 155 -> 48 -> 11 -> 11 -> 0, as r17), extraction
     - 05:13, 05:16
     - 1 h 24 min
     - 1 h 18 min
   * - top first ECO round; its route (one try, 12,982 -> 1,020 -> 605 -> 39 -> 3 -> 1 -> 1 -> 0, as r17)
     - 05:28; 05:59
     - 2 h 07 min
     - 1 h 52 min
   * - top second ECO round; its route (the first try stops on DRT-1231 after two passes, the second try 8,543 -> 728 -> 359 -> 13 -> 1 -> 1 -> 0, as r17)
     - 06:05; 06:55
     - 3 h 02 min
     - 2 h 42 min
   * - top third ECO round; its route (one try, 10,955 -> 1,022 -> 577 -> 56 -> 1 -> 1 -> 0, as r17)
     - 07:01; 07:31
     - 3 h 38 min
     - 3 h 12 min
   * - top fourth round (one Vt swap, no route), final database, extraction, GDS
     - 07:34, 07:34, 07:35, 07:37
     - 3 h 44 min
     - (not in r17)
   * - pipe 940 MHz round routed, GDS
     - 05:32, 05:33
     - 1 h 40 min
     - 2 h 04 min (started by hand)
   * - pipe sign-off run ends (900 MHz); pipe 940 MHz sign-off run ends
     - 05:24; 05:45
     - 1 h 52 min
     - 1 h 27 min; 2 h 14 min
   * - top 940 MHz round (on the third round's database) routed, GDS; its sign-off run ends
     - 08:05; 08:26
     - 4 h 33 min
     - 4 h 12 min
   * - 900 MHz top's sign-off run ends; ``make ir-spread-top``, ``make flat-timing``, ``make check-targets``
     - 08:01; 08:04
     - 4 h 11 min
     - 3 h 43 min
   * - top scan shift ends (compile 23 s, simulation 503 s)
     - 08:13
     - 4 h 20 min
     - 3 h 52 min
   * - ``make flat-timing-940``
     - 08:28
     - 4 h 35 min
     - (not in r17)
   * - hand-off: 900 MHz folder checked, 940 MHz folder checked
     - 08:40, 08:53
     - 5 h 0 min
     - 4 h 44 min

Memory
------

A logger beside the run read ``free`` every 20 s and the three largest
processes every minute (its files are not committed). The first step ran the
two detailed routes side by side as planned, and after the pipe's detailed
route ended at 04:35 the pipe's two ECO routes ran beside the top's detailed
route:

- 04:34: 39.3 GB in use, the top's detailed route 21.6 GB and the pipe's
  detailed route 16.9 GB;
- 04:52: 43.5 GB in use of 48.3 GB (4.8 GB available), the top's detailed
  route 27.1 GB and the pipe's first ECO route 16.6 GB; this is the run's
  peak;
- 07:44: 37.6 GB, the top's 940 MHz ECO route 24.6 GB beside the 900 MHz
  top's sign-off run.

At 04:49:39, with 4.7 GB available, a 16 GB swap file was switched on under
``/var/cache`` as a guard for the run, since the machine has no swap. It was
never used: every 20-second reading from then to the end of the run shows
0 MB of swap in use. So the run fitted in the machine's memory by itself,
with about 4.8 GB to spare at its peak; r18 had been killed at this point
with other runs beside it. The joined target still needs the machine to
itself for its first 1 h 20 min; this stays listed as a weakness.

Results
-------

.. list-table::
   :header-rows: 1

   * - run or check
     - result
   * - ``signoff run signoff/iw_pipe.toml``
     - SIGNOFF PASS, 28 passed (record 26 of 26); not applicable: lock (no lock beside the clone), frozen, antenna, rebuilt, levels, faults
   * - ``signoff run signoff/iw_pipe_940.toml``
     - SIGNOFF PASS, 29 passed (frozen 6 of 6, record 26 of 26); setup +8.553 ps, hold +3.793 ps at 1.064 ns
   * - ``signoff run signoff/ironwork_pa.toml``
     - SIGNOFF OPEN, 28 passed (record 30 of 30); open: ir, VDD 1.7167% (12.0 mV at u_pipe0, 88.098, 118.845), a tool row; VSS 1.4336% passes. Setup +15.036 ps, hold +5.128 ps, power 116.747 mW
   * - ``signoff run signoff/ironwork_pa_940.toml``
     - SIGNOFF OPEN, 29 passed (frozen 6 of 6, record 30 of 30); open: ir, VDD 1.7719%, a tool row. Setup +6.176 ps, hold +5.182 ps at 1.064 ns, power 120.493 mW
   * - ``make ir-spread-top``
     - PASS: VDD 0.53% (3.72 mV; 2.84 mV on the pipes' stripes), VSS 1.44% (10.06 mV)
   * - ``make flat-timing`` (900 MHz)
     - all four met: func SS setup +4.2 ps, hold +9.5 ps; FF setup +213.8 ps, hold +3.7 ps
   * - ``make flat-timing-940``
     - all four met: func SS setup +2.0 ps, hold +9.1 ps; FF setup +204.5 ps, hold +4.2 ps
   * - ``make check-targets``
     - fails (listed): 15 met, 2 missed: top hold cells 2,480 (4.5% against 3%), pipe port registers' clk arrival 71.9 ps from the mean (55.6 ps), the farthest being the top's boundary register ``g_lane[0].u_boundary/out_data[109]`` at 376.9 ps against the mean of all registers, 448.8 ps (top 435.7, pipes 467.4 and 468.4, SRAMs 454.2 ps)
   * - scan shift
     - SCAN SHIFT PASS at both levels: pipe 6 chains, 4,083 flops; top 16 chains with both pipes, 20,145 flops
   * - four-state simulation
     - FOUR STATE PASS
   * - 940 MHz counts (``scripts/eco_count.py``)
     - pass: 0.16% of the block touched (203 of 123,814, pipe counted twice), SLVT 0.29% pipe, 0.08% top, 0.19% block; the fourth round's swap held by the top's round (1 of 1)
   * - ``make handoff``
     - 67 and 73 items pass; 900 MHz summary func SS setup +15.0 ps, FF hold +3.7 ps
   * - generated files
     - ``git status`` in the clone was clean afterwards: the committed lists and counts in ``eco/`` and ``runs/`` were written again unchanged

Every stage repeated at its pinned thread count: the detailed route and the
three ECO routes went through the same passes as in r17, and every
``record`` item, which compares a run's figures with ``runs/signoff.csv``,
passed. No sign-off run of this run was made with ``--record``.

Findings
--------

- **A missing make rule, seen only from an empty build folder.** The first
  step's make printed, before any stage ran, ``No rule to make target
  'build/iw_pipe/final.v', needed by 'build/ironwork_pa/eco4/swaps.txt'``:
  the fourth round's rule (commit ca30518) named the pipe's netlist, which
  the rule of the pipe's ``final.odb`` writes as a side output, as a
  prerequisite of its own. Run r20 did not show it, since its build folder
  held the file. With ``-k`` the first step built every other stage, the
  top's first three rounds included, and ended with status 1; the second
  step found the file and ran the fourth round at 07:31, as soon as the third
  round's route had ended, so no time was lost, but the first step's status
  was a failure. Commit ae45ffd makes the fourth round depend on the pipe's
  ``final.odb`` instead; in a clone with an empty build folder, ``make -n
  MAKE=true build/ironwork_pa/eco4/swaps.txt`` printed the error before the
  change and not after it. The fixed form has not been run from an empty
  build folder.
- **The top's chain waited for a job slot.** The joined target's first step
  runs at two jobs. When the top's extraction ended at 05:16, both slots held
  the pipe's jobs (its sign-off run, started 05:14, and its 940 MHz round,
  started on the pipe's final database at 05:12), so the top's first ECO
  round, the start of the run's longest chain, began a few minutes late: it
  ended 11 min after the extraction against 5 min in r17 (a process listing
  at 05:21 showed no top job). The top's ECO routes also ran about 10%
  longer than in r17 (31, 50 and 30 min against 29, 45 and 25 min) with the
  same passes. A third job would put the pipe's 940 MHz route (about 10 GB)
  beside the two routes of the memory peak above, so the order was kept.
