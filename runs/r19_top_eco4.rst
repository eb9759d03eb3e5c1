Run r19: the top's fourth 900 MHz round, Vt swaps from flat timing, and flat timing of the 940 MHz revision
============================================================================================================

Run on the build folder of run r17 (every database of commit a4910aa,
rebuilt from an empty folder and equal to the record) at commits 7fab274
and ca30518, on 2026-12-23. The third round's outputs were moved by hand
into ``build/ironwork_pa/eco3/``, where the new rule writes them, so that
only the fourth round and what follows it ran again; a clean build writes
them there itself.

Cause
-----

Flat timing across both final netlists (``make flat-timing``) read func SS
setup -10.4 ps in runs r15 and r17, on ``rdrsp_valid`` through its hold cell
``hold9067``, the port buffer ``input6306``, ``u_fetch/u_steer/_360_`` and
``_361_``, the gate ``u_input_gate/_0_`` and the slew buffer
``load_slew9257`` (BUFx12f_ASAP7_75t_R, 18 loads, 217 ps slew at its loads)
into the enable of the clock gate copy ``u_input_gate/u_icg_22``. The
launch reference of the port's budget is the mean clock arrival of all
registers, the pipes' included (483 ps at the reference register in
``u_pipe0``), which flat timing takes later than the top's own timing,
where the pipes are read by their views and the path passed (+2.4 ps in
sign-off, +0.71 ps in the extraction report).

At 1.064 ns the 940 MHz round had already sped the path up (it swaps
``_361_``, ``_0_`` and ``load_slew9257`` to SLVT among its 31 swaps), and
flat timing of the 940 MHz databases, run for the first time here, is met:

.. list-table::
   :header-rows: 1

   * - ``make flat-timing-940`` (r17's 940 MHz databases)
     - setup (ps)
     - hold (ps)
   * - func SS / FF
     - +2.0 / +204.5
     - +9.1 / +4.2
   * - shift SS / FF
     - +852.3 / +923.6
     - +9.1 / +4.2

Fix
---

A fourth round on the third round's extracted database
(``flow/scripts/eco_top4.tcl``): the flat session of the own check, now in
``scripts/flat_load.tcl`` and sourced by both, at func SS; while the worst
setup path misses 3 ps, each of the top's combinational cells on it (no hold
cell, clock gate, register, SRAM or pipe cell) is swapped in turn to its
SLVT twin and back, and the one that gives the path's endpoint the most
slack is kept, if the hold slack at its outputs stays at 20 ps or more.
``flow/scripts/eco_swap.tcl`` applies the list to the routed database
(``swapMaster``; same size and pins checked), without a route. Tool lines:

::

    fourth round: start setup -10.4 ps, hold 9.5 ps (func, slow); margin 3.0 ps
    fourth round: load_slew9257 BUFx12f_ASAP7_75t_R -> BUFx12f_ASAP7_75t_SL: endpoint u_fetch/u_steer/u_input_gate/u_icg_22/ENA -10.4 -> 9.1 ps, least hold at its outputs 127.1 ps
    fourth round: 1 swaps; setup -10.4 -> 4.2 ps, hold 9.5 -> 9.5 ps
    Vt swaps applied: 1

The candidates on that path and their endpoint slack alone (a probe in the
same session): ``input6306`` to SLVT -0.2 ps, ``_361_`` -5.1 ps, ``_0_``
-2.5 ps, ``load_slew9257`` +9.1 ps. The round, its swap, the extraction and
the GDS took about four minutes.

While the round was written, OpenSTA's ``sta::worst_slack -max`` read
-1228 ps after a ``replace_cell`` where ``report_checks`` and a fresh session
read +4.2 ps, so the round reads its worst slack from the paths alone
(``find_timing_paths``). Its failures were seen: with ``MAX_SWAPS=0`` it
stops with "worst setup slack -10.4 ps is below the margin of 3.0 ps";
``eco_swap.tcl`` refuses a list whose old cell is not the instance's and a
twin of another size.

Results
-------

.. list-table::
   :header-rows: 1

   * - check (final 900 MHz top after the fourth round)
     - before (r17)
     - after
   * - extraction report, setup / hold
     - +0.71 / +5.13 ps
     - +15.04 / +5.13 ps
   * - ``signoff run signoff/ironwork_pa.toml --record`` (42 min at -j 4)
     - SIGNOFF OPEN, 29 passed; ir open
     - SIGNOFF OPEN, 28 passed (record not applicable with --record); ir open
   * - sign-off setup / hold (worst of SS, TT, FF, both modes)
     - +2.374 / +5.128 ps
     - +15.036 / +5.128 ps
   * - sign-off ir (VDD), power
     - 1.7167%, 116.747 mW
     - 1.7167%, 116.747 mW
   * - ``make flat-timing`` func SS setup / hold
     - -10.4 / +9.5 ps
     - +4.2 / +9.5 ps
   * - ``make flat-timing`` func FF setup / hold
     - +206.4 / +3.7 ps
     - +213.8 / +3.7 ps
   * - ``make flat-timing`` shift SS / FF
     - met
     - met (setup +852.3 / +923.6, hold +9.5 / +3.7 ps)
   * - ``make ir-spread-top`` VDD / VSS
     - 0.53% / 1.44%
     - 0.53% / 1.44%
   * - ``make check-targets``
     - 15 met, 2 missed
     - 15 met, 2 missed (top hold cells 4.5%, pipe port registers' clk arrival 71.9 ps; unchanged)
   * - ``make scan-shift-top``
     - SCAN SHIFT PASS
     - SCAN SHIFT PASS (16 chains, 20,145 flops, 8,014 shift cycles; simulation 450 s)
   * - ``make handoff``
     - 67 and 73 items pass
     - 67 and 73 items pass; 900 MHz func SS setup +15.0 ps, hold +3.7 ps at FF

Only ``runs/signoff.csv``'s ``ironwork_pa,setup_slack_ns`` changed with the
``--record`` run (0.002374 -> 0.015036).

The 940 MHz revision
--------------------

The 940 MHz round keeps its start, the third round's database
(``build/ironwork_pa/eco3/final.odb``), so its database, counts and lists
are those of r15 and r17; the list's header names the new path.
``scripts/eco_count.py --holds`` now checks that the round's database holds
every swap of the fourth round (``later 900 MHz swaps in the round: 1 of
1``); it was seen to fail on a swap that the round does not hold and on a
line that is not three fields. The round's ``[frozen]`` table is read
against the 900 MHz revision's final database, which now has that swap, so
its whole sign-off run was made again:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/ironwork_pa_940.toml --record``
     - SIGNOFF OPEN, 29 passed (frozen among them, 6 of 6); open: ir (VDD 1.7719%, tool row); 42 min at -j 4. Every recorded figure of ``ironwork_pa_940`` in ``runs/signoff.csv`` came out the same (setup +6.176 ps, hold +5.182 ps at 1.064 ns, power 120.49 mW)

What was not run
----------------

- ``make signoff`` as one command at these commits (run r18 at the
  commit before was stopped, see its record).
- The pipe's runs: the pipe is unchanged.
