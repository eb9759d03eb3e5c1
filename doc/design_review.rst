Ironwork-PA design review
=========================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They looked for faults they could show, worked
each failing case through the plan step by step and recomputed its budgets.
Each finding below changed the plan, which *Ironwork-PA specification*
now describes. The last column names the bench run (``+test=NAME``), flow run
or model that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - 32-bit list without reuse at 32 lanes. A triangle straddles the cut,
       two lanes are given twice, batches start mid-word and shared words are
       read again. The block reaches 3.64 to 3.87 references a cycle against 4.
     - fatal
     - Lanes are given per complete triangle, batches start on a word
       boundary, only full words are written and the last partial word goes
       to the launcher from a close register. The bound is 4.29 at 30 to 32
       lanes. Below 27 lanes the launcher gets a one-batch write-through
       buffer.
     - ``test=list`` at the chosen ``BATCH_LANES``
       (``bench_list_refs_per_cycle`` at least 4.0)
   * - DR-2
     - 32-bit strip with a full batch. The group v32, v31, v32, v33 overflows
       and references 90 to 95 must enter the new batch in the same cycle. A
       one-cycle cut gives 7.68 references a cycle.
     - serious
     - A carry register holds the unfinished triangle (at most two
       references), so the window is six references. The allocation into an
       empty batch is computed beside the normal one and selected by the
       overflow.
     - ``test=strip`` (``bench_strip_refs_per_cycle`` at least 8.0),
       ``test=chunks`` at every group position, trial placement of ``iw_pipe``
   * - DR-3
     - One 3-index list draw before a pause. Lanes 0 to 2 wait for lane 3,
       which never comes, while the triangle has already left, so setup
       hangs.
     - serious
     - The close register hands the partial word to the launcher when the
       batch closes.
     - ``test=latency`` (a single-triangle draw followed by idle, its wave must
       leave)
   * - DR-4
     - 16-bit list of 257 indices. Chunk 1 holds index 256 alone and yields
       no group, and the merge waits for it forever or takes a later chunk
       in its place.
     - serious
     - Each chunk ends with an end-of-chunk marker through the expander, the
       pipe and the record buffer. The merge advances only on the marker,
       so records carry no chunk number.
     - ``test=chunks`` (257 indices, a 2-index draw, a chunk of restarts
       only), the Murphi chunk-protocol model with an empty chunk
   * - DR-5
     - A 4-index strip drawn 10,000 times pays one request, one batch and one
       descriptor write and read an instance, so it runs at about 6
       references a cycle.
     - serious
     - None in hardware. The rate of 8 references a cycle is approached only
       by long strips and fans (DR-23), and the specification gives the cost
       of an instance (6 references a cycle for this case).
     - ``test=instanced``, measured rate reported beside the stated cost
   * - DR-6
     - ``rst_n`` in mid-traffic clears the open batch after its records have
       left, so setup holds triangles whose vertices never come and never
       returns their credits. Credits sent during reset are lost.
     - serious
     - ``rst_n`` is the cluster's core reset, shared with L2, shader dispatch
       and setup, so nothing from before it is delivered after it. The credit
       counter resets to ``SETUP_SLOTS`` and setup sends no initial credits.
       The integration notes state the rule.
     - ``test=core_reset`` (core reset in mid-traffic with the peer models reset
       too, and an access in the first cycle after it)
   * - DR-7
     - Write a configuration register, then hold ``rst_n`` and ``reg_rst_n``
       together for 20 cycles. The gated clock never ticks and the register
       keeps its value.
     - serious
     - The clock gate wrapper opens while the reset of its registers is
       asserted.
     - ``test=core_reset`` (every counter after ``rst_n``),
       ``test=configuration_reset`` (the reset values after both resets
       together), the four-state reset simulation from random contents
   * - DR-8
     - 16-bit list with a restart at index 10. Chunk 1 starts at index 256 and
       its first triangle is (254, 255, 256), but an expander that counts from
       the draw start builds (255, 256, 257).
     - serious
     - The chunk context carries the count of indices since the last restart
       modulo 6, which gives the list phase and the strip parity.
     - ``test=chunks`` (restart in a list, a strip and a fan at every
       position across a chunk boundary, against the reference model)
   * - DR-9
     - A gate on each match entry puts 41 to 59 ps of enable setup and 60 to
       75 ps of gated-clock lag, about 100 ps of 1,029 ps, into the loop,
       where no ECO can recover it.
     - serious
     - The per-entry write select is a mux at D, the array is gated by one
       coarse enable known a cycle early, and the loop is budgeted to the D
       pins.
     - trial placement of ``iw_pipe`` (the loop's path in the placed timing
       report)
   * - DR-10
     - 32-bit strip. While bank 0 trickles, bank 1 frees 16 slots and 16
       responses return back to back. The bank is written every cycle and
       expander 1 runs dry after 12 cycles.
     - serious
     - The expander's read wins the bank, each bank has a two-word write
       buffer, index fetch issues at most one request every two cycles to a
       bank and ``rdrsp_ready`` falls only when a write buffer fills. The
       specification gives the schedule of the burst.
     - ``test=strip`` and ``test=stall`` (a bursty L2 model)
   * - DR-11
     - 26 mW of macros and 15 to 25 mW of logic on 0.042 mm2 is about
       1 W/mm2. Single feed points 50 um apart would read 1.7 to 2.0% at the
       top against its share of 1.5%.
     - serious
     - Feeds are modelled as 16 um pad footprints on the M9 straps, M7 straps
       land on the pipes' M6 pins, and the M8 and M9 straps are about 1.6 um
       wide. The split is checked again with measured power.
     - signoff ir at both levels
   * - DR-12
     - About 2,500 fakeram inputs each need 25 to 30 ps of hold padding at
       FF, some 5,000 cells crowded at the macro pin edges and missing from
       the estimate.
     - minor
     - The SRAM clock pins hang on the register tree about 30 ps early, and the
       remaining hold cells are counted in the cell estimate.
     - first routed run (hold-buffer count in its record)

