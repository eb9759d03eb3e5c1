Top routed to GDS; the pipe's clock leaf split; first whole sign-off run of the top
===================================================================================

This run takes the top from its global-route database (r09, commit 7bc1ad9)
through a bounded detailed route, extraction and GDS, and makes the first
whole ``signoff run`` of the top. Beside it the pipe's ECO splits the one
clock leaf whose pins broke the TT slew limit. The top's route ran at commit
310ba0c, the pipe's ECO, the top's extraction, GDS and sign-off runs at the
commit that adds this record, all on this machine at eight threads.

Top detailed route (bounded)
----------------------------

``make route-top`` (``flow/scripts/drt_top.tcl``: ``drt.tcl`` with
``-droute_end_iter 20``). The route repeated r10's passes exactly (same
inputs, same thread count): pin access 10 minutes, then::

  pass   violations   elapsed (min)
     0       28,495      30.8
     1        6,828      38.5
     2        6,074      27.7
     3        1,402      19.3
     4          769       6.8
     5          667       5.1
     6          625       4.4
     7          572       4.3
     8          512       6.3
     9          492       9.5
    10          289       9.2
    11          147       6.4
    12           83       5.5
    13           82       5.2
    14           82       5.5
    15           76       6.0
    16           76       9.4
    17           76      11.6
    18           29       4.6
    19           22       3.1
    20           21       3.1

3 hours 42 minutes in the router (3 h 53 min for the stage), peak 27.2 GB,
no antenna violation; wire length M2 to M7 and 805,118 vias. The database,
DEF, netlist and violation report were written (``build/ironwork_pa/final.*``,
``reports/drt.rpt``).

Where the 21 lie
~~~~~~~~~~~~~~~~

``reports/drt.rpt``, by type: 7 shorts, 8 end-of-line keep-outs, 2
end-of-line spacings, 4 metal spacings, on M2 to M4. Twenty of them lie in
one window of about 1 x 5 um, x 228.0 to 228.9 um and y 10.3 to 14.9 um:
in front of the pin edge of the east read-return bank's SRAM
(``u_fetch/g_pipe[1].u_bank/u_sram``, pins on its west edge facing the die
centre), at its south end, among the bank's read logic and the M3/M4 rails.
The 21st is a metal spacing at x 131.0 um, y 6.5 um, the west bank's mirror
image of that spot. Excerpt::

  violation type: Short
          srcs: net:VDD net:u_fetch/g_pipe\[1\].u_bank/net4769
          bbox = (228.3270, 12.1330) - (228.3300, 12.1670) on Layer M3
  violation type: Short
          srcs: net:clknet_leaf_31_u_fetch\/g_pipe\[1\].u_bank\/g_buffer\[1\].entry_clk net:VSS
          bbox = (228.1280, 10.8000) - (228.2320, 10.8120) on Layer M4
  violation type: Metal Spacing
          srcs: net:u_fetch/g_pipe\[0\].u_bank/sram_read_data\[118\] net:VSS
          bbox = (131.0250, 6.4960) - (131.0400, 6.4970) on Layer M3

