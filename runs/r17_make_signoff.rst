Run r17: make signoff from an empty build folder, timed, with the 940 MHz revision and the hand-off beside it
==========================================================================================================

The machine was replaced again between sessions and the build folder was
empty. At commit a4910aa, whose ``make signoff`` built and signed off the
900 MHz revision alone (the 940 MHz rounds and the hand-off were then
``make release``), ``make signoff`` was run as one command from the empty
build folder, started 19:14:08 UTC on 2026-12-22. Three more commands were
started by hand, the first two beside it where it ran one long stage, so
that both revisions and the hand-off were built in this run:

- ``make signoff940-pipe`` at 21:03:40, when the pipe's sign-off run, its
  scan shift and the four-state simulation had ended and the top ran its
  first ECO route;
- ``make signoff940-top`` at 22:30:51, when the 900 MHz top's whole sign-off
  run had begun;
- ``make handoff`` at 23:27:04, when both of those had ended.

The ``signoff`` target of the next commit joins them in that order (see
the end of this record); in that form it was not run as one command.

Wall times
----------

.. list-table::
   :header-rows: 1

   * - command
     - start (UTC)
     - end (UTC)
     - wall time
     - exit status
   * - ``make signoff`` (900 MHz, both levels, own checks)
     - 19:14:08
     - 23:06:23
     - 13,935 s (3 h 52 min)
     - 2: ``flat-func_slow`` and ``check-targets`` fail, the listed misses below
   * - ``make signoff940-pipe``
     - 21:03:40
     - 21:28:18
     - 1,478 s (24.6 min)
     - 0
   * - ``make signoff940-top``
     - 22:30:51
     - 23:26:55
     - 3,364 s (56 min)
     - 0
   * - ``make handoff``
     - 23:27:04
     - 23:57:39
     - 1,835 s (30.6 min)
     - 0

From the empty build folder to both revisions signed off, checked and
handed over: 17,011 s (4 h 44 min), against the six-hour bar. The estimate of about
12 hours in r15 was made from the earlier machine's stage times, about
twice as slow (r16).

Stage outputs' times from the build folder (UTC):

.. list-table::
   :header-rows: 1

   * - stage
     - done
   * - both synthesis runs
     - 19:15, 19:16
   * - pipe placement, tree, global route
     - 19:20, 19:22, 19:24
   * - top floorplan, power grid, placement, tree, global route
     - 19:21, 19:22, 19:30, 19:36, 19:41
   * - pipe detailed route; final after two ECO rounds, GDS, views
     - 19:54; 20:30, 20:31, 20:32
   * - pipe whole sign-off run ends
     - 20:41
   * - top detailed route, extraction
     - 20:30, 20:32
   * - top first ECO round; its route (one try, 12,982 -> 1,020 -> 605 -> 39 -> 3 -> 1 -> 1 -> 0)
     - 20:37; 21:06
   * - top second ECO round; its route (the first try stops on DRT-1231 after two passes as in r15, the second try 8,543 -> 728 -> 359 -> 13 -> 1 -> 1 -> 0), extraction
     - 21:11; 21:56, 21:57
   * - top third ECO round; its route (one try, 10,955 -> 1,022 -> 577 -> 56 -> 1 -> 1 -> 0), GDS, extraction
     - 22:01; 22:26, 22:26, 22:27
   * - pipe 940 MHz round routed, GDS, views; its sign-off run ends
     - 21:17, 21:18, 21:19; 21:28
   * - top whole sign-off run ends (900 MHz)
     - 22:53
   * - ``make ir-spread-top``, ``make flat-timing``, ``make check-targets``
     - 22:56 to 22:57
   * - ``make scan-shift-top`` ends (compile 22 s, simulation 547 s)
     - 23:06
   * - top 940 MHz round; its route (one try, 9,040 -> 760 -> 346 -> 6 -> 5 -> 5 -> 0), GDS
     - 22:34; 23:01, 23:02
   * - top 940 MHz sign-off run ends
     - 23:26

The top's detailed route took 49 min with the passes of r13 and r16
(23,905 -> 4,187 -> 3,303 -> 155 -> 48 -> 11 -> 11 -> 0), and its three ECO
rounds 1 h 56 min with their routes, against about 4 h 45 min on the
earlier machine (r14, r15).

Results
-------

