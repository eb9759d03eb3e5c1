First full pass of the frozen RTL
=================================

The RTL of commit 9379378 (the live-batch limit of DR-17 and DR-18 included)
taken from synthesis through the stages of ``flow/pnr.mk`` at both levels,
with the pipe floorplan of r07's fix: index queue and record buffer on the
north edge, pipe signals up to M6.

Pipe
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - overflow
     - figure
   * - placement
     - +56.6
     -
     -
     - 30,255 cells, 50% placed utilization, no SLVT
   * - clock tree and repair
     - -3.9
     - +8.6
     -
     - 2,291 hold buffers, register latency 200 to 460 ps
   * - global route and repair
     - -3.1
     - -0.9
     - 0 (29% average use, M2 39%)
     -

Moving the SRAMs off the pin edge took the global route from 38,371 overflow
(r07) to none at the first pass.

Detailed routing reached 15,352 violations after its first pass (22 minutes
on 8 threads) and 3,227 after the second. Most of the first pass's were on
M2 (5,454 end-of-line keep-outs, 1,440 shorts, 1,066 end-of-line)::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
  EOL                  0   1066      0    194      0     81      0      6      0      0
  Short                0   1440     43    352      7    250     12     76      3     35
  eolKeepOut           0   5454      0    669      0    434      0     39      0      0

Detailed routing then converged to no violation. The routed, extracted pipe
(``make route-pipe views-pipe``) reads -50.0 ps of setup at SS and -7.7 ps of
hold at FF in the flow's own report, and its views were written one corner a
session.

Whole sign-off run of the pipe
------------------------------

``signoff run signoff/iw_pipe.toml`` (both modes, every corner, 19 minutes on
6 threads) ended in SIGNOFF FAIL with 21 checks passed. Every failure has its
row in ``signoff/pending``. The failing lines::

  FAIL  structure    5 of 6 items passed
          fail unread_input: 41 unread inputs not listed under [[allow]] what = "unread_input": in_data[152], ...
  FAIL  electrical   10 of 13 items passed
          fail slew/func/SS: 15 pins over; worst u_records/_4411_/B 0.3608 ns (at most 0.32)
          fail port_buffers: 4 ports meet logic with no buffer or pad between: in_valid, rec_ready, rst_n, scan_in[3]
  FAIL  slack        33 of 36 items passed
          fail setup/func/SS: -0.049976 ns (at least 0), u_queue/read_valid$_SDFF_PN0_/QN to u_match/group_hit[0]$_DFF_P_/D; 7 of 8988 endpoints miss
          fail hold/func/FF: -0.007685 ns (at least 0), u_queue/input_group[116]$_DFF_P_/QN to u_queue/g_bank[1].u_regfile/u_regfile/wdata_in[52]; 13 of 8988 endpoints miss
  FAIL  clocks       8 of 10 items passed
          fail slew/func/TT: 61.329 ps (at most 60), u_slots/u_word_queue/g_entry[1].entry[133]$_DFF_P_/CLK; 4 of 4083 pins over
  FAIL  gatesim      0 of 24 items passed
          fail synth/test=workload: fails from seed3: %Error: iw_wave_launch.sv:270: Assertion failed in ironwork_pa_tb.dut.u_launch
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 1.2179 % (at most 1), 8.53 mV at u_slots/u_descriptors/u_sram (7.855, 3.696)
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for iw_pipe: run once with --record, and commit it

Passed: lock, placement, size, grid, design, lvs (traced, as ASAP7 has no
deck), equiv, crossings, parasitics, corners, coverage, bench, routing,
exceptions, constrained, sdc, macros, power, rtl, drc (14,476 markers in the
14 rules that stock blocks break too) and mutants (three survivors noted,
below its bar). The unread inputs are the 40 reserved bits of a reference
group, now under ``[[allow]]``; the 41st is not yet named.

A second whole run, with the bench's reset edge fixed and ``--record``
(18 minutes on 8 threads), passed gatesim (24 of 24) and 22 checks in all.
It still failed structure on ``test_mode``, the pipe's one other unread input
(now under ``[[allow]]``, as the pipe has no reset synchronizer of its own),
and record on its stale pending row; electrical, slack, clocks and ir stayed
open at the same figures. Its figures are in ``runs/signoff.csv``.

Own checks on the routed pipe: ``make scan-shift-pipe`` passes (6 chains of
680 and 681 flops, three of them inverted), and ``make four-state`` passes on
the frozen synthesized netlists.

Top
---

The top places against the placed pipe's abstract and builds its tree
against early views of the pipe, written after the pipe's tree on estimated
wires. Placement closed at +59.6 ps with 52,547 cells.

The tree balances the top's registers to the pipes' flops, whose clock pins
the views give 331 to 453 ps of insertion. So the top's registers sit at 692
to 853 ps at SS and the pipes' clock pins at 355 and 360 ps. Chains of twelve
BUFx12 delay buffers do the balancing.

Two faults came out of the tree:

- The first try fed each top SRAM from a buffer on its leaf's input net. The
  draw queue's SRAM then had 892 ps of latency against 667 ps at the
  registers that write it, and hold repair stopped at its buffer limit
  (RSZ-0060, 11,710 buffers) with -152 ps left. Hanging the SRAMs on the leaf
  output net instead (``SRAM_CLOCK=leaf``) did not remove it: the SRAM's leaf
  is on the free branch of the tree, 210 ps after the gated branch of the
  registers that write it, and its 33 fF load slows the leaf to 159 ps::

     10   33.23   81.36  159.35  876.08 ^ clkbuf_leaf_1_clk_regs/Y (BUFx8_ASAP7_75t_R)
                 66.47   13.50  889.58 ^ u_intake/u_queue_high/u_sram/clk (fakeram_32x46)

  After 11,950 hold buffers, -149 ps remains at the draw queue's inputs.
  The cause is the gap between gated and free branches, which the tree
  builder balances only coarsely; it is the next pass's first item.
- ``reg_rst_n`` reaches ``reg_ack`` through the port's reset logic. The SDC
  bounds paths from the reset by ``set_max_delay 1000``, and the output
  delay of 2,000 ps on ``reg_ack`` is subtracted from it, so the path reads
  -1,091 ps. The constraint, not the layout, is wrong: the asynchronous
  reset's path to the port needs a bound of its own.

The top's global route was stopped after 75 minutes. After 50 extra
iterations it had not removed its overflow, dropped the non-default rule of
one clock net and started 50 more, once a clock net, as the pipe's route on
M2 to M5 had done in r07::

  [INFO GRT-0101] Running extra iterations to remove overflow.
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0_0_u_launch\/u_lane0_skid\/spare_clk

Its congestion report was not written, so where the top overflows is not yet
known. The next pass starts there: a short route with its report, the tree's
non-default rules, the gap between gated and free branches, and the
``reg_ack`` bound.

Not run at the top: detailed route, extraction, GDS, the whole sign-off run,
flat timing, the targets check and scan shift.

