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

*The routed top of run r13 before its ECO round, layers M1 to M4: the pipes
as blocks, the clock and register channel between them, the south band's
routing and the read-return banks, routed with no violation. Drawn by
`scripts/layout_picture.py` from `build/ironwork_pa/route.def`; `make
picture-route` draws the final database once the ECO round has written it.*

Status
------

**The pipe is signed off at 900 MHz; the top is not.** Run r13 rebuilt both
levels from synthesis in an empty build folder with the trees, hold cells,
grids and ECO rounds that r12 called for. The pipe's whole sign-off run
gives SIGNOFF PASS (28 checks, figures recorded in `runs/signoff.csv`, its
databases from commit cff6b98). The top routed clean by itself for the
first time (8 passes, 1 h 52 min), but the route of its ECO round stopped
twice on pins without access points and had not finished when this run was
recorded, so the top has no final database and no sign-off run of r13. The
netlist freeze of the 900 MHz revision is not declared.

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
  integration notes (pad pattern and current per rail), chunk-protocol note
  and the design review (DR-1 to DR-28) in `doc/`.
- Reference model and self-test; Murphi models of the chunk protocol with the
  new cut (`make model`: 20 configurations pass, the planted faults show
  their counterexamples). Self-checking testbench with 12 runs; the chunk
  edges of its cases come from the model's cut, and counterexamples 6 and 7
  and a five-instance fan are runs of their own. `signoff run --only
  lock,design,bench` passes at the top with all runs; mutants pass their bar
  at both levels (survivors argued in `signoff/pending`); coverage 100% of
  lines at both levels and part of CI.
- Our own floorplan, grid, scan, placement, tree, routing, extraction, ECO,
  GDS and view stages at both levels (`flow/`). Placement now gives every
  pin of a tie cell its own tie cell, every port a buffer and the scan
  enable a buffer tree, and cuts each clock gate's registers into compact
  groups, each with its own copy of the gate; the tree is built from the
  clock ports with the gates as sinks, and every repair keeps a stated setup
  margin.
- The pipe (r13): SIGNOFF PASS. No overflow, no router violation, setup
  +13.9 ps and hold +3.3 ps extracted after two ECO rounds, clock slew
  57.7 ps at TT (ICGx3 gate copies), IR drop 0.656% / 0.481% against 1.0%,
  DRC, LVS (traced; ASAP7 has no deck), equivalence, electrical, crossings,
  gate simulation, bench, coverage, mutants and the rest. Its tree spans
  328.7 to 398.6 ps with gated and free registers 4.7 ps apart, and hold is
  met with 749 HB delay cells (1,276 plain buffers in r12). Scan shift of
  all six chains and the four-state simulation pass.
- The top's tree (r13): clk registers 430.7 to 526.4 ps (a spread of 95.7 ps
  against 150; 345 to 580 ps in r12), gated and free means 15.2 ps apart,
  2,183 HB hold cells from the tree stage (4,573 in r12). Global route with
  no overflow; detailed route clean by itself in 8 passes and 1 h 52 min
  (r11: 21 markers left after 3 h 53 min), the banks' pin corners included.
- Own checks, each seen to fail on a broken input: scan shift through every
  chain, a four-state reset simulation, flat timing across the levels and
  the targets check (`scripts/`), which now also holds each level's placed
  cells to the corrected size, its hold buffers to 3% and its tree to the
  specification's targets.

Open (rows in `signoff/pending`, details in `runs/`):

