Clock gates among their registers, new grids and the new chunk cut: pipe rebuilt to GDS, top to global route
==============================================================================================================

This run rebuilds the pipe from its floorplan to GDS and takes the top from a
new synthesis to its global route, after the changes that the first full
pass (r08 to r11) called for: the chunk cut of DR-13, the fixed outlines, the
clock trees rebuilt from their structure, a tie cell per pin, a buffer on
every port, a buffer tree for the scan enable, setup margins in every repair,
the pipe's SRAM straps and the top's pad lattice. The pipe ran at commit
919daef, the top's placement at fe6a98f and its tree and global route at
f1c528f (after two tree attempts, below), all at eight threads on this
machine. The top was not detail-routed in this run.

Chunk cut (DR-13)
-----------------

Index fetch now cuts the tail of an instance with an even chunk count into
two chunks of equal words (DR-13, reviewed by cases as DR-22 to DR-28 before
its RTL). The bench's runs, regenerated from the model, pass at both levels;
the fan reads 8.009 references a cycle over the bench's window (7.874
before) and the new five-instance fan 7.998 over whole instances, the
specification's steady bound. The top synthesizes to 54,435 cells (54,452
before).

Pipe
----

Placement (``place.tcl``): 31,418 cells, 4,083 flops, 26 clock gates cut
into 315 groups of at most 24 flops within 24 um (289 copies), 346 tie cells,
447 port buffers and a scan-enable tree of 303 buffers in three levels; setup
+19.4 ps on placement parasitics. The scan chains keep each group's flops
together, and scan shift of the six chains passes on the placed and on the
final database.

The tree (``cts.tcl``) is built from the clock port alone, with the gates and
the free registers as sinks. Late clock arrival at SS, placed database with
its tree, before and after (``reports/tree.txt``; r11's figures from the
same measurement on its tree database)::

  figure                         r11 tree      r12 tree
  registers, min to max (ps)     395 - 448     325 - 430
  registers, mean (ps)           about 415     383.9
  gated mean / free mean (ps)    418 / 402     384.5 / 367.6
  SRAM clock pins (ps)           430 - 486     341 - 402
  hold endpoints after the tree  2,531         506
  hold buffers of the tree stage 2,291         1,219
  setup / hold after repair      -3.9 / +8.6   +14.4 / +3.6

The tree stage's log was overwritten by an aborted rerun (below); the
figures above were read from it before.

Global route: no overflow (M2 39.8%, M5 15.8% after the SRAM straps), setup
-25.9 ps on route parasitics, +8.6 ps after repair, 39 hold buffers.
Detailed route: 5 passes, 14,576 -> 0 violations in 64 minutes, peak
17.4 GB. Extracted: setup -39.5 ps, hold -9.5 ps. The ECO (setup margin
5 ps, hold margin 8 ps): 34 cells added, 1,168 nets routed again in one try
(no DRT-1231 this time) in 33 minutes, 0 violations. Final extracted: setup
+6.86 ps, hold +5.44 ps (r11: -1.48 ps and +4.96 ps).

Whole sign-off run of the pipe, ``signoff run signoff/iw_pipe.toml -j 8``:
SIGNOFF FAIL, 25 checks pass (equivalence with the copied clock gates,
electrical with every port buffered, DRC, LVS, gatesim, mutants and the
rest). Failed or open::

  FAIL  slack    nothing fails under the pending row iw_pipe:slack:setup/func/SS: remove the row
  FAIL  clocks   slew/func/TT: 84.2 ps (at most 60), u_slots/u_close_registers/g_entry[0].entry[9]$_DFF_P_/CLK; 567 of 4083 pins over
  OPEN  ir       drop/VDD: 1.0209 % (at most 1), 7.15 mV at sramclkbuf_u_queue_g_bank__1___u_regfile_u_regfile (134.136, 112.59)
  FAIL  record   bench_cycles: 2261, recorded as 2405 ...; cell_area_um2: 4553.1, recorded as 4915

The slack row was removed and the figures recorded again (``--record``).
The clock slew comes from the gate copies, which kept the synthesized
ICGx2: with every gate of this routed database swapped to ICGx3 and timed on
its SPEF at TT, no register clock pin is over 60 ps (the 172 pins left over
are the gates' own clock pins, which the check does not judge). The
placement stage now places the gates as ICGx3 (``GATE_MASTER``); this is
not yet run through a route. The VDD drop sits on the north edge between
the index queue banks, above the last M6 strap.

At the 940 MHz revision's period, ``signoff run signoff/iw_pipe.toml
--only slack -D period=1064`` on the same database::

  fail setup/func/SS: -0.040138 ns (at least 0), u_queue/read_valid$_SDFF_PN0_/QN to u_match/group_hit[1]$_DFF_P_/D; 24 of 9281 endpoints miss

and hold +5.4 ps, with no SLVT cell in the pipe: the ECO of that revision
starts 40 ps short on the match loop.

Hold buffers in the routed pipe: 1,276 (4.0% of placed cells against 3%;
5,787 in r11). Of those inserted by the tree stage, the largest share sits
on the input ports: with the port's minimum input delay at 0 against the
mean register arrival, which sign-off times from a reference pin with 5%
OCV on the whole latency and no common path, a capture register at the mean
misses hold by about 35 ps at SS. The next tree hangs the input-port
registers' groups about one stage earlier, within the 55.6 ps port window.

One attempt at that was tried on the pipe's placement and tree (commit
60439e4, 4 threads, not kept): the input-port registers got clock groups of
their own, and the tree stage moved those gates one stage up the tree (24
clock pins). Hold endpoints after the tree rose from 506 to 636 and hold
buffers from 1,219 to 1,308: the same registers write the index queue's
register files, whose 50 ps input hold then failed instead (-49.9 ps at
``u_queue/g_bank[2].u_regfile/u_regfile/wdata_in[2]``), and 160 buffers
still sat behind the port buffers. The change was taken out again; an early
clock for the port registers has to leave their own SRAM writes alone.

