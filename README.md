Ironwork-PA
===========

Ironwork-PA is the vertex reuse and primitive assembly front end of one
shader-array cluster of a unified-shader GPU. It takes draws from the command
processor, reads their index buffers from L2, expands strips, fans and lists
into triangle order, removes repeated vertices in two identical reuse pipes,
launches vertex waves to shader dispatch and sends triangle records to setup
in API order. It is built in ASAP7 for 900 MHz, with the RTL pipelined for the
940 MHz ECO revision. The design has two levels: the hardened reuse pipe
`iw_pipe`, placed twice, and the top `ironwork_pa`, with 18 SRAMs in all.

![Placed top level](doc/images/ironwork_pa_place.png)

*The placed top (run r22), layers M1 to M4 only: `u_pipe0` (R0) and
`u_pipe1` (MY) as blocks along the north, the fenced clock and register
channel between them, the top's logic in the south band under the power
straps, the two read-return banks symmetric about the centre with their pins
facing it and the strips in front of their read-data pins cleared of rows,
and the draw queues' two small SRAMs in the south-west corner.
Made by `make picture`.*

![Routed top](doc/images/ironwork_pa_route.png)

*The final 900 MHz top of run r23 after its four ECO rounds (the fourth
changes nothing), layers M1 to M4: the
pipes as blocks, the clock and register channel between them, the south
band's routing and the read-return banks, routed with no violation. Made by
`make picture-route` from `build/ironwork_pa/final.def`.*

Status
------

**On the repaired RTL (commit d9f3cfb) the pipe is signed off at both clocks
and the top is not signed off: its sign-off runs end SIGNOFF OPEN at both
clocks with one open item, ir, which is listed as a fault of the tool.** The
figures below come from runs r22 and r23 (`runs/`), on one build folder:
r22 built both levels from synthesis in an empty build folder, and after
commit b94de3c built the top's clock tree with leaves of at most 12 sinks,
routed the top again from its tree; r23 ran the top's four ECO rounds, its
sign-off runs, the 940 MHz rounds and the hand-off on that route. The
figures of the top's 900 MHz sign-off run are recorded in `runs/signoff.csv`
by r23's run with `--record`, and those of the 940 MHz top by its run
with `--record` after its last step, both committed with this README. The
900 MHz databases are built by the flow of commit b94de3c, and the 940 MHz
top's by that of commit 6cc6ce2 (the pipe's 940 MHz round is unchanged
since r22). The pipe's RTL is unchanged, and its rebuilt databases read
every recorded figure of the pipe again (SIGNOFF PASS at 900 MHz, 28
checks, and at 940 MHz, 29 checks, in r22 and again in r23).

The 900 MHz top's whole sign-off run ends SIGNOFF OPEN: 28 checks pass, the
slack (setup +16.4 ps, hold +4.1 ps), electrical, clocks (57.9 ps at TT),
DRC and LVS items among them, and only ir is open. The ir item reads
VDD 1.72% at the one node where the analysis draws each pipe's whole
current; it is listed in `signoff/pending` with a reason that starts with
'tool:', and our own check, which spreads that current along the pipes'
supply stripes, stands in and passes (VDD 0.72%, VSS 1.44%).
The 940 MHz top, made by two ECO rounds and three Vt swaps for flat
timing from the top after its third 900 MHz round, ends SIGNOFF OPEN the
same way: 29 checks pass, slack (setup +10.1 ps, hold +4.0 ps at
1.064 ns), electrical and frozen among them, and only ir is open (VDD
1.77% at the same node; own check VDD 0.75%, VSS 1.48%).

The layout of commit 4d5347e (runs r13 to r21), whose RTL precedes the
repairs, is superseded. Its figures stay in its run records and in Release
1.0 below.

Netlist freeze: the 900 MHz revision is frozen at the final databases of run
r23 (the flow of commit b94de3c). Outline, pins, macro placement, power grid
and clock tree are fixed from them; the 940 MHz revision is made from the
top's database after its third ECO round and from the pipe's final database
by timing ECO alone (`eco/`). The top's fourth round finds flat timing met
on this layout and changes nothing.

