Ironwork-PA floorplan
=====================

The block is two copies of the reuse pipe partition ``iw_pipe`` side by side
along the north of the die, with a channel between them, over a band that
holds the top's own logic and SRAMs. Every bus leaves on the long south edge,
so both pipes turn their interface to the die centre, and the band carries the
traffic between the pins, the pipes and the top's units. The clock, resets,
scan and register port come in on the north edge and run down the channel.

Sizes
-----

The outline was fixed at RTL freeze, from the synthesized netlists at the
specification's starting utilization of 48% (standard cells and SRAMs over the
core). Both floorplan stages take it as given numbers (the pipe a core of
3,202 sites by 423 rows inside a margin of two rows), so a new netlist cannot
move it, and ``make check-floorplan-top`` fails on any other outline.

The pipe core was sized as the pipe's cell and SRAM area over 0.48, with the
aspect of the planned 140 x 92 um (1.52), rounded up to whole rows (0.27 um)
and sites (0.054 um), and a margin of two rows all round gives the pipe's die.
The top's width is two pipes, the 11.556 um channel and a margin of four rows
on each side. Its height is one pipe, the band and the same margin.

.. list-table:: Frozen outline
   :header-rows: 1

   * - item
     - pipe
     - top
   * - die (um)
     - 173.988 x 115.290
     - 361.692 x 179.820
   * - core margin (um)
     - 0.54
     - 1.08
   * - band under the pipes (um)
     -
     - 62.370
   * - utilization at the floorplan
     - 49.9%
     - 49.2%, the pipes counted by their contents

The top's floorplan counts each pipe as a solid block. Counted by their
contents, the pipes, the top's cells and its SRAMs fill about 46% of the top's
core, a little under 48%, because the pipes' own margins and the centre
channel hold no cells. The netlists are 2.4 times the planned cell count
(13,000 a pipe, 22,000 at the top), so the die is larger than the first
estimate of 290 x 145 um. It keeps the planned 2:1 aspect (2.01) and the
planned arrangement.

Reuse pipe
----------

The pipe is laid out in R0 with its interface at the east end of its south
edge, which is the die centre for both copies. Every SRAM has its pins on its
west edge (M4), so an SRAM against the west core edge is mirrored (MY) to turn
its pins east, and one against the east edge stays in R0. Each SRAM stands
flush with the core edge and faces its pins to the logic.

.. list-table:: Pipe SRAMs
   :header-rows: 1

   * - memory
     - master
     - place
     - orientation
   * - batch descriptors
     - fakeram7_64x28
     - south-west corner
     - MY
   * - slot map
     - fakeram_256x128
     - west edge, flush north
     - MY
   * - index queue (3)
     - fakeregfile_128x64
     - north edge at the east end, 10 um apart, the east bank 10 um in from
       the east edge
     - R0
   * - record buffer (2)
     - fakeram7_64x256
     - north edge, back to back, 10 um west of the index queue
     - R0 (west bank), MY (east bank)

The match array and the assembler fill the open area south of the record
buffer and the index queue, between the slot map's pins and the interface.
The index queue and the record buffer first stood on the south edge right
behind the interface pins, where the pins' nets and the SRAMs' own pins met
in the same channels and the global route overflowed (run r07).
The slot map's pins and the west record bank share the wide column west of
the record buffer, and the east bank shares a 10 um channel with the index
queue.

The interface pins sit on M5 on the south edge, four tracks (0.192 um) apart,
and end 1 um short of the east core edge. West to east they are ``evt_``,
``cfg_``, ``lane_``, ``rec_`` and ``in_``, each bus with valid and ready
beside bit 0 and its bits ascending. ``in_`` is nearest the centre, where the
expander lanes are. Clock, reset, scan and ``test_mode`` pins are on M4 on the
east edge, in the 28 um below the north margin, facing the channel. Only M5
is used on the south edge because the mirrored copy can keep only one
layer's pins on the top's tracks.

Top
---

``u_pipe0`` is in R0 at the north-west corner and ``u_pipe1`` in MY at the
north-east corner, 11.6 um apart. The pipes' M4 and M5 pins must land on the
top's tracks, which have a pitch of 48 nm and an offset of 12 nm on both
levels, so ``u_pipe0`` has its corner on the 48 nm grid and ``u_pipe1`` its
east edge 24 nm past it.

