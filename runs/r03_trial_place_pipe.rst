Trial placement of iw_pipe
==========================

Own stages (floorplan, power grid, placement with scan stitching and
``repair_design``), on a 32-lane netlist of 38,638 cells from before r02.
Timing at SS with 5% OCV, 35 ps uncertainty and ideal clocks.

- Die 181.06 x 119.88 um, core 179.98 x 118.80 um, 49.8% utilization at the
  floorplan, SRAMs flush with the core edge and facing the logic.
- Setup WNS -24.7 ps (TNS -3.8 ns) at 1.111 ns, inside the 5% target;
  -71.7 ps (TNS -48.9 ns) at 1.064 ns.
- Failing classes at both periods: index queue to the match entries (the
  match-and-allocate loop, DR-9's path) and paths inside the index queue. At
  1.064 ns the input ports to the slot map miss by 37 ps too.
- 25.8% of the cells were SLVT, almost all from that netlist's synthesis with
  every flavour allowed. Synthesis is LVT only since.
- Global placement ended at a weighted congestion of 1.64. A trial global
  route on M2 to M5 still overflowed after 21 repair passes, so routing, not
  area, limits the pipe. Not run: detailed routing.

What followed: setup repair at placement (LVT and RVT only) went into the
placement stage, and the pipe's routing layers and density stay open for the
first routed run.
