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

*The placed top (run r06), lower metal layers only: `u_pipe0` (R0) and
`u_pipe1` (MY) as blocks along the north, the clock and register channel
between them, the top's logic and the two read-return buffers in the south
band, every bus on the south edge. Made by `make picture`.*

Status
------

This is the trial netlist taken through placement at both levels. It is
**not signed off**: no level has a clock tree, routing or GDS yet, no whole
`signoff run` has been made, and the RTL is not frozen. The figures below come
from commit 13fc714 (RTL, scripts and constraints of the placement runs) and
the runs named in `runs/`.

Closed:

- Specification, interface, pipe ports, floorplan note, design review table,
  chunk-protocol note and integration notes (`doc/`).
- Reference model with its self-test; Murphi models of the chunk protocol
  (`make model`: 9 configurations pass, and the 5 with a planted fault show their expected counterexample).
- Full RTL of both levels and a self-checking top-level testbench.
  `signoff run --only lock,design,bench,mutants` passes at both levels (the
  pipe tested where it stands); coverage passes (lines 100%, branches 99.8%).
- Synthesis and our own floorplan, power grid, scan and placement stages at
  both levels. Placed setup at 1.111 ns meets at both levels; `signoff run
  --early` passes at both levels.

Open (rows in `signoff/pending`, details in `runs/`):

- `bench_fan_refs_per_cycle` is 7.874 against 8.0: dealing chunk `k` to pipe
  `k mod 2` leaves the pipes unequal work when an instance has an even number
  of chunks and a short last one (design review DR-13).
- The block is 2.3 times the planned 48,000 cells (DR-15), so the outline is
  larger than the first estimate of 290 x 145 um.
- At 1.064 ns two small placed misses remain (pipe `rst_n` input -15.6 ps,
  top fetch to expander -11.9 ps).
- The pipe's trial global route overflowed on M2 to M5 (r03); routing is the
  next step's first risk.
- Not done: clock trees, routing, GDS, hand-off views, IR drop, DRC, LVS, the
  whole sign-off run, and the scan-shift, four-state and flat-timing scripts.

Targets and measured results
----------------------------

| target | specification | measured | source |
|---|---|---|---|
| strip references a cycle | at least 8.0 | 8.007 | bench `test=strip` |
| fan references a cycle | at least 8.0 | 7.874 (open, DR-13) | bench `test=fan` |
| list references a cycle (no reuse) | at least 4.0 | 4.133 | bench `test=list` |
| first triangle latency | at most 18 cycles | 14 | bench `test=latency` |
| pipe placed setup WNS at 1.111 ns (SS, 5% OCV, 35 ps) | within 5% of the period | +7.9 ps | r05 |
| top placed setup WNS at 1.111 ns | within 5% of the period | +35.1 ps | r06 |
| placed setup WNS at 1.064 ns (ECO target) | met after the ECO | pipe -15.6 ps, top -11.9 ps | r05, r06 |
| SLVT share of cells | at most 28% | 0% at both levels | r05, r06 |
| cells as placed | about 48,000 | 110,940 (pipe 29,723 twice, top 51,494) | r05, r06 |
| SRAMs | 18 | 18 | netlists |
| outline | about 2:1 at 48% starting utilization | 361.48 x 177.12 um (2.04:1), 49.2% | r06 |
| static IR drop | 2.5% (1.0% pipe, 1.5% top) | not run | |
| sign-off | SIGNOFF PASS at both levels | not run whole | |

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
  through placement, `signoff run --early` on both levels, and the floorplan
  check. `.ci/run` calls it.
- `make model` runs the Murphi models (outside CI).
- `make cases` regenerates `tests/cases/` from the reference model.
- `make synth-pipe synth-top place-pipe place-top timing-pipe timing-top`
  build the levels stage by stage under `build/`.