The band below the pipes holds, west to east:

* the draw intake and the draw queue (two fakeram_32x46, MY, stacked at the
  south-west corner);
* the request generator;
* the read-return buffer: two fakeram7_64x256 flush with the south edge,
  symmetric about the die centre and 110 um apart, each under its pipe's
  interface with its pins facing the centre (the west bank MY, the east bank
  R0); between them lie the response registers, the write buffers and the
  bank read logic;
* the restart scanner and both expander lanes around the centre;
* the wave launcher near ``wave_`` and the order merge near ``tri_``.

The banks block M1 to M4 and hold 523 pins each on one edge. Facing each
other across a 16 um channel on the ``rdrsp_`` pins, as first placed, the
east bank's 256 read nets had to cross the bank towards its logic on M6
alone, and a probe route of the placed top overflowed 29,527 times over it;
in the present places the probe route ends with 89 after 10 iterations, and
the stage's route with none (run r09).

Only the SRAMs are placed by the script. The placer puts the units in this
order because the pins and SRAMs pull them there.

The register port (``u_regs``) and the core reset synchronizer are fenced
into the channel between the pipes (an exclusive region), so the register
port sits with the north pins and the clock and resets come down the channel
to the band.

Every bus is on the south edge in the crossbar's order, west to east:
``draw_``, ``rdreq_``, ``rdrsp_``, ``wave_``, ``tri_`` and ``credit_``, each
with valid and ready beside bit 0 and its bits ascending. The pins alternate
between M5 and M7 and are spread evenly over the core width. Every other port
is on M7 on the north edge, within 20 um of the centre, over the channel and
the pipes' inner corners.

Pins are placed by query in both levels: the buses are found by prefix and
sorted, and the north and east pins are whatever remains.

Keep-outs
---------

Every SRAM and both pipes carry a 2 um halo, and the rows are cut 2 um around
them, so no cell lands on an SRAM's pin edge or against a pipe. The halo also
gives the SRAM grids room to reach the M4 supply pins.

In front of each read-return bank the rows are cut over a strip 8 um deep
from the pin edge, from the bank's south edge to 2 um above its read-data
pins. A bank has a pin on every M4 track over its read data (256 pins in
12.3 um at the south end of its pin edge). In run r11 the read registers,
clock buffers and hold buffers filled the area in front of the east bank to
90 to 100% of its sites, against 55 to 65% after placement, and stood under
the M2 to M5 via stacks of the M5 strap pair 7.6 um from the pins. The router
left 20 shorts and spacing markers among those stacks at the north end of the
read-data span, and one at the west bank's strap pair 5.2 um from its pins.
With no rows in the strip there are no rails and no via stacks there either,
so the read nets spread over M2 to M5 before they meet a cell, and the strap
pair crosses the strip on M5 without vias. The write-data and address pins
further north keep the 2 um halo alone, since the router had no marker there.

The strip's effect on the route is not yet settled. A probe global route of
the placed top (M2 to M7, adjustment 0.25, 10 iterations) ended with 216
overflows, against 89 on the placement before the strips, and most of the
new ones lie over the west bank's pin corner (x 118 to 125 um, y 0 to 20 um)
on M2, M4 and M6. No detailed route has been run with the strips.

Power grid
----------

Both levels use the platform's rails on M1 and M2. The pipe's straps stop at
M6, and the top adds M7 to M9 above them. Pitches are those of one strap
pair, VDD and VSS.

