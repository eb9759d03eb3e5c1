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

*The placed top (run r12), layers M1 to M4 only: `u_pipe0` (R0) and
`u_pipe1` (MY) as blocks along the north, the fenced clock and register
channel between them, the top's logic in the south band under the power
straps, the two read-return banks symmetric about the centre with their pins
facing it and the strips in front of their read-data pins cleared of rows,
and the draw queues' two small SRAMs in the south-west corner.
Made by `make picture`.*

![Routed top](doc/images/ironwork_pa_route.png)

*The final top of run r14 after its two ECO rounds, layers M1 to M4: the
pipes as blocks, the clock and register channel between them, the south
band's routing and the read-return banks, routed with no violation. Made by
`make picture-route` from `build/ironwork_pa/final.def`.*

Status
------

**The pipe is signed off at both clocks; the top is not signed off.** The
figures below come from runs r13 and r14 (`runs/`). The pipe's databases of
the 900 MHz revision are those of commit cff6b98 (SIGNOFF PASS, recorded at
618c595), its 940 MHz round is that of commit 2f9695a (SIGNOFF PASS, recorded
at b67476a), and the top's final database is that of commit 3a05d6d (its sign-off figures recorded at e7d7b4e, the 940 MHz top's at f067f50).

The top's whole sign-off run of r14 ends SIGNOFF OPEN: every check passes
except ir and electrical, both on the pending list. The ir item is a fault of
the tool at the pipes' supply pins, and our own check stands in and passes;
the electrical item is the slew of 15 pins, up to 3.7 ps over 0.32 ns. The
940 MHz top ends SIGNOFF OPEN the same way (28 checks pass; its slack and
frozen items pass at 1.064 ns).

Netlist freeze: the 900 MHz revision is frozen at those databases. Outline,
pins, macro placement, power grid and clock tree are fixed from them, and
the 940 MHz revision is made from them by timing ECO alone (`eco/`). The
frozen top still has the open items below.

RTL freeze: the RTL of commit 9379378 is frozen, and an RTL change needs a
reason from a report, a review or a failing test. Two changes since: commit
387c61a drives `reg_ack` from its register alone (run r08), and commit
9bcbf1a cuts the tail of an instance with an even chunk count into two
chunks of equal words (DR-13: the fan read 7.874 references a cycle against
8.0). That rule was worked through by cases, independently of its author,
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
- The pipe at 900 MHz (r13): SIGNOFF PASS, 28 checks. Setup +13.9 ps and
  hold +3.3 ps extracted after two ECO rounds, clock slew 57.7 ps at TT, IR
  drop 0.656% / 0.481% against 1.0%, DRC, LVS (traced; ASAP7 has no deck),
  equivalence, electrical, crossings, gate simulation and the rest. Tree
  328.7 to 398.6 ps, hold met with 770 HB delay cells (2.5%).
- The pipe at 940 MHz (r14): SIGNOFF PASS of `signoff/iw_pipe_940.toml`, 29
  checks, the frozen items kept. One round of 78 Vt swaps and 2 resized
  cells: setup +8.55 ps at 1.064 ns, hold +3.79 ps, 0.25% of instances
  touched counting both copies, SLVT 0.29%.
- The top's route and ECO (r14): two ECO rounds, each routed clean; the
  routes' first tries free the nets that stopped r13's tries
  (`flow/scripts/eco_free.py`). Sign-off's slack item passes in both modes
  at every corner (setup +8.3 ps, hold +2.6 ps); clocks (59.3 ps at TT),
  DRC and LVS pass.
  LVS passes once the pipe's via cells are renamed before the stream merges
  them (`scripts/prefix_vias.py`).
- The top's tree (r13): clk registers 430.7 to 526.4 ps (95.7 ps against
  150), gated and free means 15.2 ps apart.
- Scan shift through all 16 chains of the final top with the final pipes
  (20,145 flops) and through the pipe's 6 chains; the four-state reset
  simulation.
- Own checks, each seen to fail on a broken input: scan shift, four-state
  simulation, flat timing, the targets check, the hand-off check
  (`scripts/check_handoff.py`) and the top's IR drop with the pipes' current
  spread along their supply stripes (`make ir-spread-top`).

Open (rows in `signoff/pending`, details in `runs/`):

