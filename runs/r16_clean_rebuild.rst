Run r16: rebuild from a clean build folder on a replaced machine
================================================================

The machine was replaced between sessions and the build folder was empty.
The committed flow (commit b8295e8, unchanged) was run from synthesis in an
empty build folder with one command, started 14:21 UTC on 2026-12-22::

  make -k -j 2 signoff-pipe build/ironwork_pa/route.spef

It ended with status 0 after 5,458 s (1 h 31 min). It covers both levels'
synthesis, the pipe's whole chain (route, both ECO rounds, extraction, GDS,
views) and its whole sign-off run, and the top from synthesis to its routed,
extracted database before its ECO rounds. Stage outputs' times from the build
folder (UTC):

.. list-table::
   :header-rows: 1

   * - stage
     - done
   * - both synthesis runs
     - 14:22, 14:23
   * - pipe placement, tree
     - 14:28, 14:30
   * - top floorplan, placement, tree, global route
     - 14:29, 14:38, 14:45, 14:51
   * - pipe route, final (two ECO rounds)
     - 15:06, 15:41
   * - top detailed route, extraction
     - 15:42, 15:43
   * - pipe views; pipe sign-off run ends
     - 15:43; 15:52

Reproduction, compared with the recorded runs:

- The top's detailed route took the same passes as in r13:
  23,905 -> 4,187 -> 3,303 -> 155 -> 48 -> 11 -> 11 -> 0 violations, in
  51 min (1 h 52 min in r13 on the earlier machine, same eight threads).
- The top's extraction before its ECO reads setup -25.37 ps, hold -28.22 ps
  (``reports/route.rpt``), as in r13 (-25.4 / -28.2 ps).
- The pipe's sign-off run (``signoff run signoff/iw_pipe.toml -j 8``, no
  --record): SIGNOFF PASS, 29 passed; setup +0.013883 ns, hold +0.003346 ns,
  equal to the recorded figures in ``runs/signoff.csv``.

Not run in this session: the top's three ECO rounds, its GDS, its whole
sign-off run, the 940 MHz rounds, the hand-off and the own checks. The
session's time ran out before they could finish, so none was started; the
figures for them remain r15's. Since stages here ran about twice as fast as
on the earlier machine (the top's detailed route 51 min against 1 h 52 min),
the estimate of about 12 hours for ``make signoff`` after synthesis made in
r15 does not hold for this machine; it was not measured again as one
command.