.. list-table:: Supply straps
   :header-rows: 1

   * - layer
     - level
     - width (um)
     - pitch (um)
     - use
   * - M1, M2
     - both
     - 0.018
     - 0.54
     - rails
   * - M5
     - both
     - 0.12
     - 5.4
     - straps, and the SRAMs' connection to their M4 pins
   * - M5
     - pipe
     - 0.12
     - 1.08
     - straps over the SRAMs, to their M4 pins
   * - M5 over the draw queue SRAMs
     - top
     - 0.12
     - 1.08
     - taps on the SRAMs' M4 supply stripes
   * - M6 over the draw queue SRAMs
     - top
     - 0.288
     - 1.08
     - carry the SRAMs' current from M5 to M7
   * - M7 over the draw queue SRAMs
     - top
     - 0.544
     - 3.0
     - two pairs over each SRAM, up to the M8 mesh
   * - M6
     - both
     - 0.288
     - 5.4
     - straps; in the pipe these are the supply pins
   * - M7
     - top
     - 0.544
     - 10.8
     - straps over everything, with a via array on every pipe M6 pin at
       every crossing
   * - M8, M9
     - top
     - 1.6
     - 5.4
     - mesh fed by the pads

pdngen's default via arrays are too dense for the rule deck above M6, so the
M6 to M7 connections use a cut pitch of 0.078 um and the M8 to M9 ones
0.114 um.

The pipe is fed only over its M6 straps, which are its supply pins and the
top's landing pattern, so their width, spacing, pitch and offset (0.288, 0.096,
5.4 and 0.513 um) are fixed. Its share of the static drop is 1.0%, and
everything below M6 is sized to it. The rows are an even load of about
2.2 uW/um2 (44 mW in all). Below the last M6 strap no cell is more than
2.7 um of M5 from one, so the core's M5 straps at 5.4 um hold most rows to
about 0.2%; the rows along the north edge reach about 5.2 um from the last
VDD strap.

The SRAMs are concentrated loads. At the workload's activity, with the
specification's allowance per macro, sign-off gives each fakeram about 2.6 mW
and each index queue bank (fakeregfile) 5.0 mW. Their current enters the
grid on their M4 pin rows and reaches M6 only through the M5 straps that cross
them. The batch descriptor SRAM is 6 um tall, and only
one VDD strap on M6 crosses it, because the next one lies 0.1 um past its
north edge, out of reach of its grid. With the core's three straps over it,
its 2.6 mW read 1.22% on VDD and 1.25% on VSS. Every SRAM therefore gets M5
straps of its own at a pitch of 1.08 um for each rail, five times the core's
density. They take M5 tracks only over the SRAMs, where no cell is placed.

.. list-table:: Static drop of the routed pipe, as routed and with its grid
   rebuilt by the grid script of the time (run r10, and run r12 in the last row)
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - worst place
   * - core straps over the SRAMs
     - 1.22%
     - 1.25%
     - batch descriptor SRAM
   * - SRAM straps at 1.08 um
     - 0.75%
     - 0.74%
     - cells between index queue banks 0 and 1, north of the last M6 strap
       (the descriptor SRAM now 0.66% and 0.48%)
   * - r12: and an M5 pair in front of each index queue bank
     - 0.66%
     - 0.48%
     - batch descriptor SRAM (1.02% and 0.76% before, at the clock buffer of
       index queue bank 1)

Square arrays of eight V5 cuts (78 nm pitch) in place of pdngen's two bar
cuts between M5 and M6 read 1.30% on VDD, worse than the bars, so the bars
stay.

On run r12 the worst place was the SRAM clock buffer in front of index queue
bank 1 (1.02% on VDD), 3.5 um of M2 rail from the channel's one M5 strap, and
those rails alone dropped 5 mV. Every index queue bank now gets an M5 pair
2.4 um in front of its pin edge, which leaves 3.2 mV (0.46%) as the most in the
north rows. Drawing the pattern's VDD strap that lies 0.23 um past the core's
north edge as well saved only 0.5 mV more there, so the pins stay as they were.

The cluster's bumps are modelled as 16 um pads in one lattice of 15 columns
24.5 um apart and 4 rows 53.5 um apart, centred on the die, with VDD and VSS
alternating along every row and column (the integration notes give the
pattern under Supply). Each rail thus has a pad within about 35 um of every core point,
the corners included. A pad feeds the M9 straps of its net under it, at
points 4 um apart, and the power grid stage writes these points as
sign-off's power sources for the top. The top's share of the drop is 1.5% of
the 2.5% (the pipe gets 1.0%).

The grid was sized from sign-off's drop and current maps of the routed top
(run r11, power as in its sign-off run):

