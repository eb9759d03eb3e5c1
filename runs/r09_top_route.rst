Top floorplan, clock tree and route
===================================

The pipe rebuilt from the frozen RTL repeats r08 stage by stage (placement,
tree: -3.85 / +8.59 ps with 2,291 hold buffers, then global and detailed
route), since every stage runs at a pinned eight threads. This run takes the
top from r08's stopping point, with the changes below.

reg_rst_n to reg_ack
--------------------

r08 read -1,091 ps on the path from ``reg_rst_n`` to ``reg_ack``: the RTL
masked the acknowledge with the port's reset, which asserts asynchronously,
so a path ran from the reset port through the synchronizer's clear to the
output. The SDC bounds the reset by ``set_max_delay 1000``, the output keeps
its 2,000 ps budget, and the locked ``max_delay_ns`` of 1.0 forbids a wider
bound. The RTL now drives ``reg_ack`` from its register alone, which the port
reset clears at the first ``reg_clk`` edge (commit 387c61a). The bench and
the mutants pass on it, with the same three survivors.

Global route of the placed top
------------------------------

A global route of 10 iterations (``flow/scripts/grt_probe.tcl``) on the
placed top, the r08 floorplan::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              538923        226233           41.98%             5 /  1 / 6455
  M3              754151        308617           40.92%             1 /  7 / 647
  M4              578266        206196           35.66%             6 /  0 / 15351
  M5              592881         80409           13.56%             1 /  4 / 58
  M6              413832        120596           29.14%             5 /  0 / 7008
  M7              406311          5779            1.42%             1 /  2 /  8
  Total          3284364        947830           28.86%            19 / 14 / 29527

``scripts/congestion_map.py`` put 9,435 congested gcells, nearly all
horizontal, in the tiles from x = 120 to 180 um and y = 0 to 80 um: over the
east read-return bank. The two banks faced each other across a 16 um channel
centred on the ``rdrsp_`` pins. The east bank (R0) has its 523 pins on its
west edge, but its read logic sits east of it, towards the east pipe's
interface, so its 256 read nets crossed the bank, which blocks M1 to M4,
with M6 the only horizontal layer over it::

  violation type: Horizontal congestion
      srcs: ... u_fetch/g_pipe\[1\].u_bank/sram_read_data\[160\] ...
      comment: capacity:6 usage:10 overflow:4
      bbox = (154.4700, 8.5500) - (155.0400, 9.1200) on Layer -

Fix: the banks stand symmetric about the die centre, 110 um apart, each
under its pipe's interface with its pins facing the centre, so that no bank's
read data crosses a bank. Placement then closed at +63.4 ps, and the same
probe route ended with 89 overflow (M2 34, M4 36, M6 19) after 10
iterations.

Clock tree
----------

r08's tree left the draw queue's SRAM on a free leaf 210 ps after the gated
registers that write it. Two changes:

- Each SRAM is hung, through a BUFx12 of its own, on the net of the free tree
  (buffers only from the clock root, so the SRAM stays ungated) whose latency
  best matches the earliest register that drives its inputs, less 30 ps
  (``flow/scripts/cts_sram_top.tcl``).
- After the tree, the latency of every clock gate's registers is reported and
  the early branches are delayed to the median register latency by BUFx4
  buffers ahead of the gate's clock pin (one buffer moves the whole branch by
  about 34 ps at SS), then the early free leaves likewise, and the pipes'
  clock pins by their pin latency plus the mean insertion of their view
  (``flow/scripts/cts_tree_top.tcl``).

On the first placement the branches' mean latencies went from 760 to 904 ps
to 806 to 900 ps with 31 buffers ahead of clock gates and 29 ahead of free
leaves, and the pipes' flops from 704 and 740 ps to about the 821 ps median
with 3 and 2 buffers ahead of their clock pins.

On the second placement (the run that goes on to routing) the tree
balancing put 60 buffers ahead of clock gates, 18 ahead of free leaves and
3 and 2 ahead of the pipes' clock pins; the branches' means then lay between
793 and 925 ps, most of them from 826 to 900 ps, with the pipes' flops at
about 850 ps::

  tree balance: target 841.7 ps (median of 11929 clk registers)
  tree balance: u_pipe0 flops at 743.0 ps (pin plus 370.0 ps inside), 3 buffers ahead of its clock pin
  tree balance: u_pipe1 flops at 758.6 ps (pin plus 370.0 ps inside), 2 buffers ahead of its clock pin