Top
---

Placement: 55,929 cells, 11,987 flops, 125 clock gates cut into 982 groups
(857 copies), 1,283 tie cells (a TIELO had driven 582 pins), 893 port
buffers, a scan-enable tree of 1,207 buffers in five levels; setup +78.7 ps;
the floorplan check passes (utilization 49.2% at the floorplan, 49.9%
placed, both bank strips empty).

Tree, three attempts on the same placement:

1. The pipes' clock pins stayed on the net for the build. The builder put
   them on its macro tree, deep in the tree, and the top's tree script left
   them alone: pipe flops at 640 and 728 ps against the top registers'
   median of 510 ps, 2,542 hold endpoints, 10,835 hold buffers, setup
   -199 ps and hold -46 ps after repair. Stopped at global route.
2. The tree stage keeps hardened blocks' clock pins off the net for the
   build, as it does the SRAMs', and the top's tree script hangs each pipe
   on the free-tree net that brings its flops to the median (commit
   ba5b812). Pipe flops at 518 and 574 ps (the second pipe was hung from the
   first one's buffer); but the free-leaf balancing delayed nested leaves
   twice (a buffer that drives both registers and leaf buffers got five
   delay buffers and its leaves three more), free registers 131 ps after
   the gated ones: hold -336 ps before repair, -256 ps after 638 buffers.
3. Nested leaves are left out of that balancing and a pipe is not hung from
   the other pipe's buffer. Pipe flops at 518 ps both, target 509 ps; the
   clk registers at 490 to 540 ps (p10 to p90), gated 513 and free 523 ps;
   2,252 hold endpoints, 4,573 hold buffers (12,190 at r11's tree), setup
   +4.7 ps and hold +5.7 ps after repair.

Global route of the third tree: no overflow (M2 43.5%, M6 29.2%), setup
-143.4 ps on route parasitics, +8.6 ps after repair, 242 hold buffers before
the route; hold -40.4 ps left to the ECO on the routed top, as before. The
tree stage took 16 minutes and the global route 9.

Targets check at global route (``scripts/check_targets.py --stage grt``,
before the tree figures were limited to the clk registers): 11 met, 6
missed::

  FAIL  hold buffers of iw_pipe            1,258, 4.0% of its placed cells      at most 3%
  FAIL  hold buffers of ironwork_pa        5,493, 10.0% of its placed cells     at most 3%
  FAIL  register clock spread of iw_pipe   105.0 ps (325.1 to 430.1)            at most 100 ps
  PASS  gated and free registers of iw_pipe means 16.9 ps apart                 at most 50 ps
  PASS  mean register clock arrival of iw_pipe 383.9 ps                         at most 400 ps
  FAIL  register clock spread of ironwork_pa 461.4 ps (118.8 to 580.2)          at most 150 ps
  PASS  gated and free registers of ironwork_pa means 3.6 ps apart              at most 50 ps

The top's spread counted its reg_clk registers (119 ps); over the clk
registers alone it is 344.5 to 580.2 ps. Of the top's hold buffers, about
2,200 sit on input-port paths (384 right after the port buffers, most of the
rest in index fetch behind ``rdrsp_``), 777 on scan shift paths and 349 at
SRAM and pipe pins: the same input-port cause as in the pipe.

Power grids
-----------

The pipe's SRAMs get M5 straps of their own every 1.08 um; on r10's routed
pipe with its grid rebuilt this read 0.75% / 0.74% (1.22% / 1.25% before),
and r12's own route reads 1.02% / under 1.0%, worst on the north edge. The
top's pads stand in one 15 x 4 lattice that reaches every edge and corner,
with M8 and M9 at 5.4 um and M5 straps over the draw queue SRAMs; on r11's
routed top with its grid rebuilt: 1.24% / 1.61% (3.10% / 4.24% before). The
top has not been routed with it.

Pipe trial with the fixes, to global route
------------------------------------------

``make grt-pipe PIPE_BUILD=<scratch> PIPE_NETLIST=build/iw_pipe/synth.v`` at
commit 3b7da81 (eight threads): the gates placed as ICGx3 and the pipe grid
with the index queue pairs. Tree (late, SS): 328.7 to 398.6 ps, a spread of
69.9 ps (105.0 in r12), mean 374.8 ps, gated and free 4.7 ps apart; 494 hold
endpoints and 1,251 hold buffers after the tree, setup +2.3 ps and hold
+4.3 ps after its repair. Global route: no overflow; setup -53.6 ps before
repair, +10.2 ps after the setup repair and -15.2 ps at the end of the
stage, after its 25 hold buffers and legalization (r12: +8.6 ps). Not
routed; the clock slew at TT and the IR drop of this pipe are not measured.

What failed or was not run
--------------------------

- An edit of ``cts.tcl`` (commit ba5b812) changed the pipe's tree stamp while
  the pipe's route ran, and ``make grt-top`` began rebuilding the pipe's
  tree. It was stopped before it wrote the database, but it had overwritten
  the pipe's tree log. The edit does not change the pipe's tree (its only
  blocks are SRAMs, handled as before), so the stamp's date was set back by
  hand; the pipe's databases of this run come from commit 919daef.
- The top was not detail-routed, extracted or signed off in this run; its
  IR, routing, DRC and LVS rows stay at r11's figures.
- No flat timing and no scan shift on the top in this run.
- CI (``.ci/run`` in a fresh clone with an empty HOME) passed at commit
  3557c25 in 27 minutes and at commit 3b7da81 in 29 minutes.