So the route is held by one pin-access corner at each bank, where the bank's
pins, its read logic and the rails meet the core's south edge; r10's route,
which ran on past pass 20, was down to 3 after pass 32. The mend is a route
of those nets again from the saved database (the ECO route, which also
carries the top's hold repair), not a new global route.

Top extraction
--------------

``extract.tcl`` on the routed top, timed against the pipe's views of this
run (``build/ironwork_pa/reports/final.rpt``), worst over SS and FF::

  worst slack max -27.34
  worst slack min -69.06

Setup misses by up to 27.3 ps on ``u_fetch/u_steer/word_size`` to
``u_fetch/u_scan/hub[*]`` (+0.14 ps at global route); hold by up to
69.1 ps inside the expanders (``g_lane[0].u_expander/held_*``; -62.9 ps at
global route). Both are for the top's ECO. The report's slew table is led
by ``g_lane[1].u_expander/_3808_``: a TIELO cell that drives 582 loads in
``u_pack``, 3.4 ns of slew on a net that never switches. No stage splits
tie nets (the flow has no ``repair_tie_fanout``); whether sign-off's
electrical check counts it is in the run below.

The pipe's clock leaf split
---------------------------

Cause (probe on the r10 pipe, TT): the 4 clock pins over 60 ps
(``u_slots/u_word_queue/g_entry[1].entry[131..134]``) hang on one leaf net,
``clknet_4_15_0_...g_entry[1].entry_clk``, a BUFx12 at (38.5, 73.2) um whose
ten flops stand 17 to 31 um east of it; the buffer's output slewed 22.5 ps
and its far pins 61.5 ps, so the wire, not the driver, was the cause.

Fix: ``eco.tcl`` now takes ``ECO_CLOCK_SPLITS``, the clock pins that the
clocks check names; for each of their nets the loads farther from the driver
than half the distance to the farthest load get a buffer of the driver's cell
at their centre. Here: 10 of 11 loads beyond 20.0 um to a BUFx12 at
(61.1, 63.5) um. The rest of the ECO round is as in r10 (4 port buffers,
1 slew buffer, 21 resized, 51 hold buffers; 57 cells added in all).

Its route: the first try stopped on DRT-1231 at r10's pin
(``u_slots/u_word_queue/g_entry[3].entry[103]$_DFF_P_/SI``, ``net4239``);
the second, from the saved database with that net freed, routed clean:
9,286 -> 900 -> 656 -> 44 -> 6 -> 3 -> 3 -> 0, about 85 minutes beside the
top's route, peak 17.4 GB. Extracted (``build/iw_pipe/reports/final.rpt``):
setup -1.48 ps, hold +4.84 ps. The critical path is r10's
(``u_queue/g_bank[0].u_regfile`` to ``u_match/group_hit[0]``, +0.10 ps in
r10). The ECO repairs setup to a margin of 0 (+0.45 ps before its route
here, with the touched nets unestimated), and that margin did not survive
the route: the next ECO round needs a setup margin of a few picoseconds.

Sign-off run of the pipe
------------------------

``make signoff-pipe`` (signoff 1.6d, six threads, about 27 minutes, beside
the top's run), with the pending rows as they stood before this record::

  FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.001477 ns (at least 0), u_queue/g_bank[0].u_regfile/u_regfile/rdata_out[17] to u_match/group_hit[0]$_DFF_P_/D; 2 of 8988 endpoints miss, by 0.001664 ns in all
  FAIL  clocks       10 of 11 items passed
          fail pending/slew/*/TT: nothing fails under the pending row iw_pipe:clocks:slew/*/TT: remove the row
  OPEN  ir           0 of 2 items passed
          fail drop/VDD: 1.2179 % (at most 1), 8.53 mV at u_slots/u_descriptors/u_sram (7.855, 3.696)
          fail drop/VSS: 1.2457 % (at most 1), 8.72 mV at u_slots/u_descriptors/u_sram (7.855, 3.312)
  PASS  record       24 of 24 items passed
  SIGNOFF FAIL iw_pipe (not signed off): 25 passed; failed: slack, clocks; open: ir

The clock leaf split closed the clock slew item (row removed); the setup
miss is listed. Electrical, DRC, LVS, routing, gate simulation, bench,
coverage and mutants pass; hold +4.96 ps.

First whole sign-off run of the top
-----------------------------------

``make signoff-top`` (eight threads, beside the pipe's run). A first start
failed grid (``fed/VDD``, ``fed/VSS``: no power sources) and crossings (60
crossings of the register port with no entry), because the top had not
been through a whole run before: the top's configuration now includes the
power grid stage's bump feed points (``signoff/ironwork_pa.power.toml``,
compared with the stage's output by ``make check-power-sources``, seen to
fail on a copy with one point moved by 4 nm) and five ``[[crossing]]``
entries (the handshake's two synchronizers, the two resets, and the held
request fields and read data as qualified data). The run was started again
with them::

  PASS  grid         7 of 7 items passed
  PASS  crossings    7 of 7 items passed
  FAIL  electrical   6 of 13 items passed
          fail slew/func/FF: 1143 pins over; worst g_lane[1].u_expander/u_pack/_10935_/A1 3.415 ns (at most 0.32)
          fail port_buffers: 25 ports meet logic with no buffer or pad between: draw_ready, rdreq_valid, rdrsp_ready, reg_rst_n, rst_n and 20 more
  FAIL  slack        32 of 39 items passed
          fail setup/func/SS: -0.027341 ns (at least 0), u_fetch/u_steer/word_size$_DFF_P_/QN to u_fetch/u_scan/hub[7]$_DFFE_PP_/D; 39 of 24983 endpoints miss, by 0.331 ns in all
          fail hold/func/SS: -0.049889 ns (at least 0), u_pipe0/rec_data[80] to u_merge/u_rec0_skid/spare_data[80]$_DFF_P_/D; 440 of 24929 endpoints miss, by 5.489 ns in all
          fail hold/func/FF: -0.069059 ns (at least 0), g_lane[0].u_expander/held_restart$_DFF_P_/QN to g_lane[0].u_expander/held_last1[22]$_DFF_P_/SI; 834 of 24929 endpoints miss, by 12.98 ns in all
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 3.0986 % (at most 1.5), 21.7 mV at u_intake/u_queue_high/u_sram (4.12, 6.528)
          fail drop/VSS: 4.2424 % (at most 1.5), 29.7 mV at u_intake/u_queue_high/u_sram (4.12, 6.528)
  FAIL  lvs          6 of 7 items passed
          fail shorts: 6 shorts: net5248 to u_fetch/g_pipe[1].u_bank/net8168, VDD to net13825 to u_fetch/g_pipe[1].u_bank/net4769, VSS to clknet_leaf_31_u_fetch/g_pipe[1].u_bank/g_buffer[1].entry_clk, ...
  FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 195.91 ps (at most 60), u_fetch/g_pipe[1].u_chunks/head_data[94]$_DFF_P_/CLK; 96 of 11986 pins over
  FAIL  routing      4 of 13 items passed
          (the router's 21 markers by rule and layer, and 7 shorts)

(slew and slack lines shortened to one corner each; the same misses stand
in the shift mode.) Passed: lock, size, placement, design, grid, structure,
crossings, equivalence, bench, coverage, parasitics, macros, corners, gate
simulation, power, exceptions, constrained, sdc, rtl and mutants (20). Also failed::

  FAIL  drc          3 of 5 items passed, 3687 s
          fail rule/M4.AUX.3: 2 of 'M4 may not bend' at (228.13, 10.80) in ironwork_pa, (228.23, 10.80) in ironwork_pa; stock blocks have none
          fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (228.42, 11.62) in ironwork_pa, (228.45, 11.62) in ironwork_pa; stock blocks have none
          note: the deck ran on 134 of the die's 666 windows; --seed draws others
  FAIL  levels       0 of 1 items passed
          fail iw_pipe: build/signoff/iw_pipe/report.json says FAIL
  FAIL  record       (runs/signoff.csv has no row for ironwork_pa)
  OPEN  goals        3 of 4 items passed (bench_fan_refs_per_cycle 7.874, DR-13)
  SIGNOFF FAIL ironwork_pa (not signed off): 20 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical, levels, record; open: goals

About 61 minutes in all, most of it the DRC deck's 134 windows (eight at
a time). Total power 117.7 mW at TT (the power check's macro figure is
104.6 mW; its split between the pipes and the SRAMs was not read).
The misses are listed in ``signoff/pending`` under the top's name, one row
a check.

Causes read so far: the slack and port buffer misses are the top's ECO's
work (not yet run); the electrical slew is led by tie-cell nets (a TIELOx1
driving 582 loads); the clock slew comes from 17 leaf nets, nearly all
behind clock gates, whose BUFx12 drivers slew 16 to 41 ps and their far
pins 60 to 196 ps (probe at TT), the pipe's case above; the IR drop peaks
at the draw queue SRAM in the south-west corner, about 65 um from the
nearest VSS bump of the 50 um bump grid; the routing, LVS and DRC misses
are the route's 21 markers.

Own checks on the routed top
----------------------------

- ``make flat-timing``: both levels' final netlists and SPEFs in sta, one
  run a mode and corner. func SS: setup -27.3 ps (TNS -328 ps), hold
  -58.6 ps; func FF: setup +244.0 ps, hold -69.1 ps; shift: hold -58.6 and
  -69.1 ps. Insertion at SS: top 818, ``u_pipe0`` 791, ``u_pipe1`` 780,
  SRAMs 809 ps; flop skew 164.7 ps. All four runs fail on their negative
  slack, as they should.
- ``make check-targets``: 6 met, 2 missed::

    PASS  SLVT share of cells                0.0% (pipe 0.0% twice, top 0.0%)                                       at most 28%
    FAIL  cells over both levels             151,285 (pipe 37,001 twice, top 77,283), 3.15 times 48,000             at most 1.50 times
    PASS  utilization of iw_pipe             49.9% at floorplan, 52.9% at final                                     45% to 55%, then at most 80%
    PASS  utilization of ironwork_pa         49.2% at floorplan, 54.4% at final                                     45% to 51%, then at most 80%
    PASS  clk insertion across levels        means 38.2 ps apart (func slow: top 818, u_pipe0 791, u_pipe1 780, SRAMs 809 ps) at most 55.6 ps
    FAIL  pipe port registers' clk arrival   72.0 ps from the mean (func slow, 2298 registers, flop skew 164.7 ps)  at most 55.6 ps
    PASS  pin sides and order of iw_pipe     0 faults                                                               none
    PASS  pin sides and order of ironwork_pa 0 faults                                                               none

- ``make scan-shift-top``: all 16 chains shift through (20,144 flops, 8,014
  cycles; 13 minutes): SCAN SHIFT PASS.
- ``make picture-route``: ``doc/images/ironwork_pa_route.png``.

Next
----

The top's ECO on its routed database, in its chain as the pipe's is: hold
and setup repair, port buffers, tie-net splitting and the clock leaf splits
(the last two to be added to it), and a route that takes the 21 markers at
the bank corners again; a setup margin of a few picoseconds in both levels'
ECO rounds; then the grid at the south-west corner for IR.