Findings from the design work
-----------------------------

These came out of the RTL, the bench and the first synthesis, after the
review. They are listed the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-13
     - 16-bit fan of 8,000 indices, two instances. Each instance has 32
       chunks and a short last one, so dealing chunk ``k`` to pipe
       ``k mod 2`` gives pipe 0 sixteen full chunks and pipe 1 fifteen and
       the short one every instance. The merge is paced by pipe 0 and the
       block reads 7.87 references a cycle; over many instances it would
       settle near 7.81.
     - serious
     - Fixed in RTL. The deal stays a running count, and the last two
       chunks of an instance with an even count share its tail, so each
       pipe gets 250 words of the fan. Only the request walk changed (a
       shared-tail bit and the chunk's word count). The rule had its own
       review (DR-22 to DR-28) before the RTL. An instance with an odd
       number of chunks, or with no short chunk, is not affected.
     - ``test=fan`` (8.009 in the bench's window, 7.998 steady, DR-24),
       with seven runs that fail on the former walk, the reference model's
       selftest, the Murphi chunk-protocol model with instances of even and
       odd count
   * - DR-14
     - 32-bit list without reuse. A chunk's 16 requests all go to one bank,
       and one request every two cycles a bank supplies 0.5 words a cycle,
       exactly 4.0 references a cycle with 32-bit indices.
     - minor
     - None needed at 27 lanes: the pipes' own bound is 4.5 and the run
       measures 4.13, because index fetch runs slightly ahead across chunk
       ends. The margin is small and the specification says so.
     - ``test=list``
   * - DR-15
     - First synthesis: about 31,000 cells a pipe and 52,000 at the top,
       against the plan's 13,000 and 22,000. The match array, its lookahead
       compare and the wide port registers dominate. At 48% the core grows
       well past 290 by 145 um.
     - serious
     - ``BATCH_LANES`` set to 27, the nearest the plan without DR-1's
       write-through buffer (about 480 cells a lane). Every enabled register
       bank is clock gated. The planned size is corrected to about 30,300
       placed cells a pipe and 52,400 at the top, 113,000 in all, with no
       logic added or removed, and the outline is fixed at RTL freeze at
       173.988 x 115.290 um and 361.692 x 179.820 um. Clock-tree cells and
       hold buffers are counted apart. Closed for the placed count. Hold
       buffers are still far above their 3% (19.1% of the pipe's placed
       cells and 41.9% of the top's in run r11) and stay listed as a miss.
     - synthesis cell counts in the run records; the targets check's placed
       cell rows (run r11: 30,270, 52,451 and 112,991 placed cells, each
       within 1.5 times the plan)

Cases from a second review of the plan
--------------------------------------

A second review of the plan raised four cases. Each got a directed bench run,
which was run on the design as it stood and, for the two that failed, on the
fixed design too.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-16
     - Chunk entry context. A chunk can start with the phase at 0 both in a
       running strip (768 indices in, no restart) and right after a restart
       on the last index of the chunk before. Phase alone would lose two
       triangles in one case or draw two across the restart in the other.
       Counts of 1 and 7 clash the same way.
     - serious
     - Already handled. The context carries the saturated ``seen`` count
       beside the phase, so a new sequence is told from a running one. The
       run passed on the design as it stood.
     - ``test=chunk_context`` (strips and fans, 16 and 32 bits, 0, 1, 2, 6
       and 7 indices since a restart at the chunk 2/3 boundary)
   * - DR-17
     - Dispatch capacity. Dispatch keeps shaded vertices until setup uses
       them in API order. One pipe's later batches could fill a dispatch of
       limited size before the batch that setup waits for is launched.
     - fatal
     - Fixed with DR-18. Each pipe keeps at most ``LIVE_BATCHES`` live
       batches, and dispatch must keep ``2 * LIVE_BATCHES`` batches without
       waiting for setup. A smaller dispatch sets the register to half its
       size.
     - ``test=dispatch_capacity`` (dispatch of 32 batches,
       ``LIVE_BATCHES`` at 16); the same traffic hangs the earlier design at
       a dispatch of 4 batches
   * - DR-18
     - Slot lifetime. Nothing stopped a pipe from going round its 1,024 slots
       while a record that names an old slot still waited in the record
       buffer, the merge or setup. With one-triangle instances and credits
       held back, a slot is reused while still named.
     - fatal
     - Fixed. A batch is live until setup has credited its last record, and
       setup credits in record order. The merge sends a retirement to the
       pipe, and a pipe with ``LIVE_BATCHES`` live batches (at most 36, 1,008
       slots) waits before it opens another.
     - ``test=slot_reuse`` (560 one-triangle instances, a slot table in the
       bench's setup); on the earlier design it fails when both pipes pass
       36 live batches
   * - DR-19
     - A core reset between the two packets of a draw, with the command
       processor not reset and still offering the second packet.
     - serious
     - Already handled. Packets carry their kind, and after a reset the
       intake waits for an A and drops and counts anything else. The
       integration notes state that the command processor must send again
       the draws that the reset lost.
     - ``test=draw_reset`` (stray B through the reset, then two draws)

Findings from the layout
------------------------

These came out of the first layout runs of the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-20
     - ``reg_ack`` was masked by the register port's reset, which asserts
       asynchronously, so a path ran from ``reg_rst_n`` through the
       synchronizer's clear to the output. Bounded like the other reset
       paths (1.0 ns, the locked limit) and less the port's 2.0 ns output
       budget, it read -1,091 ps.
     - serious
     - ``reg_ack`` comes from its register alone, which the port reset
       clears at the first ``reg_clk`` edge of the reset (commit 387c61a);
       the interface states it.
     - bench check "reg_ack high while reg_rst_n is asserted" from the second
       edge; run r08 for the path, r09 for its absence
   * - DR-21
     - The read-return banks faced each other across a 16 um channel on the
       ``rdrsp_`` pins. The east bank's read logic lies east of it, so its
       256 read nets crossed the bank, which blocks M1 to M4, on M6 alone:
       29,527 overflow in a probe route of the placed top.
     - serious
     - The banks stand symmetric about the die centre, 110 um apart, each
       under its pipe's interface with its pins facing the centre.
     - run r09 (probe route 89 overflow, stage route none)

Review of the dealing rule
--------------------------

The dealing rule of DR-13 changed the architecture after the layout, so it
was reviewed on its own before its RTL, independently of the rule's author.
The review read the specification (Chunks and restart, Dealing
and merge order, Throughput), the interface (Words and chunks, Dealing,
Resets), the chunk protocol note and entries DR-4, DR-8, DR-13 and DR-16 to
DR-19. The RTL of index fetch, the expander lanes and the merge was read only
for the state it holds. The cases were worked by hand and with scripts that
compute each chunk's context from the specification's definition, expand
every chunk from that context alone and compare its triangles and winding
with the reference model. A count of the group and merge pace (one group a
cycle a pipe, three records a cycle from the chunk that the merge follows)
gave the throughput figures. The Murphi models and the bench were not run
in the review.

The ordering part of the rule held in every case. Every chunk gives exactly
one end-of-chunk marker and the deal alternates strictly, so the merge finds
the next pipe without instance or draw marks. Among the cases that passed
are the DR-13 fan, the 32-bit list of 257 indices with its empty chunk, a
list with a chunk of restarts only, 51 restart positions around the moved
chunk edge, a core reset inside the shared tail and one pipe held for 500
cycles.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-22
     - The walk's sentence is wrong for odd counts. A 16-bit list of 528
       indices has ``W`` = 33 and ``C`` = 3. After chunk 0, 17 words remain
       and the tail is not shared, so "otherwise all that remain" cuts a
       chunk of 17 words. With ``W`` = 48 it cuts 32 words, which a 5-bit
       count stores as 0. The bullets, the interface and the model give 16,
       16 and 1.
     - moderate
     - The sentence now gives three cases (16 words if more than 32 remain,
       or more than 16 and the tail is not shared, half of the words left if
       it is shared and 17 to 32 remain, otherwise all). The review checked
       it against the model's cut for ``W`` of 1 to 19,999. The RTL follows
       it.
     - ``test=strip`` (``W`` = 1,000, ``C`` = 63, 24 words left at chunk
       61), ``test=chunks`` and ``test=workload`` against the model, which
       all fail on a walk built to the former sentence, and the model's
       selftest
   * - DR-23
     - The 8-references claim fails for even-count instances of a few
       chunks. A 16-bit strip of 272 indices drawn many times is cut 8 and
       9 words, every instance starts on pipe 0, and the pipes match 95 and
       108 groups for 270 triangles, a bound of 7.50. The worst is 7.47 for
       ``W`` of 17 to 32.
     - moderate
     - The specification gives the bound as ``3 T / max(G0, G1)`` with this
       case and the worst figures for ``W`` up to 512. The 16-word cut gave
       4.0 to 7.2 there. Giving the larger half to the first shared chunk
       of odd instances was tried in the review and not taken, because it
       lowers other shapes (257 indices from 7.89 to 7.57).
     - ``test=short_strip``, the case above drawn 100 times
       (``bench_short_strip_refs_per_cycle`` 7.500, which must lie within
       0.02 of 7.50). The former walk fails its request banks in the first
       instance, and reads 4.241 against cases cut as it cuts
   * - DR-24
     - The fan goal depends on the window. The DR-13 fan settles at 7.998
       (2,999 and 3,000 groups an instance), and no deal reaches 8.0 there.
       The pace count gives 8.011 for the bench's window of 15 to 85%, but
       7.980 for 10 to 90% and 8.031 for 15 to 80%.
     - moderate
     - The specification states that the bench's figure is a window figure
       and gives 7.998 as the steady bound. The locked goal of 8.0 is not
       changed.
     - ``test=fan`` (8.009 on this RTL), with the rate over whole instances
       and a fan of many instances to be added to the bench
   * - DR-25
     - Three bench cases lost their chunk edge. The ``test=chunk_context``
       draws of 776 16-bit and 392 32-bit indices (``W`` = 49) are now cut
       16, 16, 8 and 9, so chunk 3 starts at index 640 (320) and the
       restarts placed before 768 (384) fall inside it. The 257-index lists
       of ``test=chunks`` have no empty chunk, and no restart lies near the
       moved edge of its 773-index draws. The expected files come from the
       model, so these runs still pass.
     - moderate
     - The case generator is to take its edges from the model's cut. The
       DR-16 draws move to 832 16-bit and 416 32-bit indices (cut 16, 16,
       10 and 10, edge at index 672 and 336), with restarts 0, 1, 2, 6 and
       7 indices before the edge, and one odd-count draw stays on a
       16-word edge.
     - ``test=chunk_context`` at the moved edge, ``test=chunks`` with the
       32-bit list of 257 indices and restarts at 142 to 145 in a 300-index
       16-bit strip and fan (to be added to the bench)
   * - DR-26
     - "Each pair of instances is balanced" holds only within one draw.
       Single-instance 16-bit fans of 528 indices (16, 16 and 1 words) and
       768 indices (16, 16 and 16) in turn give pipe 0 33 words a pair and
       pipe 1 48, 3,950 against 5,750 groups over 20 draws, a bound of 6.74.
       The 16-word cut gives the same.
     - minor
     - The specification says "instances of one draw" and bounds streams of
       mixed draws with this case. No hardware change.
     - the reference model's request banks (words a pipe)
   * - DR-27
     - Stale text. DR-4 said that records carry the chunk parity, but no
       record field holds a chunk number. The chunk protocol note gave the
       record buffer as 256 records against 192 for a chunk, where the
       specification has 768 and 256. A word carries one chunk end, so
       three 256-record chunks need 129 words of the 128.
     - minor
     - DR-4 and the note corrected. A pipe bit out of step shows as wrong
       ``pipe`` bits in the records, so no new check is needed.
     - ``test=chunks`` (every record's pipe bit against the model)
   * - DR-28
     - The shared-tail bit has no reset. It is unknown from reset until the
       first draw setup.
     - none
     - None needed. It reaches only the word count that the reserve enable
       writes into a chunk entry, after a draw setup has loaded it. The
       specification says so.
     - ``test=core_reset`` (draws after a reset in mid-traffic), the
       four-state reset simulation