* The first pad lattice began a full pitch in from the die edge, which left
  the draw queue SRAMs in the south-west corner 65 um from their nearest VSS
  pad: 3.10% on VDD and 4.24% on VSS.
* Each pad touched only one or two M9 straps of its net, 10.8 um apart, so
  the current crowded into them. With the new lattice and M8 and M9 at twice
  the density (the most that their 1 um spacing rule leaves at 1.6 um width),
  the drop outside the two draw queue SRAMs fell to 6.5 mV (0.93%) at most,
  highest over the band's densest logic.
* The rest sat at the draw queue SRAMs. Sign-off draws an SRAM's current
  from the middle of each M4 supply stripe (0.096 um wide), which lay 2.7 um
  from the nearest M5 strap, and that alone dropped about 10 mV. The draw
  queue SRAMs were given M5 straps of their own every 1.08 um. The banks
  keep the core's straps: a macro grid of their own also removes the core's
  M5 straps from their 2 um halo, which left the row above the east bank
  with no via to M5 and 15 mV on VDD.
* With those straps each draw queue SRAM still read 11.3 mV on VSS and
  8.7 mV on VDD, although a VDD pad stands right over it. Its 5.07 mA
  (3.55 mW) climbed from M5 to M6 only where the core's M6 straps cross it,
  through 18 V5 vias on VSS and 12 on VDD. Each has two cuts (5.9 ohm), and
  the busiest carried 0.54 mA on VSS and 0.97 mA on VDD, which is 3.2 and
  5.7 mV in the via alone. The draw queue SRAMs now get M6 straps of their own
  every 1.08 um, which gives 66 V5 vias a rail under each SRAM, and two M7
  pairs that take the current to the M8 mesh over the SRAM itself.
* M7 also carries the top's signals over the pipes, so it keeps its pitch.
  The pipes' current does not enter the top's analysis (sign-off gives the
  pipe instances no power there), and their M6 pins take an M7 via array
  every 10.8 um along their whole length.

.. list-table:: Static IR drop of the routed top of run r11 with each grid (TT)
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - worst place
   * - first pad lattice, M8 and M9 at 10.8 um
     - 3.10%
     - 4.24%
     - draw queue SRAM, south-west corner
   * - new lattice, M8 and M9 at 5.4 um
     - 1.75%
     - 2.22%
     - the same
   * - and M5 straps over the draw queue SRAMs
     - 1.24%
     - 1.61%
     - the same; 0.73% and 0.92% elsewhere

VSS still misses the top's 1.5% at the draw queue SRAMs. The nearest VSS
pads of the south-west corner stand 24.5 um east and 53.5 um north of it, the
cells beside the SRAMs see 6.4 mV, and the SRAMs' own connection adds about
5 mV.

Sign-off gives each pipe instance its own sign-off power, 43.6 mW or 62.3 mA
at 0.7 V. The solver (OpenROAD PSM) gives an instance one node per net, which
a write_pg_spice netlist of the routed top shows tied through 1 mOhm to the
middle of each of the instance's pin shapes, and draws the whole current at
that node. A pipe's 21 VDD and 22 VSS stripes therefore meet in one node and
take their current only at their middles (x 88.098 um in ``u_pipe0`` and
273.606 um in ``u_pipe1``), from 2.0 to 5.6 mA each. In ``u_pipe0`` that point
lies 8.4 um and 2.4 um from the nearest M7 straps, so the middle VDD stripe
alone carries 0.71 and 2.09 mA there, and the worst VDD drop of the top sits
at that point.

Inside the pipe the rows draw their current all along the stripes, about
17 uA per um of stripe. ``make ir-spread-top`` repeats sign-off's analysis of
the top with that distribution. It takes the layer resistances, supply and
instance powers of a sign-off run's IR scripts (``IR_SPREAD_POWER``, the run's
``ir`` folder) and the feed points of the power grid stage. Each pipe's supply
stripes become plain wires, the pipe leaves the net, and every stripe is cut
into 129 segments of 1.34 um, each a load cell of its own with an equal share
of the pipe's power. Cutting the pipe's own pin shapes would not spread the
draw, because the solver would still tie them to one node. A trial run of that
kind drew the current where the M7 straps land and read 0.7 mV at the pipes
on VDD. The check fails when a net's drop exceeds the top's 1.5%, when an
input is missing or cannot be parsed, or when the solver reports fewer load
nodes than were made.