RTL freeze: the RTL of commit 9379378 is frozen, and an RTL change needs a
reason from a report, a review or a failing test. Three changes since:
commit 387c61a drives `reg_ack` from its register alone (run r08), commit
9bcbf1a cuts the tail of an instance with an even chunk count into two
chunks of equal words (DR-13: the fan read 7.874 references a cycle against
8.0), and commit d9f3cfb keeps `CONTROL`, `SETUP_SLOTS` and `LIVE_BATCHES`
through a reset of one domain alone, keeps the register port's request
fields from loading in reset, and counts `REQUESTS` at their transfer on
`rdreq_`. The bench runs `setup_slots_reset`, `live_batches_reset`,
`control_reset`, `configuration_reset`, `short_register_reset` and
`requests_taken` fail on the RTL before d9f3cfb and pass on it. That rule was worked through by cases, independently of its author,
before its RTL (DR-22 to DR-28), and the reference model and the Murphi
models follow it. The outline is fixed:

| level | die (um) | area (um2) | utilization at the floorplan |
|---|---|---|---|
| `iw_pipe` | 173.988 x 115.290 | 20,059 | 49.9% |
| `ironwork_pa` | 361.692 x 179.820 (2.01:1) | 65,040 | 49.2%, the pipes by their contents |

Closed:

- Specification with the corrected planned size (30,300 placed cells a
  pipe, 52,400 at the top, 113,000 in all, by unit with reasons), the
  clock tree targets and their reasons, interface, pipe ports, floorplan and
  integration notes (pad pattern and current per rail, what each revision
  hands over), chunk-protocol note and the design review (DR-1 to DR-28) in
  `doc/`.
- Reference model and self-test; Murphi models of the chunk protocol with the
  new cut (`make model`: 20 configurations pass, the planted faults show
  their counterexamples). Self-checking testbench with 12 runs; the chunk
  edges of its cases come from the model's cut, and counterexamples 6 and 7
  and a five-instance fan are runs of their own. Bench, coverage (100% of
  lines at both levels) and mutants pass at both levels.
- Our own floorplan, grid, scan, placement, tree, routing, extraction, ECO,
  GDS, view and hand-off stages at both levels (`flow/`).
- The pipe at 900 MHz: SIGNOFF PASS, 28 checks (r13, and again on the
  databases rebuilt in r22). Setup +13.9 ps and hold +3.3 ps extracted
  after two ECO rounds, clock slew 57.7 ps at TT, IR drop 0.656% / 0.481%
  against 1.0%, DRC, LVS (traced; ASAP7 has no deck), equivalence,
  electrical, crossings, gate simulation and the rest. Tree 328.7 to
  398.6 ps, hold met with 770 HB delay cells (2.5%).
- The pipe at 940 MHz: SIGNOFF PASS of `signoff/iw_pipe_940.toml`, 29
  checks, the frozen items kept. One round of 78 Vt swaps and 2 resized
  cells: setup +8.55 ps at 1.064 ns, hold +3.79 ps, 0.25% of instances
  touched counting both copies, SLVT 0.29%.
- The top's tree (commit b94de3c, r22): leaves of at most 12 sinks; clk
  registers 456.3 to 547.5 ps (91.2 ps against 150), gated and free means
  15.2 ps apart; no clock pin over 58.2 ps at TT by the placement estimate.
- The top's route and ECO (r22, r23): detailed route clean in eight passes,
  four ECO rounds, the first three each routed clean (the second in its
  second try), the fourth making no change. Extracted setup -18.99 ->
  +16.36 ps and hold -2.79 -> +4.14 ps. The second round splits 9 clock
  leaves and sizes clock drivers until no clock pin reads over 55.2 ps at
  TT (`flow/scripts/eco_clock.tcl`); the third judges the extracted nets'
  slew by the timer, since `repair_design` judges them by wire load models,
  and gives hold repair a margin on the paths that the pipes launch
  (`flow/scripts/eco_margins.tcl`). LVS passes with the pipe's via cells
  renamed before the stream merges them (`scripts/prefix_vias.py`).
