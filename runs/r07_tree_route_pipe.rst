Clock tree and global route of iw_pipe
======================================

``make cts-pipe route-pipe`` on the pipe of r05, placed again with both
corners loaded (+17.4 ps at 1.111 ns). The run decided three things: how the
SRAMs hang on the tree, that the scan enable stays out of the flow's timing,
and a new place for the index queue and the record buffer.

SRAM clock pins
---------------

The first tree took the SRAM clock pins off the net for the build and then
tied them straight onto the input net of the nearest leaf buffer. Eight pins
of 25 fF and up to 125 um of wire landed on one trunk net::

     10  197.41  250.37   53.30 1292.13 ^ clkbuf_1_1__f_clk/Y (BUFx12_ASAP7_75t_R)
      4   12.50   59.86  340.20 1632.34 ^ clkbuf_leaf_4_clk/Y (BUFx8_ASAP7_75t_R)
   832.30 network latency u_records/g_buffer[1].word[172]$_DFF_P_/CLK
   724.36 skew

Now each SRAM gets a BUFx12 of its own beside its pins, fed from the input
net of the nearest leaf buffer that drives registers. The SRAMs' latency then
lies 30 to 60 ps from their registers' and the trunk is not loaded.

Scan enable
-----------

Placement's slew repair had strung the scan enable's 4,000 loads on a chain of
35 BUFx16f (2.7 ns). With the scan controls free in the flow, so that shift
paths get hold repair, the chain read -1,318 ps at the functional period and
repair worked on 3,213 endpoints for 25 minutes. The clock tree and routing
stages now set a false path from ``scan_en`` and ``test_mode`` in their own
session, as placement already did. Sign-off times the enable at the shift
period, where 2.7 ns fits; a tree in place of the chain is left for the next
floorplan.

.. list-table:: After the tree, worst over slow and fast
   :header-rows: 1

   * - tree
     - setup WNS (ps)
     - hold WNS (ps)
     - register latency (ps)
     - cells added
   * - SRAM pins on a trunk net
     - -208 after repair
     - -244 after repair
     - 108 to 832
     - 11,700
   * - own SRAM buffers, scan enable false in the flow
     - -10.1
     - +3.0
     - 200 to 460
     - 6,821 repair buffers, of them 4,874 for hold

The spread that remains is the clock gates': a gate sits between the trunk
and its registers, so its clock pin is about 250 ps ahead of the registers
that launch its enable, and the worst setup paths end on gate enables. Most
hold buffers sit on shift paths between gated and free branches.

Global route
------------

The route on M2 to M5 did not converge. After 50 extra iterations the
overflow had grown, not shrunk::

  M2              378170        281265           74.38%            19 /  1 / 15594
  M3              497947        348417           69.97%             1 / 27 / 17358
  M4              385621        154506           40.07%            14 /  2 / 4023
  M5              366162        116677           31.86%             1 /  8 / 1396
  Total          1627900        900865           55.34%            35 / 38 / 38371

A short probe with M6 added read 477 after 5 iterations and 1,316 after 20,
with average use near 35%, so the overflow is local. Its gcells lie between
x = 110 and 140 um and y = 0 and 40 um, and the nets named there are the index
queue's and record buffer's data (``u_queue/read_data``,
``u_records/bank_read``, ``bank_write_data``, ``push_word``) and the
``rec_data`` and ``lane_data`` pins. The index queue and the record buffer
stood flush with the south edge right behind the interface pins, so all 470
pin nets had to cross the SRAM row on the layers above it while the SRAMs'
own pins crowded the same channels.

Fix, in the next run: the index queue and the record buffer move to the north
edge at the east end, which leaves the area behind the pins to the logic, and
the pipe's signals may use M6 (the specification's limit for the pipe is M7).
The top routes over the pipes on M7 and above, where the pipes' abstract
already blocked M1 to M6.

Not run: detailed route of this placement.