- Top (r13): the routed top read setup -25.4 ps and hold -28.2 ps extracted
  before its ECO (r11: -27.3 ps and -69.1 ps on 834 endpoints). The ECO
  round repaired both on its estimate, but its route stopped twice on
  DRT-1231 at SE pins of scan flops on scan-enable nets that it had not
  touched, at about an hour a try, and the third try had not ended when this
  run was recorded. So the top has no final database of r13: its extraction
  after the ECO, GDS, whole sign-off run, flat timing, scan shift and
  targets check are open. Sign-off's items on the routed top before its
  ECO: setup -26.6 ps (21 endpoints), hold -28.2 ps at SS, slew over
  0.32 ns at 81 pins (1,117 in r11), IR on VSS 1.43% (passes, with the
  draw queue SRAMs' own straps) and on VDD 1.72% against 1.5%, at the single
  point where the analysis draws the whole current of a pipe; the top's own
  cells drop at most 3.7 mV.
- Hold cells at the top: 2,373 after its tree and global route (4.2% of its
  55,961 placed cells) and 63 more from its ECO, against 3%. The pipe's 770
  are 2.5%.
- Timing at 1.064 ns (the 940 MHz revision's period): the routed pipe of r12
  reads setup -40.1 ps on 24 endpoints (`u_queue/read_valid` to
  `u_match/group_hit[1]`), hold +5.4 ps (`signoff run signoff/iw_pipe.toml
  --only slack -D period=1064`).
- `make signoff` from a clean checkout has not been timed; it now runs the
  pipe's chain and sign-off beside the top's chain.
- Mutants: survivors top 23 and 104 and pipe 96, argued equivalent in
  `signoff/pending`. Top 101 and pipe 90, which change the slot map's access
  schedule, are caught by the slot-schedule run since the specification
  states that schedule.
- The fan goal is read over the bench's window (8.009); over whole instances
  the fan reads 7.998, the specification's steady bound for this shape. The
  short even-count strip of DR-23 reads 7.500, its bound.

Targets and measured results
----------------------------

| target | specification | measured | source |
|---|---|---|---|
| strip references a cycle | at least 8.0 | 8.007 | bench `test=strip` (r12) |
| fan references a cycle | at least 8.0 | 8.009 over the window, 7.998 over whole instances (7.874 before DR-13) | bench `test=fan`, `fan_instances` (r12) |
| short even-count strip references a cycle (272 16-bit indices, 100 instances) | 7.50 within 0.02 | 7.500 | bench `test=short_strip` |
| list references a cycle (no reuse) | at least 4.0 | 4.133 | bench `test=list` (r12) |
| slot-map schedule, 16-bit list of 12 indices drawn 280 times: writes and reads sharing the port / writes alone | 4.0 within 0.1 / above 4.1, at most 8.2 | 4.000 / 6.000 | bench `test=slot_schedule`, commit 0ad8818 |
| first triangle latency | at most 18 cycles | 14 | bench `test=latency` (r12) |
| pipe setup WNS at 1.111 ns (SS, 5% OCV, 35 ps) | met | +13.9 ps after two ECO rounds (-52.3 routed) | r13 sign-off, commit cff6b98 |
| pipe hold WNS (SS, TT, FF) | met | +3.3 ps after two ECO rounds (-2.6 routed, -1.56 after the first round) | r13 sign-off, commit cff6b98 |
| pipe setup / hold at 1.064 ns | met after the 940 MHz ECO | -33.3 ps (99 endpoints) on the first-round database, +8.02 ps / -1.80 ps after a first 940 MHz round on it | runs/eco940_r1_pipe.rst |
| pipe clock slew at TT | at most 60 ps | 57.7 ps | r13 sign-off |
| pipe global-route overflow, router violations, DRC | 0 | 0, 0, passes | r13 |
| pipe static IR drop | 1.0% | 0.656% VDD, 0.481% VSS | r13 sign-off |
| pipe hold cells | at most 3% of placed cells | 770 HB4xp67, 2.5% (1,276 BUFx2 in r12) | r13 final netlist |
| pipe register clock arrival (SS, late) | mean at most 400 ps, spread at most 100 ps, gated and free within 50 ps | mean 374.8, spread 69.9, 4.7 apart | r13 tree stage |
| top placed setup WNS at 1.111 ns | met | +66.4 ps | r13 |
| top global-route overflow | 0 | 0 | r13 |
| top setup WNS on global-route parasitics | met | -28.8 ps after repair (-90.0 before), reset fan-out into a clock gate enable | r13 |
| top hold WNS on global-route parasitics | met | -42.4 ps, left to the ECO on the routed top | r13 |
| top hold cells at global route | at most 3% of placed cells | 2,373 HB4xp67, 4.2% (5,493 plain buffers, 10.0%, in r12) | r13 routed netlist |
| top clk register arrival (SS, late) | spread at most 150 ps, gated and free within 50 ps | 430.7 to 526.4 ps (95.7), 15.2 apart | r13 tree stage |
| top router violations | 0 | 0 before the ECO (8 passes); the ECO's route unfinished | r13 |
| top setup / hold WNS, extracted | met | -25.4 ps / -28.2 ps before the ECO; after it not measured | r13 extraction report |
| flat timing across levels (func, SS / FF) | met | setup -27.3 / +244.0 ps, hold -58.6 / -69.1 ps | r11 `make flat-timing` |
| scan shift through all 16 chains | passes | pipe's 6 chains pass on r13's final pipe; top's 16 passed on r11 | r13, r11 |
| SLVT share of cells | at most 28% | pipe 0.13% (41 of 32,320 cells, Vt swaps of its ECO), top 0.0% before its ECO | r13 netlists (fill, decap and tap cells left out) |
| placed cells | about 113,000 (corrected plan) | 117,377 at global route (pipe 31,141 twice, top 55,095), 1.04 times the plan; 127,529 with trees and hold buffers | r12 `check_targets.py --stage grt` |
| SRAMs | 18 | 18 | netlists |
| top static IR drop | 1.5% | 1.72% VDD at a pipe's current point, 1.43% VSS, on the routed top before its ECO | r13 `signoff run --only ir` on route.odb |
| sign-off | SIGNOFF PASS at both levels | pipe: SIGNOFF PASS (28 checks). Top: no run of r13; SIGNOFF FAIL on r11 (20 checks pass) | r13 (cff6b98, recorded at 618c595), r11 (413eb4f) |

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
  pipe's timing ECO on its routed database (`build/iw_pipe/route.odb`) into
  its final database; `make eco-top` does the same for the routed top
  (`build/ironwork_pa/route.odb`), and both ECOs are part of `route-pipe` and
  `route-top`.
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