- Flat timing across both final netlists (`make flat-timing`), which
  budgets the ports from the mean clock arrival of all registers, the
  pipes' included: met in both modes at SS and FF (func setup +12.2 ps at
  SS, hold +4.8 ps at SS and +3.7 ps at FF), so the fourth round
  (`flow/scripts/eco_top4.tcl`) swaps nothing. At 940 MHz flat timing is met after the 940 MHz
  rounds' Vt swaps (`make flat-timing-940`: setup +5.6 ps at SS, hold
  +4.0 ps at FF).
- The pipe port registers' clk arrival: 54.8 ps from their mean against
  55.6 ps, and the levels' clk insertion means 51.6 ps apart against 55.6 ps
  (`make check-targets`, r23).
- Scan shift through all 16 chains of the final top with the final pipes
  and through the pipe's 6 chains; the four-state reset simulation.
- Own checks, each seen to fail on a broken input: scan shift, four-state
  simulation, flat timing, the targets check, the hand-off check
  (`scripts/check_handoff.py`) and the top's IR drop with the pipes' current
  spread along their supply stripes (`make ir-spread-top`).

Open (rows in `signoff/pending`, details in `runs/`):

- Top IR drop: sign-off's analysis draws each pipe's whole 62 mA at one node
  tied to the middle of each of its supply stripes and reads VDD 1.72%
  against 1.5% there (1.77% at 940 MHz). This is listed as a fault of the
  tool; our own check with the current spread along the stripes stands in
  and reads VDD 0.72% and VSS 1.44% on the final 900 MHz top of r23, and
  VDD 0.75% and VSS 1.48% on the 940 MHz top (`make ir-spread-top`,
  `doc/floorplan.rst`).
- Top hold cells 1,685, 3.1% of its 55,092 placed cells against 3% (r23
  `make check-targets`): 1,446 from the tree stage, 36 from global route,
  4, 172 and 27 from the first three ECO rounds (the second round's 172
  follow its 9 clock leaf splits and the SDC read again after the wires).
  Earlier attempts: r12's three trees and r13's tree (2,480 cells, 4.5%,
  on the earlier layout), and r22's tree with leaves of 24 (2,606 at the
  tree stage alone). The cause that stays is the input ports, whose
  minimum input delay of 0 is counted from the mean register arrival while
  sign-off times the capture with 5% OCV on the whole latency. The tree is
  fixed by the netlist freeze.
- A weakness of the top's 940 MHz rounds (r23; the revision's timing is
  met): setup -30.64 ps at 1.064 ns before them. The first round's estimate
  read +10.14 ps, but after its route
  extraction read -10.40 ps, with 18 pins at FF up to 323.5 ps against
  320 ps, all loads of one net of 123 loads (`g_lane[1].u_expander/net8402`)
  whose far loads see about 300 ps at SS. Reading the extracted SPEF again
  after the repair did not change the estimate, and the cause of the 20.5 ps
  gap was not found. The second round, the same script on the first's
  extracted database, sizes that net's driver and puts a tree of 8 buffers
  over its loads: setup +10.14 ps, hold +4.01 ps extracted. Flat timing
  then read setup -11.3 ps at SS on the `draw_valid` input path, and the
  fourth 900 MHz round's script at 1064 ps swaps three cells to SLVT
  without a route (flat setup +5.6 ps by its estimate). In all 56 of the
  top's instances are touched (0.18% of the block with the pipe counted
  twice), SLVT 0.21% of the block. The first round's setup repair runs without
  buffering, since its rebuffer move stopped the round with an error on the
  routed top (RSZ-0074, a net whose global route reached 1 of its 4 pins).
- `make signoff` as one command has not run to its end on this layout. In
  r23 its first two steps ran at 80b68d0 on r22's build folder; the top's
  940 MHz round stopped in its setup repair (RSZ-0074, above), the 940 MHz
  chain was run again by hand after commits f46ae29, d57d025 and 6cc6ce2, and the
  target's last step was stopped while its 900 MHz hand-off ran, so that
  two makes would not build the 940 MHz databases at once. Its last whole
  run, r21 (layout of commit 4d5347e, one command from an empty build
  folder), took 5 h 0 min with 43.5 GB of 48.3 GB in use at its peak, so
  the target needs the machine to itself.
