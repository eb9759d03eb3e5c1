Trial placement of the top
==========================

Own stages on an early top netlist (synthesized from the first top RTL, before
the group packer registered its output) with the placed pipe of r03 as its
block view. The die is 375.84 x 181.71 um, core 373.68 x 179.55 um, 48.9% flat
utilization, band 59.6 um, centre channel 11.5 um.

The first timing read -426 ps at 1.111 ns. Every failing path ended inside a
pipe, and the required time carried a macro clock tree delay::

  1076.00 ^ u_pipe0/clk (iw_pipe)
  -802.26  273.74   macro clock tree delay
  -194.01   79.73   library setup time
  -426.20   slack (VIOLATED)

The pipe's view had been written with the SDC loaded. The SDC's driving cell
on ``clk`` and the pipe's one unbuffered clock net (no tree yet) gave about
800 ps of insertion. The view is now written with the clock alone. Timed again
with that view on the same placement:

.. list-table::
   :header-rows: 1

   * - period
     - WNS (ps)
     - TNS (ps)
     - worst classes
   * - 1.111 ns
     - -60.4
     - -1,379
     - expander lane 0 internal (-60), core reset to ports (-53),
       fetch to expander (-24)
   * - 1.064 ns
     - -107.4
     - -40,682
     - expander lane 0 internal (-107), core reset to ports (-100),
       fetch to expanders (-71, -66)

The expander path runs from the group packer's row select through about 30
cells into the boundary register's data input; the committed RTL already
registered that group, so the class does not exist in later netlists. The
reset path is the synchronized core reset masking the port readies. No setup
repair had run in this placement.

What followed: setup repair in the placement stage, a port reset synchronizer
of its own for the port masks, a registered head entry in the chunk queue and
the restart flags kept beside the expander's word (r06).
