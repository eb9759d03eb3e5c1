Placement of the top with setup repair
======================================

``make place-top timing-top`` with the pipe view of r05 (written with the
clock alone). The placement was run twice.

The first run took the top netlist of r02 (top RTL of commit 0de1248 with the
gated skids): 51,679 cells placed, setup WNS +1.6 ps at 1.111 ns from the
stage's own report, TNS 0. Its database was replaced by the second run.

The second run took the RTL of commit 13fc714 (port reset synchronizer,
registered chunk-queue head, restart flags beside the expander's word),
which synthesized to 53,303 cells:

- Die 361.48 x 177.12 um (2.04:1), core 359.32 x 174.96 um. The pipes sit
  north, u_pipe0 in R0 and u_pipe1 in MY, with an 11.5 um channel; the band
  is 61 um high.
- Utilization, counting each pipe by its contents: 49.2% at the floorplan,
  49.1% placed. ``check_floorplan.py ironwork_pa``: 0 failed.
- 51,494 cells placed outside the pipes: 11,737 scan flops, 108 clock gates,
  2,927 buffers, 50,821 LVT, 673 RVT, no SLVT. With both pipes the block
  holds 110,940 placed cells and 18 SRAMs.

.. list-table::
   :header-rows: 1

   * - period
     - WNS (ps)
     - TNS (ps)
     - failing class
   * - 1.111 ns
     - +35.1
     - 0
     - none
   * - 1.064 ns
     - -11.9
     - -20
     - ``u_fetch -> g_lane[1]``, 2 endpoints

The stage's own report read +54.7 ps at 1.111 ns; the standalone timing
(``make timing-top``) reads the SDC and parasitics again and gives +35.1 ps.
The register crossing into ``clk`` has 850 ps of its 1,000 ps bound left.

Paths into and out of the pipes are timed against the pipe's placed view,
which has no clock tree yet, so they move once both levels have trees. Not
run: clock tree, routing, hold, IR drop.
