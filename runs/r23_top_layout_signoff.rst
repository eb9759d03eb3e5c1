Run r23: the top's ECO rounds, sign-off runs, 940 MHz round and hand-off on the tree with leaves of 12
========================================================================================================

Run r22 built both levels on the repaired RTL of commit d9f3cfb and, after
commit b94de3c set the top's clock leaves to 12 sinks, routed the top to its
extraction (``runs/r22_rtl_repairs_layout.rst``). This run continued in the
same clone and build folder (``/var/cache`` on this machine), on
2026-12-23/24 (UTC):

1. 22:20:19, ``make signoff`` at 80b68d0 (b94de3c's flow; the later
   commits change only records and the README). It ran the pipe's sign-off
   runs again, the top's four ECO rounds, GDS, the 900 MHz top's sign-off
   run and own checks, and the 940 MHz rounds. The top's first 940 MHz
   round stopped with an error in its setup repair (below), so that part of
   the target failed.
2. 00:42:47, ``make signoff940-checks`` at f46ae29 (the round's setup
   repair without buffering), started by hand beside the 900 MHz checks.
   To keep two makes from building the 940 MHz databases at once, the shell
   of ``make signoff``'s last step was stopped at 00:59 (by its process id)
   while ``make handoff-900`` ran; ``make handoff-900`` went on to its end,
   and ``make signoff`` ended with status 2. The round's route left setup
   at -10.40 ps and slew misses at FF; its sign-off run was stopped at 01:41
   once its slack and electrical items had failed.
3. 01:41:55, ``make signoff940-checks`` at d57d025 (a second round). Its
   sign-off run passed every item but ir; flat timing at 1064 ps then read
   setup -11.3 ps at SS.
4. 02:52, ``make signoff940-checks`` at 6cc6ce2 (Vt swaps for flat timing
   after the second round), ``make handoff-940`` beside it, and the 900 MHz
   top's sign-off run with ``--record`` (``signoff run
   signoff/ironwork_pa.toml --record -j 7``), by hand. The first such run
   (01:15 to 01:47) wrote its figures into the clone's ``runs/signoff.csv``,
   which was then reverted by mistake before it was copied, so the run was
   made again.

The round folders of the earlier steps were kept: the first round's
database and its extraction moved to ``build/ironwork_pa_940/r1/`` and the
second's to ``r2/`` by hand before the next step, so that make did not run
them again (their stamps and times unchanged).

