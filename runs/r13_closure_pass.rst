Closure pass: both levels rebuilt from a clean build folder with the new trees, hold cells and grids
====================================================================================================

Both levels were rebuilt from synthesis in an empty build folder at commit
9eed538 (the pipe) and 798ae8c (the top's chain from its detailed route on;
the stages before it ran at 9eed538 with the same scripts), at eight threads
a level on this machine, the two levels side by side. The changes since r12
that this run is the first to route:

- Placement places every clock gate copy as ICGx3 (r12's routed pipe had
  84.2 ps of clock slew behind ICGx2 copies).
- Hold is repaired with the HB delay cells (HB1xp67 to HB4xp67) and the
  plain buffers barred (``flow/scripts/hold.tcl``), in the tree, global-route
  and ECO stages of both levels.
- The pipe's grid adds an M5 pair in front of each index queue bank.
- The top's tree script gives registers on nets that also drive tree buffers
  a leaf buffer of their own and balances them with the free leaves, and its
  gate tolerance is half a stage (18 ps).
- The top's draw queue SRAMs get M6 straps every 1.08 um and two M7 pairs of
  their own up to the M8 mesh (their current had climbed from M5 to M6
  through 12 to 18 two-cut V5 vias under the core's straps).
- The top's ECO round is part of its chain (route, extraction, ECO, route of
  what it changed, extraction, GDS), as the pipe's has been since r10.

Pipe
----

The pipe's stages reproduce the trial of r12 (same commit scripts, eight
threads) figure for figure up to the global route.

Tree, late clock arrival at SS on the placed database with its tree
(``reports/tree.txt``)::

  figure                          r12 tree      r13 tree
  registers, min to max (ps)      325 - 430     328.7 - 398.6
  registers, mean (ps)            383.9         374.8
  gated mean / free mean (ps)     384.5 / 367.6 375.0 / 370.3
  SRAM clock pins (ps)            341 - 402     325.1 - 401.5
  hold cells of the tree stage    1,219 BUFx2   699 HB
  setup / hold after repair       +14.4 / +3.6  +2.12 / +4.50

Global route: no overflow; setup -50.88 ps on route parasitics before
repair, +2.58 ps after, hold +2.03 ps with 15 more hold cells.

Detailed route: 7 passes, 14,624 -> 3,211 -> 2,461 -> 80 -> 2 -> 2 -> 0
violations, 67.5 minutes, peak 17.4 GB (r12: 5 passes, 64 minutes).

Extracted before the ECO: setup -52.28 ps (TNS -169.7 ps, 9 endpoints),
hold -2.61 ps (47 endpoints). The ECO (setup margin 5 ps, hold margin 8 ps)
resized 20 cells (18 of them Vt swaps) and added 40 (19 hold cells); its
estimate after the repairs was +12.10 ps / +8.19 ps, and 1,758 nets were
routed again (4,610 -> 0 in 7 passes, 37 minutes, one try). Extracted after
it: setup +13.69 ps, hold -1.56 ps at FF, and sign-off's slack item failed on
that one endpoint in both modes::

  fail hold/func/FF: -0.001562 ns (at least 0), u_queue/input_group[54]$_DFF_P_/QN
       to u_queue/g_bank[0].u_regfile/u_regfile/wdata_in[54]; 1 of 9281 endpoints miss

The path is a placement buffer into the index queue register file's write
data, whose 50 ps hold the SRAM's own clock (206 ps at FF, 40 ps after its
writer) makes long. The round had judged it on the routed wires before its
own route, and the route of 1,758 nets around the new cells took back
9.7 ps of it. The pipe's ECO now runs a second round with the same script
and settings on the first round's extracted database (commit cff6b98): 20
hold endpoints, 16 hold cells, 814 nets routed again, 0 violations in
34 minutes. Final extracted: setup +13.88 ps, hold +3.35 ps.

Top
---

Placement: 55,961 cells, 11,987 flops, 990 clock gates and copies, 4,263
buffers, no SLVT; setup +66.4 ps on placement parasitics.

Tree, late clock arrival of the clk registers at SS on the placed database
with its tree (``reports/tree.txt``)::

  figure                          r12 tree (third)   r13 tree
  registers, min to max (ps)      344.5 - 580.2      430.7 - 526.4
  registers, p10 to p90 (ps)      490 - 540          451.4 - 501.7
  registers, mean (ps)            about 510          480.8
  gated mean / free mean (ps)     513 / 523          481.3 / 466.1
  SRAM clock pins (ps)            -                  216.9 - 531.9
  hold endpoints after the tree   2,252              1,759 (worst -90.4 ps)
  hold cells of the tree stage    4,573 BUFx2        2,183 HB
  setup / hold after repair       +4.7 / +5.7        +11.69 / +6.79

The spread of 95.7 ps meets the specification's 150 ps; r12's 235.7 ps came
from registers on nets that also drove tree buffers, which now get a leaf
buffer of their own and join the free-leaf balancing.

