Second synthesis after the stall and gating fixes
=================================================

Same settings as r01, on the RTL with 27 lanes, the registered stall, clock
gated pipe banks and gated skid data.

.. list-table::
   :header-rows: 1

   * - level
     - r01 cells
     - r02 cells
     - r02 area with SRAMs (um2)
   * - iw_pipe
     - 41,089
     - 30,868
     - 9,310
   * - ironwork_pa (pipes as black boxes)
     - 56,072
     - 51,993
     - 10,200

The block is 113,729 cells with both pipes, 2.4 times the planned 48,000. The
largest top units are the two group packers (7,009 each), the wave launcher
(6,415) and the two expanders (about 4,300 each).

In the pipe, OpenSTA at SS without wires gave +317 ps at 1.111 ns and +270 ps
at 1.064 ns on the worst path (the room flag's input). Not run here: any
placement of this netlist (see r05).
