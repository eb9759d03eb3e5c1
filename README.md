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

*The placed top of the earlier netlist (run r06), lower metal layers only: `u_pipe0` (R0) and
`u_pipe1` (MY) as blocks along the north, the clock and register channel
between them, the top's logic and the two read-return buffers in the south
band, every bus on the south edge. Made by `make picture`.*

Status
------

**Not signed off.** The RTL is frozen (below). In the first full pass of the
frozen RTL the pipe is routed, extracted, streamed to GDS and through two
whole `signoff run`s in both modes. The second ended in SIGNOFF FAIL with 22
checks passed, electrical, slack, clocks and IR drop open in
`signoff/pending`, and two configuration misses mended since (an unread
`test_mode` now allowed, a stale pending row removed). The top is placed and has its clock tree; its global route
did not remove its overflow in 75 minutes and was stopped, so the top has no
routing, GDS or whole `signoff run` yet. The figures below come from commit 2e6f526
and the runs named in `runs/` (r07, r08).

RTL freeze: the RTL of commit 9379378 is frozen. From here an RTL change
needs a reason from a report, a review or a failing test. The outline that
the 48% starting utilization gives for it:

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
  the top on the frozen RTL.
- Synthesis and our own floorplan, power grid, scan, placement, clock tree,
  routing, extraction, GDS and view stages at both levels (`flow/`).
- The pipe: no global-route overflow, no router violation, DRC, LVS (traced;
  ASAP7 has no deck), equivalence, crossings, placement, grid, routing,
  coverage, bench, gate simulation and mutants pass in its sign-off run
  (r08); its figures are recorded in `runs/signoff.csv`.
- Own checks, each seen to fail on a broken input: scan shift through every
  chain (passes on the routed pipe), a four-state reset simulation (passes
  on the frozen netlists), flat timing across the levels and the targets
  check (`scripts/`).

Open (rows in `signoff/pending`, details in `runs/`):

- Pipe sign-off misses (r08): setup -50.0 ps in the match loop and hold
  -7.7 ps at the index queue's inputs, IR drop 1.22% against its 1.0% share,
  15 slew misses and 4 unbuffered ports, 4 clock pins at 61.3 ps against
  60 ps. Gate simulation failed at the first clock because the bench's
  resets had no falling edge; the bench now gives them one, and the pipe's
  gate simulation passes.
- Top: the tree leaves -149 ps of hold at the draw queue's SRAM inputs, which
  sit on the free branch 210 ps after the gated registers that write them,
  and the constraint on `reg_rst_n` to `reg_ack` is wrong (-1,091 ps).
  The top's global route kept its overflow through 50 extra iterations and
  then restarted them for each clock net whose non-default rule it dropped;
  it was stopped with no congestion report. Routing, GDS, the whole sign-off
  run, flat timing and the targets check of the routed top are not done.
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
| strip references a cycle | at least 8.0 | 8.007 | bench `test=strip` |
| fan references a cycle | at least 8.0 | 7.874 (open, DR-13) | bench `test=fan` |
| list references a cycle (no reuse) | at least 4.0 | 4.133 | bench `test=list` |
| first triangle latency | at most 18 cycles | 14 | bench `test=latency` |
| pipe setup WNS at 1.111 ns (SS, 5% OCV, 35 ps) | met | -50.0 ps routed (+56.6 placed) | r08 sign-off |
| pipe hold WNS (FF) | met | -7.7 ps routed | r08 sign-off |
| pipe global-route overflow | 0 | 0 (38,371 with the SRAMs on the south edge, r07) | r08 |
| pipe router violations, DRC | 0 | 0; DRC passes | r08 sign-off |
| pipe static IR drop | 1.0% | 1.22% VDD, 1.25% VSS | r08 sign-off |
| top placed setup WNS at 1.111 ns | met | +59.6 ps | r08 |
| top hold after the tree | met | -149 ps (draw queue SRAM inputs) | r08 |
| SLVT share of cells | at most 28% | 0% at both levels | r08 |
| cells as placed | about 48,000 | 113,057 (pipe 30,255 twice, top 52,547) | r08 |
| SRAMs | 18 | 18 | netlists |
| top static IR drop | 1.5% | not run | |
| sign-off | SIGNOFF PASS at both levels | pipe FAIL with 22 checks passed (r08); top not run whole | |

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
  of its scripts, constraints or settings, changes.