- ECO routes: the first try of a route can stop on a pin without an access
  point (DRT-1231, at scan flop pins); the route then frees that net and
  tries again, up to four tries. In r23 the top's second 900 MHz round
  and the 940 MHz first round needed a second try. The cause was not found.
- Mutants: survivors top 23 and 104 and pipe 96, argued equivalent in
  `signoff/pending`.
- The fan goal is read over the bench's window (8.009); over whole instances
  the fan reads 7.998, the specification's steady bound for this shape.

Targets and measured results
----------------------------

| target | specification | measured | source |
|---|---|---|---|
| strip references a cycle | at least 8.0 | 8.007 | bench `test=strip` (r12, recorded again in r14 and r23) |
| fan references a cycle | at least 8.0 | 8.009 over the window, 7.998 over whole instances (7.874 before DR-13) | bench `test=fan`, `fan_instances` (r12) |
| short even-count strip references a cycle (272 16-bit indices, 100 instances) | 7.50 within 0.02 | 7.500 | bench `test=short_strip` |
| list references a cycle (no reuse) | at least 4.0 | 4.133 | bench `test=list` (r23 record) |
| slot-map schedule, writes and reads sharing the port / writes alone | 4.0 within 0.1 / above 4.1, at most 8.2 | 4.000 / 6.000 | bench `test=slot_schedule` (r23 record) |
| first triangle latency | at most 18 cycles from a response whose word finds its expander lane idle | 14 | bench `test=latency` (r23 record) |
| pipe setup / hold WNS at 1.111 ns (SS; SS, TT, FF) | met | +13.9 / +3.3 ps | r13 sign-off, read again in r22 and r23 |
| pipe setup / hold WNS at 1.064 ns | met | +8.55 / +3.79 ps | `signoff/iw_pipe_940.toml` (r14; r22 and r23 again) |
| pipe instances touched by the 940 MHz rounds (both copies) | at most 5% | 0.25% (80 a copy: 78 Vt swaps, 2 resized) | `runs/eco940_iw_pipe_r1.txt` |
| pipe clock slew at TT | at most 60 ps | 57.7 ps | r13 sign-off |
| pipe static IR drop | 1.0% | 0.656% VDD, 0.481% VSS | r13 sign-off |
| pipe hold cells | at most 3% of placed cells | 770, 2.5% | r23 `make check-targets` |
| pipe register clock arrival (SS, late) | mean at most 400 ps, spread at most 100 ps, gated and free within 50 ps | mean 374.8, spread 69.9, 4.7 apart | r23 `make check-targets` |
| top setup / hold WNS at 1.111 ns | met | sign-off +16.4 / +4.1 ps (extraction +16.36 / +4.14 ps) | r23 sign-off |
| top router violations | 0 | 0 (detailed route and the three ECO routes) | r22, r23 |
| top clock slew at TT | at most 60 ps | 57.9 ps | r23 sign-off |
| top slew at every pin | at most 0.32 ns | passes at SS, TT and FF | r23 sign-off |
| top static IR drop | 1.5% | sign-off VDD 1.72% at a pipe's draw node, VSS 1.435% passes; spread along the pipes' stripes 0.72% / 1.44% | r23 sign-off, `make ir-spread-top` |
| top hold cells | at most 3% of placed cells | 1,685, 3.1% | r23 `make check-targets` |
| top clk register arrival (SS, late) | spread at most 150 ps, gated and free within 50 ps | 456.3 to 547.5 ps (91.2), 15.2 apart | r23 `make check-targets` |
| clk insertion across levels | means within 55.6 ps | 51.6 ps (top 438, pipes 489 and 490, SRAMs 474 ps) | r23 `make check-targets` |
| pipe port registers' clk arrival | within 55.6 ps of the mean | 54.8 ps | r23 `make check-targets` |
| flat timing across levels (func SS / FF) | met | 900 MHz: setup +12.2 / +247.1 ps, hold +4.8 / +3.7 ps; 940 MHz: setup +5.6 / +225.3 ps, hold +4.6 / +4.0 ps | r23 `make flat-timing`, `make flat-timing-940` |
| scan shift through all chains | passes | top's 16 chains with the pipes and the pipe's 6 pass | r23, r22 |
| SLVT share of cells | at most 28% | 900 MHz: pipe 0.1%, top 0.0%; 940 MHz: pipe 0.29%, top 0.12%, block 0.21% | r23 `make check-targets`, `runs/eco940_ironwork_pa_r1.txt` (fill, decap and tap cells left out) |
| placed cells | about 113,000 (corrected plan) | 117,376 (pipe 31,142 twice, top 55,092), 1.04 times the plan; 122,720 with trees and hold cells | r23 `make check-targets` |
| SRAMs | 18 | 18 | netlists |
| sign-off, 900 MHz | SIGNOFF PASS at both levels | pipe: SIGNOFF PASS (28 checks); top: SIGNOFF OPEN (28 checks pass; ir open, a tool row) | r23 |
| top setup / hold WNS at 1.064 ns | met | sign-off +10.1 / +4.0 ps (extraction +10.14 / +4.01 ps), after two rounds and three Vt swaps | r23 940 MHz rounds |
| block instances touched by the 940 MHz rounds | at most 5% | 0.18% (pipe 80 a copy, top 56: 8 added, 48 resized) | `runs/eco940_ironwork_pa_r1.txt`, r23 |
| sign-off, 940 MHz | SIGNOFF PASS at both levels | pipe: SIGNOFF PASS (29 checks); top: SIGNOFF OPEN (29 checks pass; ir open, a tool row) | r23 |
| `make signoff` from a clean checkout, both revisions with hand-off | within 6 hours on this machine | not run as one command on this layout (r23 ran its parts); 5 h 0 min as one command from an empty build folder on the layout of commit 4d5347e, peak memory 43.5 GB of 48.3 GB | r21, r23 |

