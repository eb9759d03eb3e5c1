940 MHz ECO, first round on the pipe
====================================

The pipe's first 940 MHz round (``eco/iw_pipe_r1.tcl``) ran once on the
frozen pipe, at commit 5b66447 with four threads (``make PNR_THREADS=4
eco940-pipe``). The frozen database, its SPEF and GDS were copied from a
rebuild of the 900 MHz pipe at commit 9eed538 after its first ECO round
(run r13). That database is no longer the frozen pipe: the 900 MHz chain
now runs a second ECO round on it (commit cff6b98), which mends the hold miss
described below, and the round has not been run again on the result. The
frozen figures below come from its extraction report and from the round's
own timing. The top had not been routed, so its round did not run.

Round
-----

The frozen pipe at 1064 ps, extracted, with the slow and fast corners loaded
(``logs/round.log``)::

  frozen database at 1064 ps, extracted
  worst slack max -33.31
  worst slack min -1.56
  tns max -232.81
  SLVT share 0.05% (17 of 32304 cells)

Setup repair found 99 failing endpoints, led by ``u_match/group_hit[2]``,
and ended at +10.1 ps (estimated) after 95 resizes, 91 of them Vt swaps.
Hold repair at a 2 ps margin found two endpoints and inserted one delay
cell. Net of repeated moves, the round changed 91 instances: 88 Vt swaps
from LVT to SLVT, two upsized cells (``u_queue/_1078_`` AO21x1 to AO21x2,
``u_queue/place3342`` BUFx3 to BUFx6f) and the delay cell
``u_queue/hold4960``. The list is ``eco/iw_pipe_r1.changes``.

The first attempt released the wires of every changed cell and its
neighbours, 3,269 nets for 90 swaps and one delay cell, and was stopped in
its route. The L, R and SL LEFs of every cell differ only in the FOREIGN
name and the implant layers, so a Vt swap now keeps its wires. The second
attempt, with the same repairs, released 177 nets. Its route took one try,
three optimization passes (1,150, 44, 31, then 0 violations) and 49 minutes,
with a peak of 15.8 GB. No antenna violation was found.

Count and sign-off
------------------

``scripts/eco_count.py`` (``runs/eco940_iw_pipe_r1.txt``)::

  level        copies   frozen    added  removed  resized    moved  touched   share    SLVT
  iw_pipe           2    32311        1        0       90        0       91   0.28%   0.33%
  PASS  instances touched, iw_pipe alone   0.28% (182 of 64,622, pipe counted twice)
  PASS  SLVT share of iw_pipe              0.33% (105 of 32,305 cells)

``signoff run signoff/iw_pipe_940.toml --only slack,frozen -j 4``::

  PASS  frozen       6 of 6 items passed, 140 s
  FAIL  slack        34 of 36 items passed, 253 s
        fail hold/func/FF: -0.001797 ns (at least 0), u_queue/input_group[54]$_DFF_P_/QN to
        u_queue/g_bank[0].u_regfile/u_regfile/wdata_in[54]; 1 of 9281 endpoints miss
        fail hold/shift/FF: the same endpoint
  figures: period_ns=1.064 setup_slack_ns=0.008017 hold_slack_ns=-0.001797

The frozen figures of sign-off were 1 cell added, 90 resized, 1 moved (the
upsized AO21, by one site) and 401 nets rerouted, which agree with the
count.

.. list-table:: Pipe at 1.064 ns, SS setup and FF hold, extracted
   :header-rows: 1

   * - figure
     - frozen pipe
     - after round 1
   * - setup WNS (ps)
     - -33.3 (round's timing, 99 endpoints)
     - +8.02 (sign-off)
   * - hold WNS at FF (ps)
     - -1.56 (extraction report)
     - -1.80 (sign-off, 1 endpoint)
   * - hold WNS at SS / TT (ps)
     - not measured
     - +16.3 / +13.4
   * - SLVT share
     - 0.05%
     - 0.33%
   * - instances touched
     - 0
     - 91 of 32,311

Hold miss
---------

The one miss is the index queue's 50 ps input hold at bank 0, bit 54. The
frozen pipe already misses it, by 1.56 ps in its extraction report at FF, so
the 900 MHz revision shares it. The round's hold repair reported the endpoint
mended (-1.56 to +2.30 ps, estimated), but its one delay cell stands on
another path (``u_queue/input_group[142]`` to ``u_queue/_0833_``), and the
path to bit 54 is unchanged. The next attempt should mend that pin on its
own with a delay cell (``insert_buffer -load_pins`` ahead of
``wdata_in[54]``) or repair hold at a margin of about 5 ps.

Not run
-------

* The ``equiv``, ``rtl``, ``gatesim`` and layout checks of the 940 MHz
  configuration, and its whole run. A run of ``equiv``, ``electrical`` and
  ``clocks`` was started and stopped after a minute, because the machine had
  under 6 GB of memory left beside two routes.
* The top's round (``make eco940-top``), which needs the routed top and its
  ECO. Only ``make -n eco940-top`` was checked.
* The block's touched share and SLVT share over both levels, which need the
  top's round.