Every figure equals the recorded one (r13 to r15): the stages repeat
exactly at their pinned thread counts, and each sign-off run's ``record``
item, which compares its figures with ``runs/signoff.csv``, passes.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - figures
   * - ``signoff run signoff/iw_pipe.toml``
     - SIGNOFF PASS, 29 passed
     - setup +13.883 ps, hold +3.346 ps, IR 0.656%, power 43.61 mW
   * - ``signoff run signoff/iw_pipe_940.toml``
     - SIGNOFF PASS, 30 passed (frozen among them)
     - setup +8.553 ps, hold +3.793 ps at 1.064 ns, IR 0.676%, power 45.01 mW
   * - ``signoff run signoff/ironwork_pa.toml``
     - SIGNOFF OPEN, 29 passed; open: ir (tool row)
     - setup +2.374 ps, hold +5.128 ps, IR VDD 1.7167% at u_pipe0 (88.098, 118.845), power 116.75 mW
   * - ``signoff run signoff/ironwork_pa_940.toml``
     - SIGNOFF OPEN, 30 passed (frozen among them); open: ir (tool row)
     - setup +6.176 ps, hold +5.182 ps at 1.064 ns, IR VDD 1.7719%, power 120.49 mW
   * - ``make ir-spread-top``
     - PASS
     - VDD 0.53%, VSS 1.44%
   * - ``make flat-timing``
     - fails (listed)
     - func SS setup -10.4 ps, hold +9.5 ps; the other three runs pass
   * - ``make check-targets``
     - fails (listed)
     - 15 met, 2 missed: top hold cells 2,480 (4.5% against 3%), pipe port registers' clk arrival 71.9 ps (55.6 ps)
   * - scan shift
     - SCAN SHIFT PASS at both levels
     - top 16 chains, 20,145 flops; pipe 6 chains, 4,083 flops
   * - four-state simulation
     - FOUR STATE PASS
     -
   * - 940 MHz rounds' counts (``scripts/eco_count.py``)
     - pass
     - pipe 80 a copy (0.25%), block 0.16%; SLVT pipe 0.29%, block 0.19%; the committed lists and counts written again unchanged
   * - ``make handoff``
     - both folders' checks pass (``scripts/check_handoff.py``: 67 and 73 items)
     - timing summaries of the handed-over SDC and netlists: 900 MHz func SS setup +15.0 ps, hold +3.7 ps at FF; 940 MHz func SS setup +6.2 ps, hold +4.2 ps at FF

An OPEN verdict ends ``signoff run`` with exit status 0, so ``make signoff``
failed here through flat timing and the targets check alone; the two OPEN
verdicts are read from the runs' reports above.

``make signoff`` joined
-----------------------

The next commits' ``make signoff`` runs the parts in this run's order:
first the pipe's chain and sign-off run, its scan shift, the four-state
simulation and the pipe's 940 MHz round with its sign-off run beside the
top's chain (two jobs at a time); then the 900 MHz top's sign-off run with
``make ir-spread-top``, flat timing, the targets check and the top's scan
shift (``signoff-checks-900``) beside the top's 940 MHz round and its
sign-off run; then the hand-off. The one difference from this run is that
the pipe's 940 MHz round may start once the pipe's views are written
(20:32 here) rather than at 21:03, so its wall time should be this run's
or a little less. It was not run in that form as one command.
``make release`` keeps the 940 MHz rounds, their sign-off runs and the
hand-off as one target for a build folder that already holds the
signed-off 900 MHz databases.

In the joined form two makes check the same stamps at the same time (the
two jobs of its second step). ``scripts/stamp.sh`` wrote every stamp through
one fixed temporary name, and two calls at once made one of them fail
(forty calls at once on one stamp, five times: 143 lines of ``mv`` and
``rm`` errors); it now writes a temporary file of its own for each call
and renames it into place (the same test: no error, the stamp written
once). Run r17's by-hand starts were placed where no other make was
checking stamps.

What failed or was not run
--------------------------

- The ir item at the top at both clocks, a tool row (``signoff/pending``).
- Flat func SS setup -10.4 ps on the ``rdrsp_valid`` paths.
- Top hold cells 4.5% against 3%; pipe port registers' clk arrival 71.9 ps
  against 55.6 ps.
- ``make signoff`` in its joined form, as one command.
- No sign-off run of this run was made with ``--record``; the figures are
  those recorded in r13 to r15, which the ``record`` items compared.