Releases
--------

Release 1.1 is the commit that records the top's sign-off figures of run
r23 in `runs/signoff.csv`, with this README, which gives them.
Its RTL is that of commit d9f3cfb. It is not signed off: the top's sign-off
runs end SIGNOFF OPEN at both clocks, with one open item, ir, which is
listed as a fault of the tool.

| revision | `iw_pipe` | `ironwork_pa` |
|---|---|---|
| 900 MHz (1.111 ns), ships with the first stepping | SIGNOFF PASS (28 checks; r22, r23) | SIGNOFF OPEN (r23, four ECO rounds, the fourth changing nothing): 28 checks pass; ir open (tool row; own check VDD 0.72%, VSS 1.44%) |
| 940 MHz (1.064 ns), ECO of the 900 MHz databases | SIGNOFF PASS (29 checks; one round, 0.25% touched, SLVT 0.29%) | SIGNOFF OPEN (r23, two rounds and three Vt swaps on the top after its third 900 MHz round, 0.18% of the block touched, SLVT 0.21%): 29 checks pass; ir open (tool row) |

The other open items are listed under Status with their figures: the top's
hold cells (3.1% against 3%), `make signoff` not run as one command on this
layout, the ECO routes' second tries and the argued mutant survivors.
`make handoff` built both hand-off folders (`build/handoff/900/`,
`build/handoff/940/`) from r23's final databases; their checks passed
(67 and 73 items).

Release 1.0 is commit 38482e1 (run r15), on the layout of commit 4d5347e,
whose RTL precedes the repairs of commit d9f3cfb. It was not signed off
either: the top's sign-off runs ended SIGNOFF OPEN at both clocks with ir
alone.

Repository
----------

| path | contents |
|---|---|
| `doc/` | specification, interface, pipe ports, floorplan, chunk protocol, design review, integration notes |
| `rtl/` | `common/` wrappers, `pipe/` the partition, `top/` the top level |
| `macros/models/` | simulation models of the SRAM masters, pins as in their LEFs |
| `tb/`, `tests/` | top-level testbench, generated cases (`tests/gen_cases.py`) |
| `model/` | reference model, its self-test, Murphi models (`model/murphi/`) |
| `sdc/` | constraints by level and mode |
| `flow/` | synthesis configuration, our own OpenROAD stages and the hand-off (`flow/handoff/`) |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | the run table and a record of each run that decided something |
| `scripts/` | own checks, content stamps and the layout picture |

Tools and commands
------------------

