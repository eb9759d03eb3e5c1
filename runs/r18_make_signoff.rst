Run r18: the joined make signoff from an empty build folder, stopped after the top's detailed route was killed for memory
=========================================================================================================================

At commit cbd196e, ``make signoff`` in its joined form (both revisions, the
own checks and the hand-off) was started as one command in a fresh clone
with an empty build folder, 00:29:19 UTC on 2026-12-23. It did not finish,
and it gives no wall time for the joined form.

What happened
-------------

- Synthesis of both levels, the pipe's chain and the top's chain to its
  global route ran as in r17 (top global route done 00:59, pipe detailed
  route 01:15, pipe final database after its two ECO rounds 01:46).
- The top's detailed route started at 00:59 beside the pipe's detailed
  route, as in r17. At about 01:05 the kernel's out-of-memory killer ended
  it (``Out of memory: Killed process ... (openroad.bin)``, 19.7 GB
  resident; make: ``build/ironwork_pa/route.odb] Killed``).
- The cause was load from outside the run: on the same machine, at the same
  minutes, the work of run r19 ran four flat timing sessions and then a
  whole sign-off run of the top, beside the two detailed routes (about 16
  and 19 GB at that moment, the top's route still growing towards its 26 GB
  peak of r17). The two routes together had fitted in r17 with nothing
  beside them.
- With ``-k`` the run would have gone on to the pipe's runs and then started
  the top's route again in its second step, which would have ended well past
  the session's six-hour mark; it was stopped at 01:56 (the process group of
  the run, started for it).

What it shows
-------------

- The joined target needs the machine to itself for its first hour: its
  first step runs the pipe's and the top's detailed routes side by side,
  whose peaks add to about 42 GB of the machine's 47 GB (from r17's peaks;
  the sum was not measured in one run). This is listed as a weakness in the
  README; the target was not changed, since no run has tested another order.
- The joined form of ``make signoff`` has still not been run as one command
  to its end. Its parts ran in r17 in 4 h 44 min; from r17's stage times the
  joined order is estimated at about 4 h 50 min, the fourth 900 MHz round
  (r19) and the 940 MHz flat timing adding a few minutes.
- No figure of this run is used anywhere.
