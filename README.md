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

![Routed top](doc/images/ironwork_pa_route.png)

*The routed top (run r11), layers M1 to M4: the pipes as blocks, the
channel's and the band's routing, and the read-return banks; the route's
21 markers lie at the banks' south pin corners. Made by `make
picture-route`.*

Status
------

**Not signed off.** The RTL is frozen (below). Both levels are now routed,
extracted, streamed to GDS and through whole `signoff run`s in both modes.
The pipe (runs r08 to r11) has a timing ECO on its routed database as a
stage of its chain; after r11 (the ECO also splits the clock leaf that
broke the TT slew limit, and the clocks check passes) its open items are
setup at -1.48 ps on 2 endpoints (the ECO repairs to a margin of 0, which
its route does not keep) and IR drop (1.22% / 1.25% against 1.0%). The top
(run r11) was routed with the router's passes bounded at 20: 21 violations
remain, 20 of them in one 1 x 5 um corner in front of the east read-return
bank's pins. Its first whole sign-off run ended SIGNOFF FAIL, with setup
(-27.3 ps), hold (-69.1 ps), electrical (slew, led by a tie-cell net, and 25
ports without a buffer), IR drop (3.10% / 4.24% against 1.5% at the draw queue
SRAM in the south-west corner), and the router's shorts and spacings in
routing, DRC and LVS among its misses (20 checks passed), all since
listed in `signoff/pending`.
Flat timing, the targets check and scan shift ran on the routed top (scan
shift passes). The top's timing ECO, which also routes the last violations
again, is next. The figures below come from the runs of commits 71e84e0,
c26f89f and 7bc1ad9 (r09), 59f5e32 (r10) and 413eb4f (r11), and the earlier
runs named in `runs/`.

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
  pass (r08 to r11). After the timing ECO with the clock leaf split (r11,
  no router violation, hold +4.96 ps) the clocks and electrical checks pass:
  the whole run (r11) ended SIGNOFF FAIL with 25 checks passed, slack failing
  on the -1.48 ps setup miss (since listed) and clocks only because its
  pending row no longer matched a miss (row since removed), and ir open.
- The top's route and the own checks on it (r11): scan shift through all 16
  chains (20,144 flops) passes on the routed top; the top's whole sign-off
  run passes lock, design, size, placement, grid, structure, crossings,
  equivalence, bench, coverage, parasitics, macros, corners, gate
  simulation, power, exceptions, constrained, sdc, rtl and mutants (20
  checks; the rest below).
- The top's floorplan: with the banks facing each other on the `rdrsp_`
  pins, a probe route of the placed top overflowed 29,527 times over the east
  bank; with the banks moved apart the top's global route has no overflow
  (r09).
- Own checks, each seen to fail on a broken input: scan shift through every
  chain (passes on the routed pipe), a four-state reset simulation (passes
  on the frozen netlists), flat timing across the levels and the targets
  check (`scripts/`).

Open (rows in `signoff/pending`, details in `runs/`):

- Top (r11): 21 router violations after the bounded route (7 shorts, 14
  spacing and end-of-line markers on M2 to M4), 20 of them in one corner in
  front of the east bank's pins and one at the west bank's mirror spot; they
  fail routing, DRC and LVS (shorts). Setup -27.3 ps (39 endpoints, the
  scanner's `hub` registers), hold -69.1 ps (834 endpoints at FF, after the
  repair before the global route), slew at about 1,120 pins a corner, led
  by a tie-cell net (a TIELO drives 582 loads: 3.4 ns on a net that never
  switches), clock slew up to 195.9 ps at 96 pins behind long leaf wires and 25 ports without a buffer,
  IR drop 3.10% (VDD) and 4.24% (VSS) against 1.5% at the draw queue SRAM in
  the south-west corner, the farthest point from the bumps, and the targets
  check's cell total and port-register arrival. Next: the top's ECO
  (`make eco-top`, written and not yet run: hold and setup repair and a
  route that takes the last violations again; port buffers and tie-net
  splitting still to be added to it), then the grid at the south-west
  corner.
- A weakness of the top's tree stage: `cts.tcl` reads the SDC again after
  hanging the SRAMs but before `cts_tree_top.tcl` delays the early branches,
  so the port budgets' reference latency is taken before the balancing; the
  top's port skew items pass in r11, and the stage is to read it once more
  after the balancing when the top's tree is next rebuilt.
- Pipe sign-off misses (r11): setup -1.48 ps on 2 endpoints, since the ECO
  repairs setup to a margin of 0; IR drop 1.22% (VDD) and 1.25% (VSS)
  against its 1.0% share.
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
| pipe setup WNS at 1.111 ns (SS, 5% OCV, 35 ps) | met | -1.48 ps at 2 endpoints after the ECO with the clock split (+0.10 in r10; -50.0 routed, +56.6 placed) | r11 sign-off (r08 to r10) |
| pipe hold WNS | met | +4.96 ps after the ECO (-7.7 routed) | r11 sign-off (r08 to r10) |
| pipe clock slew at TT | at most 60 ps | passes after the clock leaf split (61.5 ps at 4 pins before) | r11 sign-off (r10) |
| pipe global-route overflow | 0 | 0 (38,371 with the SRAMs on the south edge, r07) | r08, r09 |
| pipe router violations, DRC | 0 | 0 after the ECO's route; DRC passes | r10, r11 |
| pipe static IR drop | 1.0% | 1.22% VDD, 1.25% VSS | r08 to r11 sign-off |
| top placed setup WNS at 1.111 ns | met | +63.4 ps | r09 |
| top global-route overflow | 0 | 0 (29,527 in a placed probe with the banks facing each other) | r09 |
| top setup WNS on global-route parasitics | met | +0.14 ps after repair (-96.6 before) | r09 |
| top hold WNS on global-route parasitics | met | +10.0 ps on placement parasitics before the route; -62.9 ps after it, left to an ECO on the routed top | r09 |
| top router violations | 0 | 21 after the bounded route's 21 passes, 20 of them at the east bank's pin corner (3 when r10's unbounded route was stopped in pass 43) | r11 (r10) |
| top setup WNS, extracted (SS) | met | -27.3 ps, 39 endpoints | r11 sign-off |
| top hold WNS, extracted | met | -69.1 ps at FF (834 endpoints), -49.9 ps at SS | r11 sign-off |
| flat timing across levels (func, SS / FF) | met | setup -27.3 / +244.0 ps, hold -58.6 / -69.1 ps; clk insertion top 818, pipes 791 and 780, SRAMs 809 ps at SS | r11 `make flat-timing` |
| scan shift through all 16 chains | passes | passes on the routed top (20,144 flops) | r11 `make scan-shift-top` |
| SLVT share of cells | at most 28% | 0.0% in the pipe and at the top (the targets check rounds to 0.1%) | r11 `make check-targets` |
| cells as placed | about 48,000 | 112,925 (pipe 30,255 twice, top 52,415); 151,285 at final with trees, hold buffers and ECO cells (the targets check's count) | r09, r11 `make check-targets` |
| SRAMs | 18 | 18 | netlists |
| clk insertion across levels (SS) | means within 55.6 ps | 38.2 ps apart (top 818, pipes 791 and 780, SRAMs 809 ps) | r11 `make check-targets` |
| pipe port registers' clk arrival (SS) | within 55.6 ps of the mean | 72.0 ps (2,298 registers, flop skew 164.7 ps) | r11 `make check-targets` |
| utilization at final | at most 80% | pipe 52.9%, top 54.4% | r11 `make check-targets` |
| top static IR drop | 1.5% | 3.10% VDD, 4.24% VSS at the draw queue SRAM in the south-west corner | r11 sign-off |
| sign-off | SIGNOFF PASS at both levels | pipe: SIGNOFF FAIL, 25 checks pass; slack failed on the -1.48 ps miss (since listed), clocks on its stale row (removed), ir open. Top: SIGNOFF FAIL, 20 checks pass; routing, ir, drc, lvs, slack, clocks, electrical, levels and record failed (since listed), goals open | r11 (commit 413eb4f) |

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
  lock,design,bench,mutants` and `--only coverage` at both levels, synthesis
  of both levels, the pipe through placement, `signoff run --early` on both
  levels, the floorplan check, the pipe's scan shift on its placed netlist and
  the four-state reset simulation. `.ci/run` calls it.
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