The SRAMs were hung before the balancing, on the earliest of their writers
less 30 ps, so after it they stand 30 to 110 ps ahead of their writers (the
banks at 806 and 817 ps, the draw queues at 772 and 796 ps). That is safe for
their hold and costs setup on their writes only.

Repair after the tree left setup at -1.0 ps and stopped hold repair after
748 buffers with -115.5 ps left at 10,314 endpoints (RSZ-0064)::

  [INFO RSZ-0046] Found 10314 endpoints with hold violations.
      0 |       0 |       0 |            0 |    +0.0% | -143.122 | -155810.812 | u_merge/slots_in[8]$_DFF_P_/SI
  final |       0 |     748 |            0 |    +1.7% | -115.539 | -58593.344 | u_fetch/u_steer/word_data[127]$_DFF_P_/D
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The worst are input ports into registers late on the tree: ``rdrsp_data``
into ``u_fetch/u_steer/word_data`` at 863 ps, against a port reference at
736 ps. cts.tcl reads the SDC again after hanging the SRAMs but before the
level's tree script, so the port budgets' reference register (the one at
the mean arrival) was chosen on the tree before balancing, and it lies about
100 ps ahead of the balanced mean. The global-route stage reads the SDC
again on the finished tree and repairs hold again; the tree script should
read it itself (next tree run).

Global route
------------

The first global route of the tree's database (the stage as in r08, every
layer at an adjustment of 0.25, the tree's non-default rules kept) was still
in its extra iterations after 41 of 50 and about 35 minutes, one iteration a
minute, as in r08, and was stopped. The horizontal layers carry the top's
demand (placement probe above: M2 39%, M4 34%, M6 30% against M5 10% and M7
under 1%), and the router had spent r08's extra iterations on the tree's
non-default rules before dropping them a net at a time (GRT-0273). The
top's route now takes, by its own script (``flow/scripts/grt_pre_top.tcl``),
adjustments of 0.15 on M4 and 0.10 on M6, and the tree's non-default rules
off its 275 nets. It then routed without overflow::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              538712        213863           39.70%             0 /  0 /  0
  M3              753720        281797           37.39%             0 /  0 /  0
  M4              644679        194633           30.19%             0 /  0 /  0
  M5              592709         71091           11.99%             0 /  0 /  0
  M6              532542        153739           28.87%             0 /  0 /  0
  M7              406311          2609            0.64%             0 /  0 /  0
  Total          3468673        917732           26.46%             0 /  0 /  0

On global-route parasitics, before repair, setup read -145.7 ps and hold
-144.6 ps. Setup repair (62 resized, 24 buffers, 12 VT swaps) reached
+0.8 ps. Hold then had 4,429 failing endpoints, the worst again
``rdrsp_data[127]`` into ``u_fetch/u_steer/word_data[127]``: the port's
budget counts from the register nearest the mean clock arrival, whose early
arrival at SS (with the 5% early derate on the clock path, and no
reconvergence credit against a reference pin) lies about 130 ps before the
capturing register's late one.

Hold repair after the route runs with incremental global routing: every
inserted buffer re-routes its nets and re-counts the whole grid's overflow
(a stack sample showed ``RepairHold::makeHoldDelay`` in
``GlobalRouter::updateDirtyRoutes`` and ``FastRouteCore::getOverflow3D``).
After 45 minutes it had not finished its first pass and was stopped.

A study on the tree's database, with the SDC read again and placement
parasitics, repaired hold in 501 s with 9,807 buffers, from -112.1 ps at
3,800 endpoints to +10.0 ps, with setup at +0.1 ps. The top's route script
now does the same before the route (``PRE_HOLD_MARGIN``), legalizes, and
leaves the stage's own repair after the route the rest, at a margin of 0.
With a margin of 20 ps before the route the repair found 12,313 failing
endpoints, inserted 315 buffers and stopped at -62.9 ps (RSZ-0064); the stage
was stopped and runs with 10 ps, the study's margin.

Pipe timing ECO
---------------

