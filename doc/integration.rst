Ironwork-PA integration notes
=============================

The chip carries eight Ironwork-PA blocks, one in each shader-array cluster.
Each block takes draws from the command processor, reads index words from L2
and feeds shader dispatch and setup. Its ports, formats and registers are
defined in *Ironwork-PA interface*. The rules below concern its neighbours in
the cluster, which must keep them for the block to work.

Core reset
----------

``rst_n`` is the cluster's core reset. It must reset L2's request path for
this block, shader dispatch and setup together with the block, so that nothing
from before the reset is delivered after it (DR-6):

* L2 drops all responses to requests made before the reset.
* Setup drops the triangle records that it holds, because the batches that
  carry their vertices are lost.
* Shader dispatch drops any wave that it has not started.
* The command processor need not be reset. A draw whose packets were not
  all taken before the reset is lost, and the command processor must send
  it again from packet A. After the reset the block waits for an A and drops
  a stray B, counting it in ``PACKET_ERRORS`` (DR-19).

Records may leave the block before their wave, so a reset of the block alone
in mid-traffic would leave setup waiting for vertices that never come. The
block asserts the reset asynchronously and releases it two ``clk`` cycles after
``rst_n`` rises. While it is asserted and during those two cycles no link of
the block accepts or offers a transfer. ``reg_rst_n`` resets only the register
port and may be used alone at any time.

Setup credits
-------------

The block counts the free record slots in setup. The count starts at
``SETUP_SLOTS`` when ``rst_n`` is released, and setup sends no initial credits.
``SETUP_SLOTS`` resets to 64 and must equal the number of record slots in
setup. If it differs, the register is written while the block is idle and
setup holds no record, and the write sets the credit count. Setup returns 0
to 3 slots a cycle on ``credit_count``.

Setup must return the credits in the order in which it received the
records, one credit for each record, and it must not hold back a credit once
it has used the record. Setup may credit a record before its batch's wave
has left, and the block still launches that wave whole. The block counts the
returned credits to learn which of its batches setup no longer reads, and it
reuses a batch's slots only after that. A setup with fewer than 64 slots is
therefore described by writing ``SETUP_SLOTS``, not by keeping credits.

L2
--

L2 returns exactly one response for each request, in request order, and holds
a response on ``rdrsp_`` until it is taken. ``rdrsp_ready`` can fall while
responses are outstanding. The block keeps no more requests outstanding than
it has free slots in its read-return buffer (64 in each bank), and the slot
and bank fields of ``rdreq_data`` are for tracing only.

Shader dispatch
---------------

Shader dispatch keeps the shaded vertices until setup has used them, and
setup uses them in API order. Each pipe of the block keeps at most
``LIVE_BATCHES`` batches live, from the cycle in which it opens a batch until
setup has returned the credit of the batch's last record (*Ironwork-PA
interface*, Batches). So at most ``2 * LIVE_BATCHES`` batches of the block
have vertices that setup may still need.

Dispatch must be able to keep the vertices of ``2 * LIVE_BATCHES`` batches,
both pipes together, without waiting for setup. ``wave_ready`` may depend on
dispatch's own vertex storage, which setup frees, but only beyond that many
batches. It must not depend on triangle records or on any other state of
setup. A dispatch that keeps fewer batches is integrated with
``LIVE_BATCHES`` set to half of what it keeps, for example 16 for a
dispatch that keeps 32 batches.

The reason is the order of setup. If dispatch could fill with one pipe's
later batches, the batch that setup waits for might never be launched, and
the block would hang. The block itself does not hold a wave back for setup
credits. Waves of the two pipes interleave in whole batches in any order.

Register port
-------------

The register port runs on ``reg_clk`` at 200 MHz, asynchronous to ``clk``,
with a four-phase request and acknowledge handshake. The requester raises
``reg_req`` only while ``reg_ack`` is low and holds ``reg_write``,
``reg_addr`` and ``reg_wdata`` stable until ``reg_ack`` rises. Both clocks
must run for an access to complete, because the access is made in the ``clk``
domain. A request made while ``rst_n`` is asserted is held and served after
the release. Inputs and outputs of the port each have 40% of the 5 ns period
outside the block.

Pins and timing
---------------

All buses are on the long south edge, in the cluster crossbar's order from
west to east:

.. list-table::
   :header-rows: 1

   * - link
     - pins
   * - ``draw_valid``, ``draw_ready``, ``draw_data``
     - 98
   * - ``rdreq_valid``, ``rdreq_ready``, ``rdreq_data``
     - 66
   * - ``rdrsp_valid``, ``rdrsp_ready``, ``rdrsp_data``
     - 258
   * - ``wave_valid``, ``wave_ready``, ``wave_data``
     - 290
   * - ``tri_valid``, ``tri_ready``, ``tri_data``
     - 106
   * - ``credit_count``
     - 2

Each bus has its bits in ascending order from west to east, with its valid
and ready beside bit 0. Clocks, resets, test and the register port are on the
north edge. The exact pin positions and layers are in the LEF view.

The outside delay of each link is given in *Ironwork-PA specification*,
Clocks and timing. It applies to all signals of the link in both directions
and is counted from the mean clock arrival at the block's port registers, so
any skew between the cluster's flops and those registers comes out of the
cluster's share. The same figures hold at 900 MHz and 940 MHz. The clocks
and their periods in each mode are in the same section, and the SDCs of each
revision's hand-off carry all of these figures resolved.

In functional operation ``scan_en`` and ``test_mode`` are tied to 0. In shift
both are 1, both clocks run at 100 MHz, the reset synchronizers are bypassed,
and ``scan_in[15:0]`` and ``scan_out[15:0]`` carry 16 chains.

Supply
------

The block uses all layers up to M9 within its outline, so the chip routes
nothing over it. Its supply mesh on M8 and M9 is fed from the cluster's bumps,
which the block expects as 16 um pads in one lattice over its outline. VDD and
VSS alternate along every row and column of the lattice:

.. list-table:: Supply pads (block coordinates, origin at the die's south-west corner)
   :header-rows: 1

   * - item
     - value
   * - pad size
     - 16 x 16 um, on M9
   * - lattice
     - 15 columns 24.5 um apart, 4 rows 53.5 um apart
   * - first pad centre
     - (9.346, 9.660) um, VDD
   * - rail of a pad
     - VDD where column + row is even, VSS where it is odd
   * - pads per rail
     - 30
   * - pitch per rail
     - 49.0 um along a row, alternate rows shifted by 24.5 um
   * - farthest core point from a pad of either rail
     - about 35 um

The static IR drop limit of 2.5% is counted from the pads and shared as 1.5%
at the top and 1.0% inside a pipe, and it holds only with every pad in place.
In the sustained workload of the testbench the block draws 117.7 mW at TT
(run r11), about 170 mA on each rail at 0.7 V, or about 6 mA a pad. Of this,
the top's own cells and SRAMs take about 42 mA a rail (29.4 mW in sign-off's
IR analysis) and the two pipes the rest.

Registers
---------

The register map is in *Ironwork-PA interface*, Registers, and the resets
that act on it in the same document's Resets. Three registers describe the
cluster to the block. Each is written at bring-up, while ``STATUS.idle`` is
set, where the cluster differs from its reset value:

* ``SETUP_SLOTS``, the number of record slots in setup (see Setup credits)
* ``LIVE_BATCHES``, half the batches that shader dispatch keeps (see Shader
  dispatch)
* ``CONTROL``, the provoking vertex and whether the event counters count

A reset of one domain alone, ``rst_n`` or ``reg_rst_n``, keeps these three.
They return to their reset values only while ``rst_n`` and ``reg_rst_n`` are
asserted together, as at power-up, and must then be written again.

All other registers are the identity, the status and the event counters,
which are only read or cleared.

Revisions
---------

Two revisions are delivered:

* 900 MHz (1.111 ns), the frozen design, which ships with the first
  stepping; its top has four ECO rounds, the last of which (Vt swaps for
  flat timing) finds nothing to change on the present layout
* 940 MHz (1.064 ns), reached by timing ECO on the frozen routed databases
  (the pipe in one round; the top after its third round, in two rounds)
  for the faster product bin, pending shader dispatch's own closure there

Both have the same outline, pins, macro placement, power grid and clock tree,
and the same function. They differ only in cell sizes, threshold voltages and
buffering. Each revision's LEF is written from its own database.

Hand-off views
--------------