The clone had no locked limits beside it, so each sign-off run's lock check
was not applicable; ``signoff lock`` in the working checkout read LOCK PASS
the same day. A 16 GB swap file was switched on under ``/var/cache`` at the
start as a guard; the memory logger (``free`` once a minute) read at most
41.2 GB in use (01:31, the 940 MHz first round's route beside the 900 MHz
top's first run with ``--record``).

So ``make signoff`` as one command was not run to its end on this layout;
its parts ran in the order above.

900 MHz top: ECO rounds
-----------------------

.. list-table::
   :header-rows: 1

   * - round (script)
     - edit ends; route ends (UTC)
     - what it changed
     - extracted after the round (setup / hold at SS, FF)
   * - before any round (route of r22)
     - 21:55
     -
     - -18.99 / -2.79 ps
   * - first (``flow/scripts/eco.tcl``)
     - 22:19; 22:50, one try (12,104 -> 1,158 -> 681 -> 37 -> 1 -> 1 -> 0)
     - 13 slew buffers, 21 Vt swaps, 4 hold cells; 17 cells added, 38 new, moved or resized
     - -21.84 / +5.87 ps (the SDC is read before the SPEF; the second round reads it again)
   * - second (``eco_top.tcl`` with ``eco_clock.tcl``)
     - 22:56; 23:45, second try (the first stopped on DRT-1231 at the SI pin of ``g_lane[1].u_boundary/out_data[175]``, as in r14; 15,406 -> 1,218 -> 665 -> 27 -> 7 -> 6 -> 6 -> 0)
     - SDC read again after the SPEF: -21.84 -> 1.82 ps before any edit; 9 clock leaves split, 103 clock pins over 55.2 ps at TT after the splits, 0 after one sizing pass (6 ICGx3 -> ICGx4 among them); 6 cells resized, 172 hold cells; 181 added, 190 new, moved or resized
     - +1.82 / -5.88 ps
   * - third (``eco_top3.tcl``)
     - 23:51; 00:15, one try (11,969 -> 913 -> 528 -> 48 -> 4 -> 3 -> 3 -> 0)
     - no clock pin over 58.2 ps at TT; 13 slew drivers sized (the scan enable leaf ``scan_enable_tree_1_82`` to BUFx10, six ``u_regs`` inverters of the configuration outputs); one Vt swap, 27 hold cells; 27 added, 41 new, moved or resized
     - +16.36 / +4.14 ps
   * - fourth (``eco_top4.tcl``, flat timing)
     - 00:18
     - no swap: flat setup +12.2 ps, hold +4.8 ps at SS before the round, above its 3 ps margin (``runs/eco_top4_swaps.txt`` lists none)
     - +16.36 / +4.14 ps (final database, GDS 00:19)

900 MHz: sign-off and own checks
--------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - ends (UTC)
     - result
   * - ``signoff run signoff/iw_pipe.toml`` (pipe, RTL and layout as r22)
     - 22:28
     - SIGNOFF PASS, 28 passed (record 26 of 26)
   * - ``signoff run signoff/iw_pipe_940.toml``
     - 22:42
     - SIGNOFF PASS, 29 passed
   * - ``signoff run signoff/ironwork_pa.toml`` (in ``make signoff``)
     - 00:45
     - SIGNOFF OPEN, 28 passed (record 30 of 30, against the figures of the earlier layout); open: ir, VDD 1.7167% (12.0 mV at u_pipe0, 88.098, 118.845), a tool row; VSS passes. Setup +16.36 ps, hold +4.14 ps (FF), clock slew 57.9 ps at TT, power 116.16 mW, 58,080 placed instances, 0 router and DRC violations, LVS passes
   * - ``make ir-spread-top`` (own check)
     - 00:47
     - PASS: VDD 5.07 mV, 0.72%; VSS 10.07 mV, 1.44% (at most 1.5%)
   * - ``make flat-timing`` (own check)
     - 00:49
     - all four met: func SS setup +12.2 ps, hold +4.8 ps; func FF setup +247.1 ps, hold +3.7 ps; shift SS and FF met
   * - ``make check-targets`` (own check)
     - 00:49
     - 16 met, 1 missed: top hold cells 1,685, 3.1% of 55,092 placed cells against 3%. The pipe port registers' clk arrival now reads 54.8 ps from the mean against 55.6 ps (met; 71.9 ps on the earlier layout); clk insertion means 51.6 ps apart (top 438, pipes 489 and 490, SRAMs 474 ps)
   * - ``make scan-shift-top`` (own check)
     - 00:58
     - SCAN SHIFT PASS (all 16 chains with the pipes)
   * - ``make handoff-900``
     - 01:14
     - 67 passed, 0 failed
   * - ``signoff run signoff/ironwork_pa.toml --record``
     - 01:47, and again 03:14 (step 4)
     - SIGNOFF OPEN, 27 passed, record not applicable (figures written); open: ir, as above

The 900 MHz top's electrical item passes at every corner. The third round's
slew repair left ``g_lane[0].u_expander/u_pack/net3451`` at 313.1 ps by the
timer (limit 320 ps, round margin 310.4 ps); sign-off passes it.

940 MHz top
-----------

The first round (``eco/ironwork_pa_r1.tcl`` on the third 900 MHz round's
database) stopped at 00:22 in ``repair_timing``: its rebuffer move builds a
net's tree from the global routes, and on the database after three ECO
routes it found a route to 1 of the 4 pins of ``u_merge/_2015_`` (RSZ-0074,
an error that ends the run). The round was tried without buffering on the
same database (``-skip_buffering``, four threads, scratch folder): setup
-30.64 -> +10.14 ps at 1.064 ns by estimate, 49 cells resized (41 Vt
swaps), hold +3.74 ps. Commit f46ae29 makes that change; the round's other
moves (Vt swaps and sizing, no pin swaps, clones or buffer removal) are as
before.

.. list-table::
   :header-rows: 1

   * - round
     - edit ends; route ends (UTC)
     - what it changed
     - extracted after the round (setup / hold at 1.064 ns)
   * - before (third 900 MHz round's database)
     -
     -
     - -30.64 / +4.14 ps
   * - first (f46ae29)
     - 00:45; 01:33, second try (the first stopped on DRT-1231 at the D pin of ``g_lane[0].u_expander/u_pack/g_chunk[0].chunk_value[25]``; 8,435 -> 664 -> 323 -> 20 -> 0), beside the 900 MHz checks and hand-off
     - slew: the scan enable leaf driver to BUFx24, one AO21 sized; setup: 49 cells resized (41 Vt swaps, 8 sized up); no hold cell. Estimate +10.14 / +3.74 ps
     - -10.40 / +4.15 ps; 18 pins at FF up to 323.5 ps against 320 ps, all loads of ``g_lane[1].u_expander/net8402``
   * - second (d57d025, the same script on the first round's extracted database)
     - 01:45; 02:07, one try (6,207 -> 635 -> 356 -> 1 -> 0)
     - slew: ``wire8404``, the driver of ``net8402`` (123 loads), to BUFx24, then a tree of 8 BUFx4 over its loads (``eco940_slew2_59401_tree_1_*``); setup: 3 cells resized (2 Vt swaps); no hold cell. Estimate +10.36 / +4.15 ps
     - +10.14 / +4.01 ps

   * - swaps for flat timing (6cc6ce2, ``flow/scripts/eco_top4.tcl`` at 1064 ps on the second round's database, applied by ``eco_swap.tcl`` without a route)
     - 02:56
     - flat timing read setup -11.3 ps at SS on the ``draw_valid`` input path into ``u_intake/ready_held`` (two hold cells on it), where the top's own timing passes; 3 Vt swaps (``u_intake/_772_`` OR4x1, ``wire8375`` BUFx12f, ``input6063`` BUFx2, to SLVT): flat setup -11.3 -> +5.6 ps by the script, hold unchanged (``runs/eco940_top_swaps.txt``)
     - +10.14 / +4.01 ps (the swaps are off the top's own worst paths); flat timing +5.6 ps at SS

The first round's estimate was 20.5 ps better than its extraction. The worst
path after its route runs through ``net8402``, whose far loads see about
300 ps of slew at SS (the wire into ``place2924`` takes 153 ps), while on
the third 900 MHz round's database the worst path to the same endpoint ran
through ``place2850`` at -5.83 ps. Reading the extracted SPEF again after
the setup repair gave the same estimate (+10.14 ps, tried in a scratch
folder), so the gap does not come from the resized cells' nets being
judged without wires; the cause was not found further. The second round
repairs that net's slew and closes setup; the README lists the gap.

Both rounds together (``scripts/eco_count.py``, ``runs/eco940_ironwork_pa_r1.txt``,
``eco/ironwork_pa_r1.changes``): the top 8 instances added and 45 resized,
53 touched, 0.09% of its instances; the block 0.17% (213 of 122,740, the
pipe counted twice); SLVT 0.11% of the top's cells and 0.21% of the
block's.

940 MHz: sign-off and own checks
--------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - ends (UTC)
     - result
   * - ``signoff run signoff/ironwork_pa_940.toml`` after the first round (step 2)
     - stopped 01:41
     - slack: setup -10.40 ps at SS (4 of 25,881 endpoints); electrical: 18 pins at FF up to 323.5 ps against 320 ps
   * - the same after the second round (step 3)
     - 02:36
     - SIGNOFF OPEN, 29 passed; open: ir. ``make flat-timing-940``: func SS setup -11.27 ps (``draw_valid`` to ``u_intake/ready_held``), the rest met
   * - ``make handoff-940`` on the second round's database (step 3)
     - 02:42
     - 73 passed (superseded by step 4)
   * - the same after the Vt swaps (step 4, in ``make signoff940-checks``)
     - 03:16
     - SIGNOFF OPEN, 29 passed (record and frozen included); open: ir, VDD 1.7719% (12.4 mV at u_pipe0, 88.098, 118.845), a tool row; VSS 1.4794% passes. Setup +10.14 ps, hold +4.01 ps at 1.064 ns, clock slew 58.2 ps at TT, power 119.88 mW, 58,088 placed instances
   * - ``make flat-timing-940`` (own check, step 4)
     - 03:16
     - all four met: func SS setup +5.6 ps, hold +4.6 ps; func FF setup +225.3 ps, hold +4.0 ps; shift SS and FF met
   * - ``make ir-spread-top`` on the 940 MHz database with that run's powers (own check)
     - 03:19
     - PASS: VDD 5.28 mV, 0.75% (at the top's clock buffer ``clkbuf_3_6_0_clk``); VSS 10.38 mV, 1.48%
   * - ``make handoff-940`` (step 4)
     - 03:23
     - 73 passed, 0 failed
   * - ``signoff run signoff/ironwork_pa_940.toml --record`` (step 4)
     - 03:49
     - SIGNOFF OPEN, 28 passed, record not applicable (figures written to ``runs/signoff.csv``); open: ir, as above; every figure as in the run before
   * - ``signoff run signoff/ironwork_pa.toml --record`` (900 MHz, step 4)
     - 03:14
     - SIGNOFF OPEN, 27 passed, record not applicable (28 figures written to ``runs/signoff.csv``); open: ir as above; every other figure as in step 1


Memory and time
---------------

The stages above ran from 22:20 to 03:49 (UTC), 5 h 29 min, with the
pipe's sign-off runs repeated at the start, the 940 MHz top's chain run
three times and the 900 MHz top's run with ``--record`` twice. The top's
three 900 MHz ECO routes took 31, 49 (two tries) and 24 min, and the 940
MHz rounds' routes 47 (two tries, beside other runs) and 22 min.

``.ci/run`` in a fresh clone with an empty HOME passed at 6cc6ce2 in 939 s;
the commits after it change only records, documents and the README.
