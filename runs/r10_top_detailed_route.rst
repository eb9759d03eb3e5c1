Top detailed route; the pipe's ECO in its chain
===============================================

This run takes the top's global-route database of r09 (commit 7bc1ad9:
0 overflow, setup +0.14 ps, hold -62.9 ps on its parasitics) into detailed
routing, splits the timing ECO into an edit stage and a route stage, and
puts the pipe's ECO into its chain. The top's route ran from commit e092d98
(its inputs unchanged since 7bc1ad9), the pipe's ECO from d387dd8 and its
sign-off run at 59f5e32, all on this machine at eight threads.

Detailed route of the top
-------------------------

``make route-top`` (``flow/scripts/drt.tcl`` unchanged from the pipe's:
fill and decap first, then ``detailed_route`` on M2 to M7, clock nets from
M4). Pin access took 11 minutes (252,375 cell pins, none without an access
point; 5,968 macro access points), reading and processing the 722,578 guides
about 15 more. The router's passes, with the violations each left::

  pass   violations   elapsed (min)
     0       28,495      29.8
     1        6,828      25.1
     2        6,074      21.7
     3        1,402      17.7
     4          769       7.0
     5          667       5.2
     6          625       4.8
     7          572       3.7
     8          512       6.6
     9          492      10.4
    10          289       8.2
    11          147       7.7
    12           83       6.4
    13           82       5.5
    14           82       5.6
    15           76       6.0

Peak memory was 27.2 GB (pass 1); from pass 4 on, the passes ran on one or
two threads (CPU time about equal to elapsed time), so a few regions held
the rest. The 76 left after pass 15 were shorts, end-of-line keep-outs,
metal spacing and cut spacing on M2 to M4 (pass 15's table).

ECO stage split
---------------

r09's pipe ECO retried the router inside the session after DRT-1231 and
then stayed at 954 violations for 60 passes that each took no time. The
stage is now two: ``flow/scripts/eco.tcl`` makes the edits (port buffers,
``repair_design``, setup and hold repair on the extracted wires, locked
legalization, wires of the changed nets and their neighbours destroyed, new
guides by the incremental global route, fill) and writes ``eco.odb``;
``flow/scripts/eco_route.tcl`` routes it in a session of its own, and on
DRT-1231 adds the pin's net to ``free_nets.txt`` and exits with status 3, so
that the Makefile runs it again from ``eco.odb`` with that net's wire
destroyed too, four tries at most (``eco_route`` in ``flow/pnr.mk``).

A first version estimated the changed nets from placement before reading
the SPEF; the repairs then stopped::

  [ERROR EST-0104] inconsistent parasitics state

so every net keeps its extracted parasitics and the repairs judge the nets
that they make without wires (EST-0027, wire-load fallback), as in r09. The
top's ECO (``make eco-top``) reads the routed pipe's views and puts every new
cell into its fence's group before legalization. Without a global-route
source for the parasitics the repairs should legalize no buffer on their
own, which is where r09's global-route stage failed (DPL-0036); this is
reasoned from r09's stack, not yet seen, since the top's ECO has not run.

Pipe ECO
--------

On the pipe the edit stage repeated r09's repairs: setup -49.98 to +0.45 ps
(21 resized, 18 of them VT swaps), one slew buffer, 51 hold buffers (hold
-7.68 to +5.12 ps), four port buffers; 56 cells added, 72 new, moved or
resized (largest move 19.7 um), 2,413 nets to route again.

The first route try stopped as in r09, 45 minutes in, at its second pass,
on the same pin::

  [ERROR DRT-1231] Pin u_slots/u_word_queue/g_entry\[3\].entry\[103\]$_DFF_P_/SI does not have access point
  ECO route: stopped at ...; net4239 added to FREE_NETS

The second try, a new session from ``eco.odb`` with that net's wire
destroyed too, routed clean: 8,858, 933, 633, 39 and 0 violations in five
passes, 65 minutes, peak 17.3 GB, no antenna violation. So r09's plateau at
954 came from retrying inside the failed session, not from the kept wires.

Extracted (``build/iw_pipe/reports/final.rpt``), worst over SS and FF:
setup +0.10 ps, hold +4.62 ps, no slew, capacitance or fanout violator.
The ECO is now in the pipe's chain: the router's database is
``route.odb`` (with ``route.spef``), and ``final.odb`` is the ECO's; the
pipe's GDS and its three timing views were made again from it, each view in
a session of its own corner, and the scan shift of every chain passes on it
(6 chains, 4,083 flops; the ECO buffered ``scan_in[3]``).

Sign-off run of the pipe after the ECO
--------------------------------------

``make signoff-pipe`` (signoff 1.6d, eight threads, about 21 minutes) at
commit 59f5e32, with the pending rows of r09::

  FAIL  electrical   13 of 14 items passed
          fail pending/*: nothing fails under the pending row iw_pipe:electrical: remove the row
  FAIL  slack        36 of 37 items passed
          fail pending/*: nothing fails under the pending row iw_pipe:slack: remove the row
  OPEN  clocks       8 of 10 items passed
          fail slew/func/TT: 61.478 ps (at most 60), u_slots/u_word_queue/g_entry[1].entry[133]$_DFF_P_/CLK; 4 of 4083 pins over
  OPEN  ir           0 of 2 items passed
          fail drop/VDD: 1.2179 % (at most 1), 8.53 mV at u_slots/u_descriptors/u_sram (7.855, 3.696)
          fail drop/VSS: 1.2457 % (at most 1), 8.72 mV at u_slots/u_descriptors/u_sram (7.855, 3.312)
  FAIL  record       23 of 24 items passed
          fail setup_slack_ns: 9.9e-05, recorded as -0.049976 (within 0.0222)
  SIGNOFF FAIL iw_pipe (not signed off): 23 passed; failed: slack, electrical, record; open: ir, clocks

Every slack and electrical item passed; the two rows were removed, and
``signoff run --only slack,electrical,clocks --record`` renewed those
figures in ``runs/signoff.csv``. DRC, LVS (traced), equivalence, gate
simulation, bench, coverage and mutants passed on the ECO's database.

Top route stopped
-----------------

The top's route passed on from pass 15 at 76 violations: 29 at pass 18
and 22 at pass 19, 17 from pass 22 (by then alternating optimization,
guide-tile and stubborn-tile passes of 1 to 14 minutes), 5 at pass 27, 4 at
pass 29 and 3 from pass 32 to pass 42. It was stopped in pass 43, 5 hours
26 minutes in, at the session's end, before it wrote its database or its
violation report, so where the last violations lie is not known. Next: the top's route now runs ``flow/scripts/drt_top.tcl``, which is
drt.tcl with the router's passes bounded (``DRT_END_ITER=20``, written at
the end of this run and not yet run), so that it ends with its database and
report; then the regions that held it, the top's ECO and the whole sign-off
run.