.. list-table:: Static IR drop of the final top of run r23 (final.odb, with
   the instance powers of its sign-off run), by the pipes' current model
   :header-rows: 1

   * - pipe current
     - VDD
     - VSS
     - worst place
   * - at the stripe middles (sign-off)
     - 12.0 mV, 1.72%
     - 10.0 mV, 1.435%
     - ``u_pipe0`` (88.1, 118.8 um) on VDD, draw queue SRAM
       ``u_intake/u_queue_high/u_sram`` on VSS
   * - along the stripes (``make ir-spread-top``)
     - 5.07 mV, 0.72%
     - 10.07 mV, 1.44%
     - the top's clock buffer ``clkbuf_3_6_0_clk`` (184.0, 94.2 um) on VDD,
       ``u_intake/u_queue_high/u_sram`` on VSS; the pipes' stripes read
       2.84 mV and 2.56 mV at the ends of ``u_pipe1``'s stripes

On the routed top of run r13 before its ECO, the same analysis with the
pipes left whole read sign-off's 12.02 mV and 10.04 mV, so the two rows
differ only in the pipes' current; segments of 0.67 um changed the pipes'
worst VDD drop by 0.01 mV there. The check takes about two minutes and
1.4 GB per net.

Placement and scan
------------------

Synthesis maps every flop to DFFHQN. ASAP7's scan_replace does not work, so
the floorplan stage replaces each DFFHQN with the SDFH of the same drive by a
netlist edit, with SE on ``scan_en``. SDFH has only QN, like DFFHQN, so the
logic is unchanged and the chains invert. The reset synchronizers keep their
asynchronous flops, which have no scan version. The clock gates already have
SE on ``scan_en`` in the RTL.

Each chained ``scan_out`` port loses the RTL's tie-off at the floorplan and
gets a buffer. After global placement the chains are cut from the placed scan
flops of each clock into vertical strips of equal count and walked up each
strip in 5 um bands of alternating direction.

.. list-table:: Scan chains
   :header-rows: 1

   * - chains
     - clock
     - through
   * - 0 to 5
     - clk
     - ``u_pipe0``
   * - 6 to 11
     - clk
     - ``u_pipe1``
   * - 12 to 14
     - clk
     - the top's band and channel
   * - 15
     - reg_clk
     - the register port

No chain mixes clocks, and a chain never ends on a synchronizer's first stage
(a register whose data comes straight from a register of another clock).

Global placement is timing-driven and routability-driven at a target density
of 0.60 in the pipe and the top. It is timed in the functional mode, with
``scan_en`` and ``test_mode`` held at 0. Left free, the scan enable's buffer
tree is a 1.1 ns path at the 1.111 ns clock that only exists in shift mode at
10 ns, and it took over the timing-driven weights. Hold repair and the shift
mode come with the clock tree.

Held at 0, the scan enable's net carries no slew, so ``repair_design`` would
leave all 4,100 SE pins of a pipe on the one port. The hold on ``scan_en`` and
``test_mode`` is therefore lifted for the repair, with the paths from those
two ports left out, and the repair builds the scan enable's buffer tree. Repair
buffers that land in the channel fence join its group before detailed
placement, or the legalizer cannot place them there. Wire parasitics are
estimated with the clock on M5, because the platform's clock wire estimate
(51 ohm/um) is well above M5's.

Routing layers
--------------

The pipe routes signals on M2 to M6 and the top on M2 to M7, and the clock
from M4 up. The top crosses the pipes on M7, between its own M7 straps. M8
and M9 carry only the supply. The pipe was first held to M5 so that the top
could cross it on M6 as well, but its global route did not converge there
(run r07), and the specification's limit for the pipe is M7.

First placement
---------------

The first netlists were placed with these scripts. Timing is at SS with 5%
OCV and 35 ps of uncertainty, on estimated wire parasitics and ideal clocks,
in the functional mode.