- Top IR drop: sign-off's analysis draws each pipe's whole 62 mA at one node
  tied to the middle of each of its supply stripes and reads VDD 1.72%
  against 1.5% there. This is listed as a fault of the tool; our own check
  with the current spread along the stripes stands in and reads VDD 0.53%
  and VSS 1.44% (r13's routed top, `doc/floorplan.rst`).
- Top slew: 2 pins at SS (up to 322.6 ps) and 13 loads of one net at FF (up
  to 323.7 ps) over 0.32 ns, left by the second ECO round.
- Flat timing across both levels, which budgets the ports from the mean
  arrival of all registers: func SS setup -11.1 ps on the same `rdrsp_valid`
  paths, FF hold -7.7 ps on a pipe output into a top register. Sign-off's
  slack item at the top passes.
- Top hold cells 2,441, 4.4% of its placed cells against 3%; the pipe port
  registers' clk arrival up to 71.5 ps from their mean against 55.6 ps.
- The top's 940 MHz round: setup -43.1 ps at 1.064 ns on the frozen top,
  +6.24 ps extracted after 30 Vt swaps, 8 resized and 2 added cells (hold
  +2.62 ps), routed clean in one try; 0.16% of the block's instances
  touched, SLVT 0.19% over the block. Its sign-off run ends SIGNOFF OPEN
  with the 900 MHz top's two open items (VDD 1.77% at the pipe's draw node,
  0.55% spread; slew at 16 pins up to 323.8 ps).
- `make signoff` from a clean checkout has not been timed as one command.
- Mutants: survivors top 23 and 104 and pipe 96, argued equivalent in
  `signoff/pending`.
- The fan goal is read over the bench's window (8.009); over whole instances
  the fan reads 7.998, the specification's steady bound for this shape.

Targets and measured results
----------------------------

| target | specification | measured | source |
|---|---|---|---|
| strip references a cycle | at least 8.0 | 8.007 | bench `test=strip` (r12, recorded again in r14) |
| fan references a cycle | at least 8.0 | 8.009 over the window, 7.998 over whole instances (7.874 before DR-13) | bench `test=fan`, `fan_instances` (r12) |
| short even-count strip references a cycle (272 16-bit indices, 100 instances) | 7.50 within 0.02 | 7.500 | bench `test=short_strip` |
| list references a cycle (no reuse) | at least 4.0 | 4.133 | bench `test=list` (r14 record) |
| slot-map schedule, writes and reads sharing the port / writes alone | 4.0 within 0.1 / above 4.1, at most 8.2 | 4.000 / 6.000 | bench `test=slot_schedule` (r14 record) |
| first triangle latency | at most 18 cycles | 14 | bench `test=latency` (r14 record) |
| pipe setup / hold WNS at 1.111 ns (SS; SS, TT, FF) | met | +13.9 / +3.3 ps | r13 sign-off, commit cff6b98 |
| pipe setup / hold WNS at 1.064 ns | met | +8.55 / +3.79 ps | r14 `signoff/iw_pipe_940.toml`, commit 2f9695a |
| pipe instances touched by the 940 MHz rounds (both copies) | at most 5% | 0.25% (80 a copy: 78 Vt swaps, 2 resized) | `runs/eco940_iw_pipe_r1.txt` |
| pipe clock slew at TT | at most 60 ps | 57.7 ps | r13 sign-off |
| pipe static IR drop | 1.0% | 0.656% VDD, 0.481% VSS | r13 sign-off |
| pipe hold cells | at most 3% of placed cells | 770, 2.5% | r14 `make check-targets` |
| pipe register clock arrival (SS, late) | mean at most 400 ps, spread at most 100 ps, gated and free within 50 ps | mean 374.8, spread 69.9, 4.7 apart | r13 tree stage |
| top setup / hold WNS at 1.111 ns | met | sign-off +8.3 / +2.6 ps (+3.9 / +2.6 ps in the extraction report) | r14 sign-off, commit 3a05d6d |
| top router violations | 0 | 0 (both ECO routes) | r14 |
| top clock slew at TT | at most 60 ps | 59.3 ps (passes) | r14 sign-off |
| top slew at every pin | at most 0.32 ns | 2 pins at SS up to 322.6 ps, 13 at FF up to 323.7 ps | r14 sign-off |
| top static IR drop | 1.5% | sign-off VDD 1.72% at a pipe's draw node, VSS 1.43%; spread along the pipes' stripes 0.53% / 1.44% (r13 route) | r14 sign-off, `make ir-spread-top` |
| top hold cells | at most 3% of placed cells | 2,441, 4.4% | r14 `make check-targets` |
| top clk register arrival (SS, late) | spread at most 150 ps, gated and free within 50 ps | 430.7 to 526.4 ps (95.7), 15.2 apart | r13 tree stage |
| clk insertion across levels | means within 55.6 ps | 32.9 ps (top 436, pipes 467 and 468, SRAMs 454 ps) | r14 `make check-targets` |
| pipe port registers' clk arrival | within 55.6 ps of the mean | 71.5 ps | r14 `make check-targets` |
| flat timing across levels (func SS / FF) | met | setup -11.1 / +209.4 ps, hold +3.8 / -7.7 ps | r14 `make flat-timing` |
| scan shift through all chains | passes | top's 16 chains with the pipes (20,145 flops) and the pipe's 6 pass | r14, r13 |
| SLVT share of cells | at most 28% | 900 MHz: pipe 0.13%, top 0.0%; 940 MHz: pipe 0.29%, top 0.08%, block 0.19% | r14 netlists (fill, decap and tap cells left out) |
| placed cells | about 113,000 (corrected plan) | 117,422 (pipe 31,142 twice, top 55,138), 1.04 times the plan; 123,751 with trees and hold cells | r14 `make check-targets` |
| SRAMs | 18 | 18 | netlists |
| sign-off, 900 MHz | SIGNOFF PASS at both levels | pipe: SIGNOFF PASS (28 checks); top: SIGNOFF OPEN (ir a tool row, electrical 15 slew pins) | r13 (cff6b98), r14 |
| top setup / hold WNS at 1.064 ns | met | +6.24 / +2.62 ps extracted | r14 940 MHz round, `reports/final.rpt` |
| block instances touched by the 940 MHz rounds | at most 5% | 0.16% (pipe 80 a copy, top 40) | `runs/eco940_ironwork_pa_r1.txt` |
| sign-off, 940 MHz | SIGNOFF PASS at both levels | pipe: SIGNOFF PASS (29 checks); top: SIGNOFF OPEN (28 checks pass; ir a tool row, electrical 16 slew pins) | r14 |

