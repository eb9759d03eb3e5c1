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

*The final top of run r15 after its three ECO rounds (the fourth, r19,
changes one cell's threshold and no wire), layers M1 to M4: the
pipes as blocks, the clock and register channel between them, the south
band's routing and the read-return banks, routed with no violation. Made by
`make picture-route` from `build/ironwork_pa/final.def`.*

Status
------

**The RTL of commit d9f3cfb has no finished layout of the top.** That
commit repairs three faults of the top's RTL (see RTL freeze below). Run r22
built both levels from synthesis on it in an empty build folder
(`runs/r22_rtl_repairs_layout.rst`): the pipe, whose RTL is unchanged, is
SIGNOFF PASS at both clocks with its recorded figures; the top went through
its second ECO round and stopped at its third, whose global route ended with
congestion, with clock leaves over the 60 ps limit at TT still to repair.
The tree with smaller leaves that followed (commit b94de3c) is routed but has
not been through the ECO rounds (see Open). So
neither revision of the top is signed off on the repaired RTL, and every
figure of the top below comes from the layout of commit 4d5347e, whose RTL
precedes the repairs.

**On the layout of commit 4d5347e the pipe is signed off at both clocks and
the top is not signed off.** The figures below come from runs r13, r14, r15 and r19 (`runs/`). The pipe's
databases of the 900 MHz revision are those of commit cff6b98 (SIGNOFF PASS,
recorded at 618c595), its 940 MHz round is that of commit 2f9695a (SIGNOFF
PASS, recorded at b67476a). The top's final 900 MHz database is that of
commit ca30518, after its fourth ECO round (run r19, sign-off figures
recorded in `runs/signoff.csv` by that run), and its 940 MHz round that of
commit 94fe0cf on the top after its third round (recorded at 38482e1; run
r19 read every figure the same). Run r17 rebuilt the databases of the third
round from an empty build folder at commit a4910aa, and every figure came
out equal to the record (`runs/r17_make_signoff.rst`); r19 ran on that
build folder. Run r21 ran the joined `make signoff` as one command from an
empty build folder at commit 4db61f6 (both revisions with all four ECO
rounds of the top, all four sign-off runs, the own checks and the
hand-off) in 5 h 0 min, and every verdict and recorded figure came out the same
(`runs/r21_make_signoff_clean.rst`). Run r18, an earlier try, was stopped
when the top's detailed route was killed for memory
(`runs/r18_make_signoff.rst`).

The top's whole sign-off run of r19 ends SIGNOFF OPEN: 28 checks pass, the
slack, electrical, clocks, DRC and LVS items among them, and only ir is open.
The ir item is a fault of the tool at the pipes' supply pins (it draws each
pipe's whole current at one node), listed in `signoff/pending` with a
reason that starts with 'tool:'; our own check, which spreads that current
along the pipes' supply stripes, stands in and passes. The 940 MHz top,
made by one ECO round from the top after its third round (the round makes
the fourth round's swap as well), ends SIGNOFF OPEN the same way: 29 checks
pass, slack and frozen at 1.064 ns among them, and only ir is open
(recorded at 38482e1; again in r19 against the fourth round's database).
Run r20 ran the joined `make signoff` at commit d195979 on the build folder
of r17 and r19 (no stage ran again) and read every recorded figure the
same.

Netlist freeze: the 900 MHz revision was frozen at the databases of commit
3a05d6d (run r14). Outline, pins, macro placement, power grid and clock tree
are fixed from them. The third ECO round of run r15 changes the netlist by
sizing, buffering and delay cells only (56 instances added or resized, two
scan flops sized up, no flop added and no clock tree cell among them) to
close the slew and flat hold misses that
r14 left; the 940 MHz revision is made from its result by timing ECO alone
(`eco/`). The fourth round (run r19) swaps one slew buffer's threshold
(`load_slew9257`, BUFx12f RVT to SLVT, without a route) to close flat setup
at 900 MHz; the 940 MHz round makes the same swap.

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
- The pipe at 900 MHz (r13): SIGNOFF PASS, 28 checks. Setup +13.9 ps and
  hold +3.3 ps extracted after two ECO rounds, clock slew 57.7 ps at TT, IR
  drop 0.656% / 0.481% against 1.0%, DRC, LVS (traced; ASAP7 has no deck),
  equivalence, electrical, crossings, gate simulation and the rest. Tree
  328.7 to 398.6 ps, hold met with 770 HB delay cells (2.5%).
- The pipe at 940 MHz (r14): SIGNOFF PASS of `signoff/iw_pipe_940.toml`, 29
  checks, the frozen items kept. One round of 78 Vt swaps and 2 resized
  cells: setup +8.55 ps at 1.064 ns, hold +3.79 ps, 0.25% of instances
  touched counting both copies, SLVT 0.29%.
- The top's route and ECO (r14, r15): three ECO rounds, each routed clean;
  the routes' first tries free the nets that stopped r13's tries
  (`flow/scripts/eco_free.py`). Sign-off's slack item passes in both modes
  at every corner (setup +2.4 ps, hold +5.1 ps); electrical (slew,
  capacitance, port buffers at SS, TT and FF), clocks, DRC and LVS pass.
  The third round judges the extracted nets' slew by the timer, since
  `repair_design` judges them by wire load models, and gives hold repair a
  margin on the paths that the pipes launch (`flow/scripts/eco_margins.tcl`).
  LVS passes once the pipe's via cells are renamed before the stream merges
  them (`scripts/prefix_vias.py`).
- The top's tree (r13): clk registers 430.7 to 526.4 ps (95.7 ps against
  150), gated and free means 15.2 ps apart.
- The top's fourth ECO round (r19): flat timing across both final netlists
  (`make flat-timing`) read setup -10.4 ps at SS on the `rdrsp_valid`
  paths after the third round, since it budgets the ports from the mean
  clock arrival of all registers, the pipes' included. The round reads the
  same flat session and swaps one cell on the worst path to SLVT
  (`flow/scripts/eco_top4.tcl`): flat setup +4.2 ps at SS, hold +9.5 ps at
  SS and +3.7 ps at FF, all four flat runs met; sign-off setup +2.4 ->
  +15.0 ps, hold +5.1 ps. At 940 MHz flat timing is met too
  (`make flat-timing-940`: setup +2.0 ps at SS, hold +4.2 ps at FF).
- Scan shift through all 16 chains of the final top with the final pipes
  (20,145 flops) and through the pipe's 6 chains; the four-state reset
  simulation.
- Own checks, each seen to fail on a broken input: scan shift, four-state
  simulation, flat timing, the targets check, the hand-off check
  (`scripts/check_handoff.py`) and the top's IR drop with the pipes' current
  spread along their supply stripes (`make ir-spread-top`).

Open (rows in `signoff/pending`, details in `runs/`):

- The top's layout of the repaired RTL (run r22). On its first tree, with
  leaves of up to 24 sinks, many leaf buffers drove 20 to 24 clock gate
  copies: after the first ECO round 862 clock pins read over 58.2 ps at TT,
  and the chain stopped at the third ECO round (15 clock pins and two nets
  still over their slew limits, congestion in the round's global route).
  Commit b94de3c builds the top's tree with leaves of up to 12 sinks: on the
  same placement no clock pin reads over 58.2 ps at TT by the placement
  estimate, the registers arrive 43 ps earlier and the tree stage places
  1,446 hold cells against 2,606; its global route has no overflow, with
  setup +9.8 ps and hold -22.5 ps on route parasitics, and its detailed route
  ends with no violation, extracted setup -19.0 ps and hold -2.8 ps before
  any ECO round (-24.2 / -28.7 ps on the first tree). The
  top's four ECO rounds, its sign-off runs at both clocks, the 940 MHz top
  round and the hand-off have not been run on this tree.
- Top IR drop: sign-off's analysis draws each pipe's whole 62 mA at one node
  tied to the middle of each of its supply stripes and reads VDD 1.72%
  against 1.5% there. This is listed as a fault of the tool; our own check
  with the current spread along the stripes stands in and reads VDD 0.53%
  and VSS 1.44% on the final top of r15 (`make ir-spread-top`,
  `doc/floorplan.rst`).
- Top hold cells 2,480, 4.5% of its placed cells against 3%. Attempts:
  r12's three trees on one placement (10,835, then 4,573 hold buffers at
  the tree stage, against 12,190 at r11's tree) and r13's tree, with nested
  free leaves in the balancing and HB delay cells (2,183 at the tree stage;
  2,480 after the three ECO rounds of r14 and r15). The cause that stays is
  the input ports: about 2,200 of r12's hold buffers at global route sat on
  input-port paths, whose minimum input delay of 0 is counted from the mean
  register arrival while sign-off times the capture with 5% OCV on the whole
  latency. An earlier clock for the port registers, tried on the pipe in
  r12, broke the hold of their own register-file writes and was taken out.
  The tree is fixed by the netlist freeze since r14.
- The pipe port registers' clk arrival up to 71.9 ps from their mean
  against 55.6 ps (flat timing at SS, 2,298 registers). Two tree builds read
  72.0 ps (r11) and 71.5 ps (r13's tree on r14's database); no attempt aimed
  at this figure alone was made before the netlist freeze fixed the tree,
  and none since, as the ECO rounds may not touch it. It is listed with
  fewer than three attempts.
- The top's 940 MHz round (r15, on the top after its third round): setup
  -46.3 ps at 1.064 ns before the round, +6.18 ps extracted after 31 Vt
  swaps, 10 resized and 2 added cells (hold +5.18 ps), routed clean in one
  try; 0.16% of the block's instances touched, SLVT 0.19% over the block.
  Its sign-off run ends SIGNOFF OPEN with ir alone (VDD 1.77% at the pipe's
  draw node; own spread check 0.55% / 1.48%).
- `make signoff` from an empty build folder (run r21, commit 4db61f6, one
  command, the machine otherwise idle): 5 h 0 min (18,032 s), within the six-hour bar,
  exit status 2. Every sign-off run's record item passed (the figures of
  r19 and of the 940 MHz record), flat timing of both revisions met, the
  IR spread check, scan shift, the four-state simulation, the 940 MHz counts
  and both hand-off checks passed; the targets check failed on its two
  listed misses. Two weaknesses, listed: (1) the first step printed `No rule
  to make target 'build/iw_pipe/final.v'` for the fourth round, whose rule
  named a side output of the pipe's final database; the second step then ran
  the round without delay, but the first step ended with status 1. Commit
  ae45ffd depends on the pipe's `final.odb` instead; that form has been
  tried with `make -n` in an empty clone, not in a whole run. (2) Memory:
  the first step ran the top's detailed route (27.1 GB) beside the pipe's
  first ECO route (16.6 GB), 43.5 GB in use of 48.3 GB at the peak, so the
  target needs the machine to itself for its first 1 h 20 min (r18 was
  killed there with other runs beside it). A 16 GB swap file was switched
  on during r21 as a guard and was never used. Run r20 ran the same target
  on a full build folder in 51 min, no stage running again
  (`runs/r20_make_signoff_built.rst`).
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
| first triangle latency | at most 18 cycles from a response whose word finds its expander lane idle | 14 | bench `test=latency` (r14 record) |
| pipe setup / hold WNS at 1.111 ns (SS; SS, TT, FF) | met | +13.9 / +3.3 ps | r13 sign-off, commit cff6b98 |
| pipe setup / hold WNS at 1.064 ns | met | +8.55 / +3.79 ps | r14 `signoff/iw_pipe_940.toml`, commit 2f9695a |
| pipe instances touched by the 940 MHz rounds (both copies) | at most 5% | 0.25% (80 a copy: 78 Vt swaps, 2 resized) | `runs/eco940_iw_pipe_r1.txt` |
| pipe clock slew at TT | at most 60 ps | 57.7 ps | r13 sign-off |
| pipe static IR drop | 1.0% | 0.656% VDD, 0.481% VSS | r13 sign-off |
| pipe hold cells | at most 3% of placed cells | 770, 2.5% | r14 `make check-targets` |
| pipe register clock arrival (SS, late) | mean at most 400 ps, spread at most 100 ps, gated and free within 50 ps | mean 374.8, spread 69.9, 4.7 apart | r13 tree stage |
| top setup / hold WNS at 1.111 ns | met | sign-off +15.0 / +5.1 ps (+15.04 / +5.13 ps in the extraction report; +2.4 / +5.1 ps after the third round) | r19 sign-off, commit ca30518 |
| top router violations | 0 | 0 (all three ECO routes) | r14, r15 |
| top clock slew at TT | at most 60 ps | passes | r15 sign-off (59.3 ps in r14) |
| top slew at every pin | at most 0.32 ns | passes at SS, TT and FF (15 pins up to 323.7 ps in r14) | r15 sign-off |
| top static IR drop | 1.5% | sign-off VDD 1.72% at a pipe's draw node, VSS passes; spread along the pipes' stripes 0.53% / 1.44% | r15 sign-off, `make ir-spread-top` |
| top hold cells | at most 3% of placed cells | 2,480, 4.5% | r15 `make check-targets` |
| top clk register arrival (SS, late) | spread at most 150 ps, gated and free within 50 ps | 430.7 to 526.4 ps (95.7), 15.2 apart | r13 tree stage |
| clk insertion across levels | means within 55.6 ps | 32.8 ps (top 436, pipes 467 and 468, SRAMs 454 ps) | r15 `make check-targets` |
| pipe port registers' clk arrival | within 55.6 ps of the mean | 71.9 ps | r15 `make check-targets` |
| flat timing across levels (func SS / FF) | met | 900 MHz: setup +4.2 / +213.8 ps, hold +9.5 / +3.7 ps (setup -10.4 ps at SS after the third round); 940 MHz: setup +2.0 / +204.5 ps, hold +9.1 / +4.2 ps | r19 `make flat-timing`, `make flat-timing-940` |
| scan shift through all chains | passes | top's 16 chains with the pipes (20,145 flops) and the pipe's 6 pass | r15, r13 |
| SLVT share of cells | at most 28% | 900 MHz: pipe 0.13%, top 0.0%; 940 MHz: pipe 0.29%, top 0.08%, block 0.19% | r14, r15 netlists (fill, decap and tap cells left out) |
| placed cells | about 113,000 (corrected plan) | 117,426 (pipe 31,142 twice, top 55,142), 1.04 times the plan; 123,794 with trees and hold cells | r15 `make check-targets` |
| SRAMs | 18 | 18 | netlists |
| sign-off, 900 MHz | SIGNOFF PASS at both levels | pipe: SIGNOFF PASS (28 checks); top: SIGNOFF OPEN (28 checks pass; ir open, a tool row) | r13 (cff6b98), r19 (ca30518) |
| top setup / hold WNS at 1.064 ns | met | sign-off +6.2 / +5.2 ps (extraction +6.18 / +5.18 ps) | r15 940 MHz round |
| block instances touched by the 940 MHz rounds | at most 5% | 0.16% (pipe 80 a copy, top 43); 0.21% counting the third 900 MHz round from the databases of the netlist freeze | `runs/eco940_ironwork_pa_r1.txt`, r15 |
| sign-off, 940 MHz | SIGNOFF PASS at both levels | pipe: SIGNOFF PASS (29 checks); top: SIGNOFF OPEN (29 checks pass; ir open, a tool row) | r14, r15 |
| `make signoff` from a clean checkout, both revisions with hand-off | within 6 hours on this machine | 5 h 0 min as one command from an empty build folder, peak memory 43.5 GB of 48.3 GB (r17: 4 h 44 min for its parts in the same order; r18 stopped); not run to its end on the repaired RTL (r22) | r21, commit 4db61f6 |

Release 1.0
-----------

Release 1.0 is commit 38482e1, which records the sign-off figures of run
r15, with this README, which gives them, in the commit that follows. Its RTL
precedes the repairs of commit d9f3cfb. It is not
signed off: the top's sign-off runs end SIGNOFF OPEN at both clocks, with
one open item, ir, which is listed as a fault of the tool.

| revision | `iw_pipe` | `ironwork_pa` |
|---|---|---|
| 900 MHz (1.111 ns), ships with the first stepping | SIGNOFF PASS (r13, databases of commit cff6b98) | SIGNOFF OPEN (r15, databases of commit 94fe0cf after three ECO rounds, recorded at a47a2fb): 28 checks pass; ir open (tool row; own check VDD 0.53%, VSS 1.44%) |
| 940 MHz (1.064 ns), ECO of the 900 MHz databases | SIGNOFF PASS (r14, round of commit 2f9695a, 0.25% touched, SLVT 0.29%) | SIGNOFF OPEN (r15, round of commit 94fe0cf on the 900 MHz top, 0.16% of the block touched, SLVT 0.19%, recorded at 38482e1): 29 checks pass; ir open (tool row; own check VDD 0.55%, VSS 1.48%) |

Since the release, the top's fourth 900 MHz round (commit ca30518, run r19)
closes flat timing across the levels at 900 MHz (setup -10.4 -> +4.2 ps at
SS by one Vt swap; sign-off setup +2.4 -> +15.0 ps), and flat timing of the
940 MHz revision is met (+2.0 ps); the verdicts are unchanged (the top's
sign-off runs end SIGNOFF OPEN with ir alone at both clocks, r19).

The other open items are listed under Status with their figures: the top's
hold cells (4.5% against 3%), the pipe port registers' clk arrival
(71.9 ps against 55.6 ps) and the argued mutant survivors. `make signoff`
in its joined form ran as one command from an empty build folder in 5 h 0 min
(r21, commit 4db61f6), with the verdicts and figures above.
`make handoff` built both hand-off folders (`build/handoff/900/`,
`build/handoff/940/`) from the final databases of r15, and again in r17
from those rebuilt from an empty build folder; their checks passed (67 and
73 items).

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
  `build/ironwork_pa_940/`, and count what they changed
  (`scripts/eco_count.py`); `make signoff940` signs both off with
  `signoff/iw_pipe_940.toml` and `signoff/ironwork_pa_940.toml`. The rounds
  are described in `doc/floorplan.rst`.
- Diagnostics: `flow/scripts/grt_probe.tcl` (a short global route of a
  placed database) with `scripts/congestion_map.py` (its overflow by layer
  and tile, and a heat map).