.. list-table:: Placed pipe
   :header-rows: 1

   * - figure
     - 1.111 ns
     - 1.064 ns
   * - worst setup slack (ps)
     - -24.7
     - -71.7
   * - total negative slack (ns)
     - -3.8
     - -48.9
   * - failing endpoints
     - 370
     - 1,282

The pipe holds 37,776 cells after placement (4,094 scan flops, 14 clock
gates, 3,476 buffers), and 25.8% of them are SLVT, almost all from synthesis.
The worst slack is 2.2% of the period. Two classes miss at both periods, the
index queue's output register into the match array's entries (the
match-and-allocate loop), and paths inside the index queue. At 1.064 ns the
inputs into the slot map miss as well, by 37 ps.

The pipe's global placement ends with a weighted routing congestion of 1.64,
and a trial global route on M2 to M5 still had overflow after 20 of its
repair passes. Congestion, not area, is the pipe's limit.

Stage checks
------------

Each stage exits with an error, so that make stops, on:

* an SDC command that matches nothing;
* an unconstrained endpoint, a register without a clock, or a loop;
* a macro that is not fixed, lies outside the core or off the manufacturing
  grid, or overlaps another;
* a supply pin with no net, or a grid that check_power_grid rejects;
* an illegal placement.

A separate check holds the placed level to the targets above: utilization at
the floorplan and after placement, halos and keep-outs, pin sides and bus
order, pin layers, SRAM and pipe orientation, supply layers, the routing
layers stored in the database, and every scan chain from ``scan_in`` to
``scan_out``.
It runs as ``make check-floorplan-pipe`` and ``make check-floorplan-top``
(``scripts/check_floorplan.py``). It was seen to fail on bad input: the pipe
with its slot map turned to R0 fails "faces its pins to the core edge", and
the unstitched floorplan database fails the scan chain items. Both placed
levels of runs r05 and r06 pass it.

Fourth 900 MHz round at the top
-------------------------------

The top's own timing reads the pipes by their views. Flat timing across
both final netlists (``make flat-timing``) budgets the ports from the mean
clock arrival of all registers, the pipes' included, which sits later than
the top's own, so it can miss where the top's own timing passes: on the
layout of runs r13 to r21, after the third round, the top's own extracted
setup was +0.71 ps and flat timing read -10.4 ps at SS on the
``rdrsp_valid`` paths into the clock gate copies of
``u_fetch/u_steer/u_input_gate``.

The fourth round (``flow/scripts/eco_top4.tcl``) opens the flat session of
that check (``scripts/flat_load.tcl``, func mode, SS) on the third round's
extracted database, and while the worst setup path misses 3 ps it swaps one
of the top's own combinational cells on that path to its SLVT twin: of the
cells on the path, the one whose swap gives the path's endpoint the most
slack, provided the hold slack at its outputs stays at 20 ps or more. Hold
cells, clock gates, registers and SRAMs are never swapped, nor cells inside
the pipes. A Vt twin has the same footprint and pins, so
``flow/scripts/eco_swap.tcl`` applies the list to the routed database
without a route; extraction and the GDS follow. The list is written to
``runs/eco_top4_swaps.txt``.

On the layout of run r23 (the tree with leaves of 12) flat timing reads
setup +12.2 ps and hold +4.8 ps at SS on the third round's database, and
the round makes no swap. On the earlier layout it made one, the slew buffer
``load_slew9257`` (BUFx12f, RVT to SLVT) that drove the enables of the gate
copies: flat setup -10.4 -> +4.2 ps at SS (run r19).

940 MHz ECO rounds
------------------

The 940 MHz revision is reached by ECO rounds on the frozen databases: the
pipe's ``build/iw_pipe/final.odb`` and the top's database after its own three
ECO rounds, ``build/ironwork_pa/eco3/final.odb``. The fourth 900 MHz round
came later and is not under the top's rounds, which must make any swap
that it makes themselves (it makes none on the layout of run r23);
``scripts/eco_count.py --holds`` fails if the final 940 MHz database lacks
any swap of ``runs/eco_top4_swaps.txt``. Each round is a script in ``eco/``
(``iw_pipe_r1.tcl``, ``ironwork_pa_r1.tcl``), run by ``flow/eco940.mk`` into
``build/iw_pipe_940/`` and ``build/ironwork_pa_940/``. The 900 MHz stages and
their outputs are not touched, so make still rebuilds the frozen databases.