``make handoff`` writes both revisions from their final databases, the 900
MHz one into ``build/handoff/900`` and the 940 MHz one into
``build/handoff/940`` (``make handoff-900`` and ``make handoff-940`` build
one). It runs no stage of the flow, so the databases must exist first, as
they do after ``make signoff``. Each folder holds:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``ironwork_pa.gds``
     - layout of the block with both pipes
   * - ``ironwork_pa.lef``
     - outline, pins and obstructions
   * - ``ironwork_pa_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model at SS, TT and FF, with ``clk`` at the revision's period
   * - ``ironwork_pa.v``, ``iw_pipe.v``
     - gate-level netlists of the top and of the pipe, which the top
       instantiates twice (``u_pipe0``, ``u_pipe1``)
   * - ``ironwork_pa.spef``, ``iw_pipe.spef``
     - parasitics of each level, for every corner
   * - ``ironwork_pa_func.sdc``, ``ironwork_pa_shift.sdc``
     - constraints by mode, resolved
   * - ``timing/MODE_CORNER.rpt``
     - the five worst setup and hold paths of each path group, clock skew
       and slew, capacitance and fanout violators, for each mode at SS, TT
       and FF
   * - ``timing/MODE_CORNER.txt``, ``timing/summary.txt``
     - worst and total slack and failing endpoints, for each mode and corner
   * - ``eco/``
     - the ECO round scripts and their lists of changed instances (940 MHz
       only)
   * - ``SHA256SUMS``
     - checksums of the files above

``scripts/check_handoff.py`` then checks the folder: every file is there and
names its design, the netlists have no filler, decap or tap cell, the SDCs
read no other file and name no path, each reads alone in sta on the two
netlists with ``clk`` at the revision's period, and every report has its
figures. ``make handoff`` fails if either revision fails.

The netlists are written with ``write_verilog -remove_cells`` for the masters
whose LEF class is a core spacer or a well tap, which in ASAP7 includes the
decaps. We hand over no power-aware netlist, because the cluster takes the
block as a GDS cell with its LEF, and the block's own LVS is part of its
sign-off.

ASAP7 has one set of extraction rules with a single process corner, so the
extracted wire resistance and capacitance are the same at SS, TT and FF. One
SPEF per level therefore serves every corner, and only the cell libraries
change between corners.

The timing models come from ``write_timing_model``, one session a corner,
with the pipes by their views of the same revision. The period does not enter
such a model. The pipe's SS model written at 1111 ps and at 1064 ps from the
900 MHz pipe of run r13 were identical, and so were the top's models at all
three corners, written from its routed database of run r13 before its ECO.
The hand-off still writes each revision's models at its own period.

The committed SDCs count each port delay from the mean clock arrival at the
port registers through a helper that is installed with the sign-off command
and is not handed over. The hand-off therefore writes them out resolved. The
committed SDC is read in sta on the handed-over netlists and SPEFs, with SS,
TT and FF loaded and the clocks propagated, and written back with
``write_sdc``. Each port delay then names as its ``-reference_pin`` the
register clock pin nearest the mean arrival at all three corners. Case
analysis, derates and exceptions are written as they were read, and the
pipes' SRAMs get the same 10% derate as the top's, because they also have only
a typical view. The reason for each exception is given in the committed SDC.

The timing reports time the flat block, both netlists with their SPEFs, from
the handed-over SDC as it stands, in one sta session for each mode and
corner. They are the project's own reports. Sign-off times the top with the
pipes by their Liberty views, and only its slack check counts.

Not signed off
--------------

The open items of each level stand in ``signoff/pending``, each with its
figure and cause. At run r23 they are:

* 900 MHz: the pipe is signed off (SIGNOFF PASS). The top's sign-off run
  ends SIGNOFF OPEN with one open item, ir: the analysis draws each pipe's
  whole current at one node tied to the middles of its M6 supply stripes and
  reads VDD 1.72% against 1.5% there. It is listed as a fault of the tool,
  and the project's own analysis with that current spread along the stripes
  reads VDD 0.72% and VSS 1.44%. Every other check passes, slack, electrical,
  clocks, DRC and LVS among them.
* 940 MHz: the pipe is signed off (SIGNOFF PASS). The top's sign-off run
  ends SIGNOFF OPEN with ir alone (VDD 1.77% at the same node), its slack,
  electrical and frozen items passing at 1.064 ns.
* Both: flat timing across both netlists, which takes the ports' budgets
  from the mean clock arrival of all registers, the pipes' included, is met
  in both modes at SS and FF: 900 MHz setup +12.2 ps at SS and hold +3.7 ps
  at FF (``make flat-timing``), 940 MHz setup +5.6 ps at SS and hold +4.0 ps
  at FF after three Vt swaps for flat timing (``make flat-timing-940``). It is the project's own check, not a
  sign-off item.
* Both: the top's share of hold cells (3.1% against 3%) misses its target;
  the 940 MHz rounds keep the clock tree.

Every SRAM is an abstract view with a typical timing model and no layout, so
its cells in the GDS are empty, and every timing figure at an SRAM pin is an
estimate. The hand-off's own reports and checks are no sign-off of either
revision.