``flow/scripts/eco.tcl`` is one round on the routed, extracted pipe: the
routed database with its SPEF read at both corners, fill removed, an
incremental global route opened, buffers on the four ports that sign-off's
``port_buffers`` named, ``repair_design``, setup repair (SLVT allowed, which
the earlier stages bar) and hold repair at a 5 ps margin; unchanged cells
locked through legalization; the wires of every net on a new, moved or
resized cell, and of the cells within 1 um of them, destroyed; fill again
and detailed route. On the extracted wires the repairs took the match loop
from -50.0 ps to +0.5 ps with 16 VT swaps and 2 upsizes, one buffer mended
the 15 slew misses in ``u_records``, and 53 buffers took hold from -7.7 ps to
+5.0 ps::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -49.976 |   -38057.3 |     -109.6 |      7 | u_match/group_hit\[0\]$_DFF_P_/D
    final |       0 |      18 |        0 |      0 |     0 |    +0.0% |    0.452 |   -38007.3 |        0.0 |      0 | u_match/group_hit\[3\]$_DFF_P_/D
  [INFO RSZ-0032] Inserted 53 hold buffers.

The detailed route did not close. The first try, which destroyed only the
changed cells' nets, stopped at its second optimization pass on a flop pin
next to no changed cell::

  [ERROR DRT-1231] Pin u_slots/u_word_queue/g_entry\[3\].entry\[103\]$_DFF_P_/SI does not have access point

With the neighbours' wires destroyed too (2,479 nets) the same pin stopped
it again; the script then destroyed that net's wire and routed again, which
went from 9,002 violations to 954 by its fourth pass and stayed at 954 to
the 64th: metal spacing and end-of-line keep-outs between the tree's nets
(``clknet_0_u_slots/...entry_clk``) and the rails on M1 and M2, and shorts.
Extracted, the patched pipe read -1.8 ps of setup and +4.0 ps of hold.

So the ECO is a stage of its own (``make eco-pipe``, under
``build/iw_pipe/eco/``) that nothing consumes yet, and the pipe's final
database is the routed one of r08's recipe. Next: route only the new nets
and keep every other wire, the tree's above all (its nets carry the
non-default rule that the router could not meet again beside the rails).

Sign-off run of the rebuilt pipe
--------------------------------

``make signoff-pipe`` (signoff 1.6d, 6 threads, 19 minutes) on the rebuilt
pipe ended in SIGNOFF OPEN: 24 checks pass, and ir, slack, clocks and
electrical are open at r08's figures, each under its row in
``signoff/pending`` (setup -49.98 ps, hold -7.7 ps, IR 1.22% and 1.25%, 15
slew pins, 4 unbuffered ports, 4 clock pins at 61.3 ps).

The top's hold repair after the route
-------------------------------------

The route with hold repaired before it reached +0.3 ps of setup after
repair and found 759 endpoints with hold misses (-62.9 ps, at the scan
inputs of ``g_lane[0].u_expander``). Their repair re-routes per buffer, and
its own incremental legalization then failed on one new buffer, which
stopped the stage at the repair's line::

  [INFO DPL-0034] Detailed placement failed on the following 1 instances:
  [INFO DPL-0035]  hold28283
  [ERROR DPL-0036] Detailed placement failed.
  [WARNING EST-0165] Exception during parasitic update: DPL-0036.
  Error: grt.tcl, 48 DPL-0036

That legalization runs inside ``repair_timing``, before the stage joins new
cells to the channel's fence group, so a buffer that the repair puts in the
fenced channel (an exclusive region) has no legal row within reach. Two
changes to the top's own fence rule did not touch it, as the read of the
error above shows: joining only cells within 30 um of the channel gave the
same message on the same buffer (that run was still inside the repair 27
minutes later and was stopped), and joining only those within 5 um failed
the legalization before the route instead, on eight of its buffers higher up
beside the channel. Both changes are withdrawn; fence.tcl's rule passed the
legalization before the route in both runs that used it.

The top's stage now holds its repair after the route off by a margin below
every miss (``HOLD_MARGIN=-100``), and what the routed wires add to hold is
left to an ECO on the routed, extracted top. This setting has not yet run:
r09 ended before the next route of the top (about 45 minutes).

Where r09 leaves the top: placed (+63.4 ps), tree built and balanced, a
global route without overflow and setup at +0.3 ps after repair on its
parasitics, hold repaired to +10 ps on placement parasitics before the route
with 759 endpoints (-62.9 ps) left on the route's parasitics, and no
``grt.odb`` written. Next: the route stage with the repair after the route
held off, then detailed routing, extraction, the hold ECO, GDS and the top's
whole sign-off run.

That stage then ran (commit 7bc1ad9, 33 minutes) and completed: no
overflow, 0 antenna violations, setup +0.14 ps and hold -62.9 ps on the
route's parasitics after repair, 53,956 um2 (84% with the pipes as blocks);
``grt.odb`` written. Detailed routing is next.