At the top the round script runs twice: the second time on the first
round's routed and extracted database (``build/ironwork_pa_940/r1/``),
since on the layout of run r23 the first round's route left setup at
-10.4 ps and 18 pins at FF 3.5 ps over the slew limit, on the loads of one
net of 123 loads, where its estimate before the route read +10.1 ps. Then
the fourth 900 MHz round's script (above) runs at 1064 ps on the second
round's database (``build/ironwork_pa_940/r2/``) and swaps cells on the
worst flat path to SLVT without a route (``runs/eco940_top_swaps.txt``):
in r23 three swaps took flat setup from -11.3 ps to +5.6 ps on the
``draw_valid`` input path.

A round reads the frozen database with its SPEF at every corner and times the
func SDC at 1064 ps. The SDC is read after the SPEF, because it budgets the
ports from the registers' mean clock arrival as it is read: read before the
wires, it put the top's register clock 40 ps early (run r14). It may:

* resize cells and swap their threshold voltage, SLVT included;
* insert buffers for setup in the pipe (the top's round repairs setup
  without buffering: its rebuffer move stopped on the routed top of run r23,
  RSZ-0074), and delay cells where the setup repair broke hold;
* at the top, size up the driver of a net whose extracted slew is within 3%
  of the limit, or give its loads a buffer tree, as the third 900 MHz round
  does (``flow/scripts/eco_margins.tcl``);
* move the cells that it adds or resizes, when they are legalized.

At the top, hold repair times the pipes' launch arcs with an early derate of
0.89 in place of the SDC's 0.95, since flat timing reads the paths that a
pipe launches about 11 ps worse at FF than the pipes' views do (run r14);
the SDC is unchanged.

It adds no flop, and it swaps no pins, clones no gates and removes no
buffers, so that every change is an instance added or resized. During the
repairs every net of the clock tree, from each clock port to the register
clock pins, and every buffer and inverter on it are dont_touch. Registers,
clock gates and SRAMs cannot be dont_touch, since their data inputs must
still take hold buffers, so every sequential cell is barred instead, which
keeps their sizes. Unchanged cells are locked through legalization, so the
tree keeps its cells, places and loads.
The route, extraction, GDS and the pipe's three timing views follow with the
stage scripts of the 900 MHz ECO. The route's first try at the top frees the
nets that ``flow/scripts/eco_free.py`` lists, as in the top's own ECO. The top's round times the pipes by the
pipe's 940 MHz views.

After each round ``scripts/eco_count.py`` compares the round's database with
the frozen one by instance name. Fill, decap and tap cells are left out,
because every round places them again. An instance is added, removed,
resized (another master, a Vt swap included) or moved (the same master in
another place or orientation), and a change inside the pipe counts for both
copies. The script fails when:

* the touched instances exceed 5% of the frozen instances of the block (both
  pipes and the top);
* SLVT cells, whose master ends in ``_SL``, exceed 28% of the cells of a
  level or of the block.

Every round is compared with the frozen database, not with the round before,
so the count covers all rounds together. With the 127,529 cells of run r12
(trees and hold buffers included) the budget is about 6,400 instances, and a
change inside the pipe uses two of them. Until the top's round has run, the
pipe is held to 5% of its own instances. The script writes the changed
instances to ``eco/LEVEL_rN.changes`` and the counts to
``runs/eco940_LEVEL_rN.txt``.

Each level has its own sign-off configuration, ``signoff/iw_pipe_940.toml``
and ``signoff/ironwork_pa_940.toml``. Its limits file repeats the locked
limits with clk at 1.064 ns, since a configuration can only tighten the
limits that it includes. Its ``[frozen]`` table keeps ports, pins, pin
order, outline, logic and clock tree against the frozen database (at the
top, the 900 MHz revision's final database, after its fourth round). Placement
is not kept, because new and resized cells may move. The equivalence check
compares the round's netlist with the synthesized netlist, as at 900 MHz,
and the logic item holds it to the frozen database cell by cell.