Global route: no overflow (M2 43.1%, M6 29.3%, M7 0.9%). On route
parasitics, setup -90.04 ps before repair and -28.78 ps after it (TNS
-39.8 ps), hold -42.36 ps, left to the ECO on the routed top as before; 190
hold cells before the route. The worst setup path, read on the global-route
database with placement parasitics (-19.5 ps there), runs from the core reset
synchronizer's last stage (``u_core_reset/stage2``, clocked at 478 ps behind
two balancing buffers) through the placement's reset fan-out buffers (BUFx2
and BUFx3 with 24 and 33 loads, 122 to 160 ps of slew) to the enable of a
clock gate copy of ``u_fetch/g_pipe[1].u_chunks/u_head_gate`` (clocked at
335 ps, with 73 ps of gate setup). The ECO resizes that fan-out on the
routed database.

Detailed route (``drt_top.tcl``, the pass bound of 20 not reached): 8 passes,
23,905 -> 4,187 -> 3,303 -> 155 -> 48 -> 11 -> 11 -> 0 violations, 1 h 52 min,
peak 26.8 GB (r11: 28,495 -> 21 in 21 passes, 3 h 53 min). The banks' pin
corners, cleared of rows in r12, routed clean.

Extracted, before the ECO (``reports/route.rpt``): setup -25.37 ps, hold
-28.22 ps, TNS -62.5 ps (r11: -27.3 ps and -69.1 ps on 834 endpoints). The
ECO round (``eco.tcl``, setup and hold margins 5 ps, timed against the pipe's
views of its first ECO round, which differ from the final ones by about
0.1 ps on the port arcs) added 74 cells (63 hold cells, 11 buffers) and
resized 4; its estimate after the repairs was +5.06 ps / +5.16 ps, and 2,705
nets lost their wires.

The ECO's route did not finish. Its first try stopped after 23 minutes in
its first pass::

  [ERROR DRT-1231] Pin u_fetch/g_pipe\[0\].u_bank/word_data\[178\]$_DFF_P_/SE does not have access point

and its second, with that pin's net (``scan_enable_tree_1_213_net``) freed,
after an hour in its third pass (8,815 -> 574 violations)::

  [ERROR DRT-1231] Pin g_lane\[1\].u_expander/current_word\[17\]$_DFF_P_/SE does not have access point

Both are SE pins of scan flops on scan-enable tree nets that the round did
not touch, as in the pipe's ECO of r10. The third try, with both nets freed,
was still running when this run was recorded, so the top has no final database
of r13. Each try routes from the ECO's database again and costs about an
hour at this size, so freeing one net a try does not scale to the top: the
next step is to find why untouched SE pins lose their access points and to
free such nets in the first try. The first flop stands at (130.46, 20.79) um
in front of the west read-return bank, with 19 HB4xp67 hold cells of the
bank's SRAM inputs within 4 um; its SE net kept its wire through the round.
The round's 1 um neighbour reach in ``eco.tcl`` frees the nets of cells
beside a new cell, but not the nets whose old wires pass over the place
where a new cell lands.

What failed or was not run
--------------------------

- The top's ECO route (above), and with it the top's extraction after the
  ECO, GDS, whole sign-off run, flat timing, scan shift and targets check.
  The top's rows in ``signoff/pending`` say where each stands.
- ``make signoff`` from a clean checkout was not run as one command; the
  stages ran as separate make calls in the order it uses, so its wall time
  is not known. The pipe's chain to its sign-off took from 12:01 to 16:59
  with the top's chain beside it on the same machine.
- The top's extraction and ECO were started with the pipe's first-round
  views held as up to date (``make -o``), so that they need not wait for
  the pipe's second round; a clean build runs them against the final views.
- A probe of the top's IR drop on its placed database failed: sign-off's IR
  item extracts the routed wires and found none. The new draw queue SRAM
  straps were judged on the routed top instead (below).

The routed top before its ECO
-----------------------------

``signoff run`` with the top's configuration pointed at ``route.odb``
(``--only ir,clocks,electrical,slack``, a scratch copy of the configuration
that differs only in ``files.odb``)::

  OPEN  slack       setup/func/SS: -26.6 ps, rdrsp_valid to u_fetch/u_steer/u_input_gate/u_icg_22/ENA; 21 endpoints
                    hold/func/SS: -28.2 ps, u_merge/u_rec1_skid/spare_valid to out_data[101]; 6 endpoints (TT -13.8, FF -8.1)
  OPEN  electrical  slew/func/SS: 81 pins over 0.32 ns, worst u_regs/_2031_/Y 0.3615 ns (r11: 1,117 to 1,143 a corner)
  OPEN  ir          drop/VDD: 1.7167 % (at most 1.5), 12 mV at u_pipe0 (88.098, 118.845); VSS passes

The VSS drop is 10.0 mV (1.43%) at the draw queue SRAM, 11.3 mV before its
own M6 and M7 straps. The VDD figure sits at the point where the analysis
draws the whole current of ``u_pipe0`` (43.6 mW, the pipe's own sign-off
figure, 62 mA); the top's own cells drop at most 3.7 mV. Whether one point
stands for the pipe's 21 M6 supply pin shapes is not yet checked. The
clocks item had not ended when this run was recorded.

CI (``.ci/run`` in a fresh clone with an empty HOME) passed at commit
054658e in 38 minutes, beside the top's ECO route and a sign-off probe on
this machine; the later commits of this run change only records, documents,
the pending rows' text and the routed picture.
