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

*The placed top (run r09), layers M1 to M4 only: `u_pipe0` (R0) and
`u_pipe1` (MY) as blocks along the north, the fenced clock and register
channel between them, the top's logic in the south band under the power
straps, the two read-return banks symmetric about the centre with their pins
facing it, and the draw queues' two small SRAMs in the south-west corner.
Made by `make picture`.*

Status
------

**Not signed off.** The RTL is frozen (below). The pipe is routed, given a
timing ECO on its routed database (now a stage of its chain), extracted,
streamed to GDS and through whole `signoff run`s in both modes (runs r08 to
r10); after the ECO its setup, hold and electrical checks pass, and its
open items are clock slew at 4 pins and IR drop (run r10). The top is
placed, has its clock tree and a global route with no overflow (setup
+0.14 ps, hold -62.9 ps on its parasitics, commit 7bc1ad9). Its first
detailed route (run r10) went from 28,495 violations to 3 in 42
passes and 5.4 hours, its last passes on one thread, and was stopped
unfinished at the session's end, so the top has no routed database, GDS,
whole `signoff run`, flat timing or targets check yet. The figures below
come from the runs of commits 71e84e0, c26f89f and 7bc1ad9 (r09) and
59f5e32 (r10), and the earlier runs named in `runs/`.

RTL freeze: the RTL of commit 9379378 is frozen. From there an RTL change
needs a reason from a report, a review or a failing test. One change since:
commit 387c61a drives `reg_ack` from its register alone, because run r08
read -1,091 ps on the path from `reg_rst_n` to `reg_ack` that the
asynchronous mask made. The outline that the 48% starting utilization gives:

| level | die (um) | area (um2) | utilization at the floorplan |
|---|---|---|---|
| `iw_pipe` | 173.988 x 115.290 | 20,059 | 48.0% |
| `ironwork_pa` | 361.692 x 179.820 (2.01:1) | 65,040 | 46% by contents, 79.6% with the pipes as solid blocks |

Closed:

- Specification, interface, pipe ports, floorplan note, design review table
  (DR-1 to DR-19), chunk-protocol note and integration notes (`doc/`).
- Reference model with its self-test; Murphi models of the chunk protocol
  (`make model`: 9 configurations pass, and the 5 with a planted fault show
  their expected counterexample). The live-batch limit is not in them.
- Full RTL of both levels and a self-checking top-level testbench with 12
  runs, four of which also carry the directed cases of the second review
  (DR-16 to DR-19). `signoff run --only lock,design,bench,mutants` passes at
  the top on the RTL of commit 387c61a (run r09).
- Synthesis and our own floorplan, power grid, scan, placement, clock tree,
  routing, extraction, GDS and view stages at both levels (`flow/`), and a
  timing ECO stage on the routed database (edits, then a route in sessions
  of its own), which is part of the pipe's chain since r10.
- The pipe: no global-route overflow, no router violation; in its sign-off
  runs DRC, LVS (traced; ASAP7 has no deck), equivalence, crossings,
  placement, grid, routing, coverage, bench, gate simulation and mutants
  pass (r08, r09). After the timing ECO (r10: setup +0.10 ps, hold
  +4.62 ps extracted, no router violation) every slack and electrical item
  passes too: the whole run (r10, commit 59f5e32) ended SIGNOFF FAIL with 23
  checks passed, slack and electrical failing only because their pending
  rows no longer matched a miss (rows since removed), record because the
  recorded setup slack was the old -50.0 ps, and clocks and ir open.
- The top's floorplan: with the banks facing each other on the `rdrsp_`
  pins, a probe route of the placed top overflowed 29,527 times over the east
  bank; with the banks moved apart the top's global route has no overflow
  (r09).
- Own checks, each seen to fail on a broken input: scan shift through every
  chain (passes on the routed pipe), a four-state reset simulation (passes
  on the frozen netlists), flat timing across the levels and the targets
  check (`scripts/`).

Open (rows in `signoff/pending`, details in `runs/`):

- Top: a finished detailed route, extraction, GDS, the whole sign-off run,
  flat timing, the targets check and scan shift of the routed top. The
  first detailed route (r10) reached 3 violations after 42 passes and
  5.4 hours, its late passes on one thread, and was stopped unfinished; the
  top's route script now bounds the passes at 20 (not yet run), so that the
  route ends with its report and the regions that held it can be mended. Hold at the top is repaired before its global route on placement
  parasitics (9,807 buffers), since the repair after the route re-routes per
  buffer and its own legalization failed on a buffer in the fenced channel
  (DPL-0036); the 759 endpoints (-62.9 ps) left on the route's parasitics
  wait for the top's ECO (`make eco-top`, written, not yet run).