Release 1.0
-----------

Release 1.0 is commit f067f50, whose figures this README gives. It is not
signed off, since the top's sign-off runs are not SIGNOFF PASS at either
clock.

| revision | `iw_pipe` | `ironwork_pa` |
|---|---|---|
| 900 MHz (1.111 ns), ships with the first stepping | SIGNOFF PASS (r13, databases of commit cff6b98) | SIGNOFF OPEN (r14, databases of commit 3a05d6d): ir (tool row; own check VDD 0.53%, VSS 1.44%), slew at 15 pins up to 323.7 ps |
| 940 MHz (1.064 ns), ECO of the 900 MHz databases | SIGNOFF PASS (r14, round of commit 2f9695a, 0.25% touched, SLVT 0.29%) | SIGNOFF OPEN (r14, round of commit 2f9695a on the top of 3a05d6d, 0.16% of the block touched): ir (tool row; own check VDD 0.55%, VSS 1.48%), slew at 16 pins up to 323.8 ps |

The other open items are listed under Status with their figures: flat
timing across the levels (setup -11.1 ps, hold -7.7 ps), the top's hold
cells (4.4% against 3%), the pipe port registers' clk arrival (71.5 ps
against 55.6 ps), the untimed `make signoff` and the argued mutant
survivors. `make handoff` built both hand-off folders (`build/handoff/900/`,
`build/handoff/940/`) from the final databases, and their checks passed (67
and 73 items).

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
- `make signoff` builds every level from a clean checkout to GDS, runs
  `signoff run` at both levels, the 940 MHz rounds and their sign-off runs,
  the hand-off of both revisions, flat timing (`make flat-timing`), the
  targets check (`make check-targets`), scan shift through every chain at
  both levels and the four-state simulation. It fails if any of them does.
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
  (`build/iw_pipe/route.odb`), into its final database; `make eco-top` does
  the same for the routed top (`build/ironwork_pa/route.odb`, the second
  round by `flow/scripts/eco_top.tcl`), and both ECOs are part of
  `route-pipe` and `route-top`.
- `make ir-spread-top` repeats sign-off's IR analysis of the final top with
  each pipe's current spread along its supply stripes (see Status).
- `signoff run signoff/LEVEL.toml --only slack -D period=1064 --out DIR`
  times a level's database at the 940 MHz revision's period.
- `make eco940-pipe` and `make eco940-top` run the 940 MHz ECO rounds
  (`eco/`) on the frozen databases into `build/iw_pipe_940/` and
  `build/ironwork_pa_940/`, and count what they changed
  (`scripts/eco_count.py`); `make signoff940` signs both off with
  `signoff/iw_pipe_940.toml` and `signoff/ironwork_pa_940.toml`. The rounds
  are described in `doc/floorplan.rst`.
- Diagnostics: `flow/scripts/grt_probe.tcl` (a short global route of a
  placed database) with `scripts/congestion_map.py` (its overflow by layer
  and tile, and a heat map).
