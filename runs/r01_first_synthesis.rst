First synthesis of both levels
==============================

ORFS synthesis, hierarchical, LVT only, flops mapped to DFFHQN, SS corner, on
the first complete RTL (32 lanes). The pipe's netlist came out three times the
plan.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - logic
     - inverters
     - buffers
     - flops
     - std-cell area (um2)
   * - iw_pipe
     - 41,089
     - 28,521
     - 3,363
     - 4,967
     - 4,208
     - 5,104
   * - ironwork_pa (pipes as black boxes)
     - 56,072
     - 33,296
     - 6,107
     - 5,191
     - 11,371
     - 7,437

By unit the pipe held the match (19,128 cells, 1,531 flops), slots (8,421),
records (6,345), assembler (5,286) and queue (1,815). The plan had 13,000 a
pipe and 22,000 at the top (design review DR-15).

Timing at synthesis (SS, no wires, ideal clocks, 5% derate, 35 ps
uncertainty) was -10.6 ps at 1.111 ns and -57.6 ps at 1.064 ns in the pipe.
The failing path was not the match loop (+554 ps) but the stall::

  u_match/result_lanes_before -> assembler push logic -> room checks -> fire
  -> u_queue -> u_match/entry_lane   (1,078 ps)

What followed:

- The pipe's stall was taken from a room flag set a cycle ahead, and every
  enabled register bank in the pipe was clock gated (run r02).
- ``BATCH_LANES`` went to 27. About 480 cells a lane sit in the match. Every
  value from 24 to 32 leaves the block far above the plan, and 24 to 26 add
  DR-1's write-through buffer (about 2,000 cells a pipe), so 27 comes nearest.
- The skid buffer's data registers were clock gated, which took its hold mux
  off every bit.