- Pipe sign-off misses after its ECO (r10): IR drop 1.22% (VDD) and 1.25%
  (VSS) against its 1.0% share, and 4 clock pins at up to 61.5 ps against
  60 ps at TT.
- `bench_fan_refs_per_cycle` is 7.874 against 8.0: dealing chunk `k` to pipe
  `k mod 2` leaves the pipes unequal work when an instance has an even number
  of chunks and a short last one (design review DR-13).
- The block is 2.4 times the planned 48,000 cells as placed (DR-15), before
  the clock trees' hold buffers.
- Mutants: the runs at both levels pass their bar but name survivors; their
  reasons are in `signoff/pending` (three argued equivalent, two that change
  only timing the interface leaves free).

Targets and measured results
----------------------------

| target | specification | measured | source |
|---|---|---|---|
| strip references a cycle | at least 8.0 | 8.007 | bench `test=strip` (r09) |
| fan references a cycle | at least 8.0 | 7.874 (open, DR-13) | bench `test=fan` (r09) |
| list references a cycle (no reuse) | at least 4.0 | 4.133 | bench `test=list` (r09) |
| first triangle latency | at most 18 cycles | 14 | bench `test=latency` (r09) |
| pipe setup WNS at 1.111 ns (SS, 5% OCV, 35 ps) | met | +0.10 ps after the ECO (-50.0 routed, +56.6 placed); slack check passes | r10 (r08, r09) |
| pipe hold WNS (FF) | met | +4.62 ps after the ECO (-7.7 routed) | r10 (r08, r09) |
| pipe global-route overflow | 0 | 0 (38,371 with the SRAMs on the south edge, r07) | r08, r09 |
| pipe router violations, DRC | 0 | 0 after the ECO's route; DRC passes | r10 |
| pipe static IR drop | 1.0% | 1.22% VDD, 1.25% VSS | r08 to r10 sign-off |
| top placed setup WNS at 1.111 ns | met | +63.4 ps | r09 |
| top global-route overflow | 0 | 0 (29,527 in a placed probe with the banks facing each other) | r09 |
| top setup WNS on global-route parasitics | met | +0.14 ps after repair (-96.6 before) | r09 |
| top hold WNS on global-route parasitics | met | +10.0 ps on placement parasitics before the route; -62.9 ps after it, left to an ECO on the routed top | r09 |
| top router violations | 0 | 3 when stopped unfinished in pass 43 (28,495 after the first) | r10 |
| SLVT share of cells | at most 28% | under 0.1% in the pipe (at most its ECO's 18 VT swaps), 0% at the top | r10, r09 |
| cells as placed | about 48,000 | 112,925 (pipe 30,255 twice, top 52,415) | r09 |
| SRAMs | 18 | 18 | netlists |
| top static IR drop | 1.5% | not run | |
| sign-off | SIGNOFF PASS at both levels | pipe: 23 checks pass, clocks and ir open and listed; slack, electrical and record failed on stale rows and baseline only (r10); top not run whole | r10 |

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
| `flow/` | synthesis configuration and our own OpenROAD stages |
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
  lock,design,bench,mutants` at both levels, synthesis of both levels, the pipe
  through placement, `signoff run --early` on both levels, the floorplan
  check, the pipe's scan shift on its placed netlist and the four-state reset
  simulation. `.ci/run` calls it.
- `make signoff` builds every level from a clean checkout to GDS and the
  hand-off views (`make handoff`: GDS, LEF, Liberty per corner, netlists,
  SPEF, SDC under `build/handoff/`), then runs `signoff run` at both levels,
  flat timing (`make flat-timing`), the targets check (`make check-targets`),
  scan shift through every chain at both levels and the four-state
  simulation. It fails if any of them does.
- `make model` runs the Murphi models (outside CI).
- `make cases` regenerates `tests/cases/` from the reference model.
- Stage by stage under `build/`: `make synth-pipe place-pipe cts-pipe
  grt-pipe route-pipe views-pipe`, then `make place-top cts-top grt-top
  route-top`. A stage runs again only when its input database, or the content
  of its scripts, constraints or settings, changes. `make eco-pipe` runs the
  pipe's timing ECO on its routed database (`build/iw_pipe/route.odb`) into
  its final database; `make eco-top` does the same for the routed top into
  `build/ironwork_pa/eco/`, which nothing reads yet.
- Diagnostics: `flow/scripts/grt_probe.tcl` (a short global route of a
  placed database) with `scripts/congestion_map.py` (its overflow by layer
  and tile, and a heat map).
