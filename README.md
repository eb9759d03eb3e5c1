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

*The placed top (run r05): `u_pipe0` (R0) and `u_pipe1` (MY) along the north,
the top's logic and its four SRAMs in the south band, every bus on the south
edge. Made by `make picture`.*

Status
------

This is the trial netlist taken through placement. It is **not signed off**:
no level has been through clock tree synthesis, routing or a whole
`signoff run` yet, and the RTL is not frozen. Figures below come from commit
`HEAD` of this README's landing and the runs named in `runs/`.

Closed:

- Specification, interface, design review table and integration notes (`doc/`).
- Reference model and its self-test, Murphi models of the chunk protocol.
- Full RTL of both levels and a self-checking testbench; `signoff run --only
  lock,design,bench,mutants` passes at both levels, and coverage passes.
- Synthesis, own floorplan, power grid and placement stages at both levels.

Open (each in `tb/pending`, `signoff/pending` or the run records):

- `bench_fan_refs_per_cycle` is 7.87 against 8.0, caused by chunk dealing at
  instance boundaries (design review DR-13).
- The design is 2.4 times the planned cell count (DR-15), so the outline is
  larger than the first estimate.
- Clock trees, routing, GDS, hand-off views, IR drop, DRC, LVS and the whole
  sign-off run; the four-state, scan-shift and flat-timing scripts.

Targets and measured results
----------------------------

| target | specification | measured | source |
|---|---|---|---|
| strip references a cycle | at least 8.0 | 8.007 | bench `test=strip` |
| fan references a cycle | at least 8.0 | 7.874 (open, DR-13) | bench `test=fan` |
| list references a cycle (no reuse) | at least 4.0 | 4.133 | bench `test=list` |
| first triangle latency | at most 18 cycles | 14 | bench `test=latency` |
| pipe placed setup WNS, SS, 1.111 ns | within 5% of the period | +7.9 ps | r05 |
| pipe placed setup WNS, SS, 1.064 ns | for the ECO | -15.6 ps (rst_n port only) | r05 |
| top placed setup WNS, SS, 1.111 ns | within 5% of the period | see r05 | r05 |
| SLVT share of cells | at most 28% | 0% (pipe), see r05 (top) | r05 |
| cells as placed | about 48,000 | pipe 29,723 (x2), top see r05 | r05 |
| SRAMs | 18 | 18 | netlists |
| outline | about 2:1 at 48% starting utilization | see r05 | r05 |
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
| `scripts/` | own checks and helpers |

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