The project needs the installed `signoff` command (its sign-off), OpenROAD,
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with
read_slang, Verilator, Icarus Verilog and KLayout. `make model` also needs
rumur (`apt-get install rumur`).

- `make ci` is the test command: model self-test, `signoff run --only
  lock,design,bench,mutants` and `--only coverage` at both levels, synthesis
  of both levels, the pipe through placement, `signoff run --early` on both
  levels, the floorplan check, the pipe's scan shift on its placed netlist and
  the four-state reset simulation. `.ci/run` calls it.
- `make signoff` builds both revisions from a clean checkout: both levels of
  the 900 MHz revision to GDS, the top's four ECO rounds included, and the
  940 MHz rounds on them; it runs `signoff run` on all four configurations
  (both levels, both revisions), `make ir-spread-top`, flat timing of both
  revisions (`make flat-timing`, `make flat-timing-940`), the targets check (`make check-targets`), scan shift
  through every chain at both levels, the four-state simulation and the
  hand-off (`make handoff`). The pipe's chain and runs go beside the top's
  chain, and the top's two sign-off runs side by side. It fails if any of
  them does; a SIGNOFF OPEN verdict ends `signoff run` with status 0, so the
  verdicts are read from its reports.
- `make release` runs the 940 MHz rounds and their sign-off runs
  (`make signoff940`) and then the hand-off of both revisions on a build
  folder that holds the 900 MHz databases.
- `make handoff` writes each revision's hand-off (GDS, LEF, Liberty per
  corner, netlists, SPEF, resolved SDC by mode and timing reports, with the
  ECO scripts for 940 MHz) into `build/handoff/900/` and
  `build/handoff/940/` from the final databases, without running a stage,
  and checks each folder (`scripts/check_handoff.py`). The contents are
  described in `doc/integration.rst`.
- `make model` runs the Murphi models (outside CI).
- `make cases` regenerates `tests/cases/` from the reference model.
- Stage by stage under `build/`: `make synth-pipe place-pipe cts-pipe
  grt-pipe route-pipe views-pipe`, then `make place-top cts-top grt-top
  route-top`. A stage runs again only when its input database, or the content
  of its scripts, constraints or settings, changes. `make eco-pipe` runs the
  pipe's timing ECO, two rounds on its routed database
  (`build/iw_pipe/route.odb`), into its final database; `make eco-top` runs
  the top's four rounds on its routed database (`build/ironwork_pa/route.odb`;
  the second to fourth by `flow/scripts/eco_top.tcl`, `eco_top3.tcl` and
  `eco_top4.tcl`, the second and third judging clock pins at TT with
  `eco_clock.tcl`, the fourth a Vt swap list from flat timing applied without
  a route), and both ECOs are part of `route-pipe` and `route-top`.
  `eco/retired/eco_top_r14.tcl`, outside the build and CI, is the second
  round for the layout of runs r14 to r21, which names the two clock drivers
  that it sizes; it runs at commit 4d5347e.
- `make ir-spread-top` repeats sign-off's IR analysis of the final top with
  each pipe's current spread along its supply stripes (see Status).
- `signoff run signoff/LEVEL.toml --only slack -D period=1064 --out DIR`
  times a level's database at the 940 MHz revision's period.
- `make eco940-pipe` and `make eco940-top` run the 940 MHz ECO rounds
  (`eco/`) on the frozen databases into `build/iw_pipe_940/` and
  `build/ironwork_pa_940/` (the top runs its round script twice, the
  second time on the first's routed and extracted database in
  `build/ironwork_pa_940/r1/`, and then the fourth 900 MHz round's Vt swaps
  for flat timing at 1064 ps on the second's, `build/ironwork_pa_940/r2/`,
  listed in `runs/eco940_top_swaps.txt`), and count what they changed
  (`scripts/eco_count.py`); `make signoff940` signs both off with
  `signoff/iw_pipe_940.toml` and `signoff/ironwork_pa_940.toml`. The rounds
  are described in `doc/floorplan.rst`.
- Diagnostics: `flow/scripts/grt_probe.tcl` (a short global route of a
  placed database) with `scripts/congestion_map.py` (its overflow by layer
  and tile, and a heat map).
