Ironwork-PA specification
=========================

Ironwork-PA is the vertex reuse and primitive assembly front end of one
shader-array cluster. It reads draws from the command processor, fetches their
index buffers from L2, expands the indices into triangle-order vertex
references, removes repeated vertices in two identical reuse pipes, launches
vertex waves to shader dispatch and sends triangle records to setup in API
order. The block is built in ASAP7 and signed off at 900 MHz, then closed at
940 MHz by timing ECO on the frozen, routed database. What is seen at the ports
and registers is defined in *Ironwork-PA interface*, and the ports of the pipe
partition in *Reuse pipe partition ports*.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - job
   * - ``iw_draw_intake``
     - top
     - ``draw_`` link, packet checks, draw queue
   * - ``iw_index_fetch``
     - top
     - draw and instance walk, ``rdreq_`` link, bank slot reservation,
       in-order response steering, restart scanner
   * - ``iw_expander`` (two)
     - top
     - unpacking, restart, base vertex, expansion into four-reference groups
   * - ``iw_pipe`` (two)
     - partition
     - index queue, match and allocate, batch cut, assembler, slot map, batch
       descriptors, record buffer
   * - ``iw_wave_launch``
     - top
     - picks closed batches from both pipes and drives ``wave_``
   * - ``iw_order_merge``
     - top
     - API-order merge by chunk, three records a beat, setup credits, ``tri_``,
       batch retirements
   * - ``iw_regs``
     - top
     - register port on ``reg_clk``, handshake crossing, configuration and
       counters on ``clk``
   * - common
     - both
     - skid buffer, synchronizers, clock gate and one wrapper for each SRAM
       master

A draw enters as two packets and waits in the draw queue. Index fetch walks
the index buffer in 32-byte words, once for each instance, and cuts it into
chunks of at most 16 words. Chunks are numbered from reset across instances
and draws, and chunk ``n`` is dealt to pipe ``n mod 2`` (see Dealing and merge
order). Each read
request reserves a slot in that pipe's bank of the read-return buffer, and L2
returns the responses in request order. The restart scanner watches the
responses in index order and gives each chunk its entry context.

Each pipe has its own expander lane at the top level. The lane reads its bank,
expands the indices into groups of four references and sends them across the
partition boundary. Inside the pipe a group waits in the index queue and is
then matched against the open batch. Misses take lanes, closed batches wait in
the slot map for the wave launcher, and the assembler writes triangle records
into the record buffer. The order merge takes records chunk by chunk in chunk
order, so records leave in API order while the waves of the two pipes leave in
any order.

Every chunk, including one with no triangle, ends with an end-of-chunk marker
that passes through the expander, the pipe and the record buffer to the merge.
The merge moves to the next chunk only on that marker (DR-4).

The chunk protocol (dealing, bank slots, merge order, end-of-chunk markers,
credits and batch close) is model-checked in Murphi at two pipes, two
instances of two or three chunks each (one chunk empty) and buffers of one or
two entries, for order, loss, duplication and deadlock.

Sizes and margins
-----------------

Memories
~~~~~~~~

The macro sizes are the SIZE lines of the ASAP7 LEFs in the platform. Each
pipe holds seven macros and the top four, 18 in all.

.. list-table::
   :header-rows: 1

   * - memory
     - master
     - size (um)
     - count
     - area (um2)
   * - index queue
     - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 3 a pipe
     - 6 x 280.9 = 1,685.4
   * - slot map
     - ``fakeram_256x128``
     - 16.72 x 84.00
     - 1 a pipe
     - 2 x 1,404.5 = 2,809.0
   * - batch descriptors
     - ``fakeram7_64x28``
     - 14.63 x 6.00
     - 1 a pipe
     - 2 x 87.8 = 175.6
   * - record buffer
     - ``fakeram7_64x256``
     - 33.25 x 46.80
     - 2 a pipe
     - 4 x 1,556.1 = 6,224.4
   * - read-return buffer
     - ``fakeram7_64x256``
     - 33.25 x 46.80
     - 2
     - 2 x 1,556.1 = 3,112.2
   * - draw queue
     - ``fakeram_32x46``
     - 6.08 x 11.20
     - 2
     - 2 x 68.1 = 136.2

A pipe carries 5,447 um2 of SRAM, the top 3,248 um2 and the block 14,143 um2.
The index queue is the only two-port memory. The other macros are single-port
and has an access schedule below. The platform ships no usable simulation
model for these masters, so the project writes them, and all SRAM timing
is typical-only. Figures that rest on SRAM timing are estimates.

Cells and outline
~~~~~~~~~~~~~~~~~

The planned size is about 30,300 placed cells in each pipe and 52,400 at the
top, 113,000 in all, at ``BATCH_LANES`` = 27. The first estimate was 13,000,
22,000 and 48,000 cells. Trial synthesis gave about 2.35 times as many, because
every vertex reference stays a full 32-bit value through the group packers,
the match array and its lookahead compare, the wave launcher and the wide
port registers (DR-15). We corrected the planned size to the synthesized
netlists and added or removed no logic to move the count.

Clock-tree cells and hold buffers come on top of the placed count and are
counted apart. The trees are balanced so that hold is met by skew first, and
hold buffers must stay within 3% of a level's placed cells. The placed cells
of each level, and their total, must stay within 1.5 times the planned count,
the margin that sign-off allows a synthesized netlist over its size setting.

.. list-table:: Planned size (cells and areas as placed in run r09)
   :header-rows: 1

   * - level
     - placed cells
     - cell area (um2)
     - SRAM area (um2)
     - outline (um)
     - utilization
   * - ``iw_pipe``, each
     - 30,300 (30,255)
     - 4,327
     - 5,447
     - 173.988 x 115.290 (20,059 um2)
     - 49.9%
   * - top logic
     - 52,400 (52,415)
     - 8,360
     - 3,248
     - die less both pipes, core 23,756 um2
     - 49.3%
   * - block
     - 113,000 (112,925)
     - 17,014
     - 14,143
     - 361.692 x 179.820 (65,039 um2)
     - 49.2%

Utilization is standard cells, tap cells and SRAMs over the core, with each
pipe counted by its contents at the top. The average placed cell is
0.143 um2 in the pipe and 0.160 um2 at the top.

The first outline of 290 by 145 um came from the first estimate. The
outline was then sized from the synthesized netlists at the 48% starting
utilization and fixed at RTL freeze, so the floorplan stages take it as
given. The pipe core is inset by two rows (0.54 um) and the top core by four
(1.08 um). The two pipes stand at the north edge with an 11.52 um channel
between them and leave a band 62.3 um high for the top's own logic. The
read-return buffer macros are 46.8 um high and fit the band with 15.5 um to
spare, and the slot map (84 um) fits the pipe core height of 114.21 um.

The tables below give the cells of each unit in the synthesized netlists of
the frozen RTL (the pipe's of run r08, the top's of run r09 with its
``reg_ack`` change) and as placed in run r09. The placed counts are lower
because setup repair at placement removes synthesis buffers (3,214 in the pipe,
against 1,249 that it inserts). The buffers that placement adds at the top of
the hierarchy are listed on their own row.

.. list-table:: Pipe cells by unit
   :header-rows: 1

   * - unit
     - instance
     - synthesized
     - flops
     - placed
     - main content
   * - match and allocate
     - ``u_match``
     - 14,431
     - 1,366
     - 13,418
     - 27 entries of 32-bit vertices, each compared with the four references
       of a group and with the lookahead group (4,503 XOR and XNOR gates)
   * - slot map control and launcher
     - ``u_slots``
     - 5,831
     - 1,334
     - 5,610
     - word queue of lane words ahead of the slot map (2,868), close
       registers (960), 158-bit lane output skid (843)
   * - record buffer
     - ``u_records``
     - 4,971
     - 858
     - 4,784
     - gather of six records into 208-bit words, record output skid (566)
   * - assembler
     - ``u_assemble``
     - 4,642
     - 180
     - 4,266
     - record and slot-map word packers
   * - index queue
     - ``u_queue``
     - 1,124
     - 330
     - 1,349
     - input and group registers around the three register files
   * - pipe level
     -
     - 188
     - 15
     - 828
     - placement's repair buffers, a few status flops
   * - total
     -
     - 31,187
     - 4,083
     - 30,255
     -

.. list-table:: Top cells by unit
   :header-rows: 1

   * - unit
     - instance
     - synthesized
     - flops
     - placed
     - main content
   * - index fetch
     - ``u_fetch``
     - 14,973
     - 4,050
     - 14,292
     - two read-return banks with their write buffers and 256-bit word
       registers (2,628 each), two chunk queues with 163-bit entries
       (2,864 each), request generator (1,806), restart scanner (1,537)
   * - expander lanes
     - ``g_lane[0].u_expander``, ``g_lane[1].u_expander``
     - 11,424 and 11,218
     - 1,244 each
     - 10,364 and 10,154
     - group packer of 98-bit triangle entries into 192-bit groups of four
       32-bit references (7,066 each), index unpack, base vertex add and
       restart compare
   * - wave launcher
     - ``u_launch``
     - 8,141
     - 2,971
     - 7,910
     - three 288-bit entries a pipe, two 158-bit lane skids (843 each)
   * - order merge
     - ``u_merge``
     - 3,466
     - 901
     - 3,384
     - two record skids (566 each), 16 chunk marks, order control
   * - register port
     - ``u_regs``
     - 2,217
     - 483
     - 2,079
     - ten 32-bit counters, configuration and synchronizers
   * - pipe port registers
     - ``g_lane[0].u_boundary``, ``g_lane[1].u_boundary``
     - 1,021 each
     - 387 each
     - 985 and 987
     - 192-bit skid in front of each pipe's ``in_`` port
   * - draw intake
     - ``u_intake``
     - 669
     - 269
     - 668
     - draw packet registers beside the draw queue SRAMs
   * - top level and resets
     -
     - 296
     - 50
     - 1,592
     - placement's repair buffers, reset synchronizers
   * - total
     -
     - 54,446
     - 11,986
     - 52,415
     -

Routing layers
~~~~~~~~~~~~~~

The pipe routes signals up to M6 and has its supply pins on M6. The top
routes signals up to M7 and crosses the pipes on M7 only, between its own M7
straps, which land on the pipes' M6 pins. M8 and M9 carry only the top's
supply. The pipe was first held to M5 so that the top could cross it on M6
as well, but its global route did not converge on M2 to M5 (run r07).

Pins
~~~~

All buses are on the south edge, spread evenly over the top's core width and
alternating between M5 and M7. The spans below are those of the placed pins.

.. list-table::
   :header-rows: 1

   * - link (west to east)
     - pins
     - span (um from the west die corner)
   * - ``draw_``
     - 98
     - 2.1 to 44.4
   * - ``rdreq_``
     - 66
     - 44.8 to 73.2
   * - ``rdrsp_``
     - 258
     - 73.7 to 185.9
   * - ``wave_``
     - 290
     - 186.3 to 312.4
   * - ``tri_``
     - 106
     - 312.9 to 358.7
   * - ``credit_count``
     - 2
     - 359.2 to 359.6

The 820 pins on the 359.5 um core width give 0.438 um a pin. The pins of a
horizontal edge go on a vertical layer, and M5 and M7 each take 410 of them,
one every 0.877 um. That is 18 tracks of M5 (48 nm pitch) or 13 of M7
(64 nm pitch), so the edge has room to keep each bus in front of the unit
that serves it.

The north edge carries 113 pins on M7 within 20 um of the centre: four clock
and reset pins, 75 of the register port and 34 of test. Each pipe has 473
interface pins on M5 on its south edge, four tracks (0.192 um) apart, from
81.6 to 172.4 um of its 173.988 um edge and ending 1 um short of the east
core edge. Its record buffer and index queue stand at the north edge, so the
pin edge is not shared with a macro row. The pipe's 16 clock, reset and scan
pins are on M4 on its east edge.

Chunks and restart
------------------

A chunk is at most 16 words of one instance, and no chunk spans two
instances. The expander of a chunk needs to know what came before it in its instance,
because a triangle belongs to the chunk that holds its last index and can use
indices from the chunk before. The restart scanner, in index fetch, sees
the responses in index order at one word a cycle. It keeps the running
context and hands a copy to the expander lane with the first word of each
chunk.

.. list-table:: Chunk context
   :header-rows: 1

   * - field
     - width
     - meaning
   * - last
     - 32
     - last index before the chunk
   * - before last
     - 32
     - the index before that
   * - hub
     - 32
     - first index since the last restart (fans)
   * - seen
     - 2
     - indices since the last restart, saturated at 2
   * - phase
     - 3
     - indices since the last restart, modulo 6

The phase gives the list phase (modulo 3) and the strip parity (modulo 2)
(DR-8). The saturated count is needed besides the phase, because a phase of 0
does not tell a sequence that has just started from one of six indices. At
the start of an instance, and after a restart, seen and phase are 0. Indices
past ``index_count`` in the last word do not count. As an example, in a 16-bit
list of 600 indices with a restart at index 10, chunk 1 starts at index 256
with phase
245 mod 6 = 5, so its first triangle is (254, 255, 256).

A bank holds four chunks, so up to four contexts wait for each expander lane.

Dealing and merge order
~~~~~~~~~~~~~~~~~~~~~~~

Chunks are numbered by one running count from reset, across instances and
draws, and chunk ``n`` goes to pipe ``n mod 2``. Index fetch deals the chunks
in that order, the response steering and both expander lanes follow it, and
the merge takes the chunks in the same order, changing pipe at every
end-of-chunk marker. No unit has to know where an instance or a draw ends to
find the next pipe.

An instance of ``W`` words is cut into ``C = ceil(W / 16)`` chunks. Let
``r = W - 16 (C - 1)`` be the words left for the last chunk, 1 to 16. Then:

* every chunk holds 16 words, except the last one or two
* with ``C`` odd, the last chunk holds ``r`` words
* with ``C`` even, the last two chunks share ``16 + r`` words, the first of
  them ``floor((16 + r) / 2)`` and the last ``ceil((16 + r) / 2)``

The pipes' work follows the words they are given, but the deal alternates by
chunks. With ``C`` even the running count returns every instance to the pipe
it started on, so with 16-word chunks the first pipe would take one more full
chunk and the second the short one in every instance (DR-13). Sharing the
tail leaves the two pipes of an even-count instance within one word of each
other. With ``C`` odd the first pipe of an instance takes ``r`` words more,
but the next instance starts on the other pipe, so each pair of instances of
one draw is balanced. Draws of different shapes need not balance in pairs
(see Throughput). The last chunk gets the larger half because its last word
may be partly empty.

The running count was already the rule before this change. On its own it
does not help, because an even count never moves the next instance to the
other pipe. We rejected two other rules:

* Starting every instance on the pipe where the previous one did not start.
  It balances as well, but the merge would have to know where each instance
  ends. The pipe passes no instance mark on ``rec_``, so index fetch would
  need a queue of pipe bits to the merge as deep as the chunks in flight,
  which a record buffer alone can hold over a hundred of.
* Dealing each chunk to the pipe with less outstanding work. It needs the
  same queue, and the pipe of a chunk would then depend on timing, so the
  reference model could no longer give the pipe bit and slots of a record.

The rule needs this state, all in the top:

.. list-table::
   :header-rows: 1

   * - register
     - unit
     - width
     - reset
     - update
   * - deal pipe
     - request walk
     - 1
     - 0
     - toggles when the first request of a chunk issues
   * - shared tail
     - request walk
     - 1
     - none
     - loaded at draw setup, set when ``C`` is even
   * - steering pipe
     - response steering
     - 1
     - 0
     - toggles with the last response of a chunk
   * - merge turn
     - order merge
     - 1
     - 0
     - toggles when the end-of-chunk beat is taken

At a chunk's first request the walk takes, of the words left in the
instance:

* 16 words if more than 32 remain, or if more than 16 remain and the tail is
  not shared
* half of the words left, rounded down, if the tail is shared and 17 to 32
  remain
* all that remain otherwise

It writes the count into the chunk entry, where the steering and the expander
lane read it. Only the instance's last chunk starts with 16 words or fewer
left, so it alone can end on a partly valid word. The merge, the pipes and the
record format do not change.

The shared-tail bit is data, like the draw's other fields in the walk. Draw
setup loads it together with the words per instance, set when bit 4 of
``W - 1`` is 1, and every instance of the draw uses it. It has no reset
because the walk reads it only at a chunk's first request, which always comes
after a draw setup, and it reaches nothing but the word count that the
reserve enable writes into a chunk entry. From reset until the first draw it
is unknown, which no port shows.

The special cases are:

* Instance change. The first chunk of an instance goes to the pipe after the
  previous instance's last chunk, which for an even ``C`` is the pipe where
  the previous instance started. Batches close at every chunk end, so the
  instance change needs no cut of its own.
* Restart at a chunk edge. The shared tail moves one chunk edge of an
  even-count instance off the 16-word grid, to word
  ``16 (C - 2) + floor((16 + r) / 2)``. The scanner keeps its context per word
  and hands it over at any word, so a restart on either side of that edge is
  handled like one at a 16-word edge (DR-8, DR-16).
* Empty chunks. Each shared chunk holds at least 8 words, so only restarts
  can leave it without a triangle. The last chunk of an odd count can still
  be one word of one or two indices: a 32-bit list of 257 indices has 33
  words and its chunk 2 holds index 256 alone. The 257-index list of DR-4 now
  gives chunks of 8 and 9 words and no empty chunk.
* Core reset in mid-draw. The reset clears the three pipe registers to pipe 0
  together with the chunk entries, the banks, the pipes and the merge.
  Nothing from before it is delivered after it (DR-6), so the first chunk
  after the reset is chunk 0 on pipe 0, whichever draw the command processor
  sends again.
* Back-pressure from one pipe. The deal depends on the draw stream alone,
  never on the pipes' progress. While one pipe is held, index fetch goes on
  until that pipe's chunk entries or bank slots are used up and then waits,
  because it never issues out of request order. The other pipe finishes the
  chunks it was dealt, and the merge waits only for the chunk it follows.

Expansion
~~~~~~~~~

The expander lane takes its chunk's words in order, one word when its output
needs more indices, and produces one group a cycle. Its rules are:

* An index equal to all ones at its size, with ``restart_enable`` set, is
  dropped and the sequence starts again (seen and phase return to 0).
* Any other index gets ``base_vertex`` added modulo 2^32.
* Positions continue from the chunk's context.
* A list index ends a triangle when its position modulo 3 is 2, and a strip or
  fan index ends one when its position is at least 2.
* A triangle emits three references in the order a, b, c of the triangle
  table in *Ironwork-PA interface*, so strips and fans repeat vertices and the
  pipe removes them.
* Strip triangles carry the winding flip, which is the position minus 2,
  modulo 2.
* References are packed four to a group, and packing starts again with every
  chunk. The last group of a chunk carries the end-of-chunk flag and holds
  zero to four references.

A group therefore completes at most two triangles. A 32-bit word gives two
groups on a list and six on a strip, and a 16-bit word four and twelve.

Batches
~~~~~~~

The match stage holds the open batch as ``BATCH_LANES`` entries (27), each a
32-bit vertex and a valid bit. In each cycle one group is compared with all
entries and with the earlier references of its window. A hit returns its lane.
Lanes are given per complete triangle. The references of a triangle that the
group leaves unfinished (at most two) are matched now, held in a carry
register and allocated with the next group, so the window is at most six
references. Misses take the next free lanes in reference order.

A batch is closed in two cases:

* when a triangle's misses do not fit in the free lanes
* when the chunk ends and the batch holds any lane, which includes the end of
  an instance and of a draw

The allocation into an empty new batch (carry and group, no entry compare) is
computed beside the normal one and selected by the overflow, so a cut costs no
cycle (DR-2). A triangle never spans two batches and no lane is given twice.
Because a batch closes with its chunk at the latest, a record waits at most
one chunk for its batch to close.

Closed batches start on a slot-map word boundary. Only full words are written.
The last partial word of a closing batch goes to the launcher from a close
register and is not written, so a batch launches as soon as it closes (DR-3)
and no word is written twice, which matters because the macro has no write
mask. The descriptor of a closed batch holds its lane count minus one and its
instance, 21 of the macro's 28 bits. Batches are laid end to end in the slot
map, so the launcher finds each batch's first word from the last one's and
needs no address in the descriptor. Two close registers hold partial words;
when both are full the match stalls.

The assembler turns the lane slots of each complete triangle into a 33-bit
record (the interface's record without the pipe bit), with the provoking
vertex and winding flip. The record buffer packs the records six to a
256-bit word, with the word's record count and the end-of-chunk mark.

Live batches
~~~~~~~~~~~~

Setup finds a triangle's vertices by pipe and slot, and a pipe numbers its
lanes in a circle of 1,024 slots. Nothing in the design above stops a pipe
from going round the circle while a record that names an old slot still
waits in the record buffer, in the merge or in setup. One-triangle
instances take 3 lanes and 4 slots a batch, and a whole buffer word each,
because a word carries one chunk end. A full record buffer then holds 128
batches (512 slots), and a setup with ``SETUP_SLOTS`` at its largest (511)
holds up to 511 more, so the pipe goes round the circle while old slots are
still named. Shader dispatch meets
the same problem from the other side, because it keeps shaded vertices until
setup uses them in API order. If dispatch filled with one pipe's later
batches, the batch that setup waits for could not be launched.

Both are solved by a limit on live batches, as *Ironwork-PA interface*
defines it. A batch is live from the cycle in which its pipe opens it until
setup has returned the credit of its last record, and each pipe keeps at
most ``LIVE_BATCHES`` live batches. A batch spans at most 28 slots, so 36
live batches cover at most 1,008 slots. Dispatch must keep the vertices of
``2 * LIVE_BATCHES`` batches without waiting for setup (*Ironwork-PA
integration notes*, Shader dispatch).

We implement the limit with three parts:

* Cut flags. The assembler flags the first record of every batch that a cut
  opens, which is the group's first triangle on a cut before the first
  triangle and its second on a cut before the second. The record before a
  flagged one, in the pipe's order, ends a batch. The flag travels with its
  record through the record buffer (six 34-bit records and the word's count
  and end mark take 208 of the 256 bits) and onto ``rec_``.
* Retire marks. The merge keeps two counts modulo 1,024, the records sent
  and the credits returned. When a flagged record leaves, it pushes a mark
  with the pipe and the count of the record before it. When it takes the
  end-of-chunk beat of a chunk that sent any record, it pushes a mark with
  the count of the chunk's last record. The mark queue holds 16 marks. When
  the returned count reaches the head mark, the merge pops it and raises
  that pipe's ``rec_retire`` for one cycle. While the queue is full the
  merge sends nothing. Note that with one-triangle instances every record
  ends a batch, so setup then holds at most 16 uncredited records whatever
  ``SETUP_SLOTS`` says. The instanced bench run is not slowed by it, but a
  setup that returns credits late would be.
* Live count. The match stage adds one when a group that fires opens a
  batch (a cut, or the first triangle into an empty batch) and takes one
  away for each retirement. A group fires only under the registered room
  flag, which now also asks that the live count, plus the batch that the
  group firing now may open, plus the batch that the group in the match
  register next cycle may open, stays within the limit.

A batch closed by a cut holds at least 25 lanes and so at least nine
records, so a beat has at most one flagged record. When a flag and a chunk
end fall in the same send, one mark at the chunk's last record stands for
both batches and gives two pulses on consecutive cycles. The first batch
then retires a little late, which is safe. The two counts are compared by
their difference modulo 1,024, which is below 512 once the returned count
has reached the mark. That is exact, because fewer than 512 records are ever
uncredited (``SETUP_SLOTS`` is at most 511) and a reached mark is popped
within 32 cycles, in which at most 96 credits return.

The match-and-allocate loop gets nothing new. Whether the firing group opens
a batch depends on its cut, which is late in the cycle. So three compares of
the registered live count with the limit (plus 0, 1 and 2) are made at the
start of the cycle, and the cut only selects one of them on its way to the
room register, as it already does for the close registers. The coming
group's bound is its cut bound from the close-register stall, or an empty
batch under it. Both bounds are upper bounds, so the pipe can wait when its
group would not have opened a batch, but only until the next retirement.

The limit has no setting of 1. A cut closes a batch and opens the next in
the same cycle, and the merge pushes the closed batch's mark only when the
flagged first record of the next batch leaves. A pipe with one live batch
would wait for a retirement that needs its own cut.

Nothing deadlocks, provided setup and dispatch keep the integration rules:

* Every record that leaves before the last record of a closed batch belongs
  to a closed batch. The earlier records of its own pipe belong to earlier
  batches, and the other pipe's records before it come from chunks that the
  merge has finished, whose batches closed with their chunk. Closed batches
  are launched, dispatch keeps the vertices of every live batch, and setup
  credits records in order. So the count reaches every mark, and a full mark
  queue always drains.
* A pipe that waits at the limit holds at least two live batches, and only
  its newest can be open, so its oldest is closed. That batch's mark is
  pushed at its chunk's end or when the pipe's next record, the flagged
  first record of its next batch, leaves. Every record before that one is
  of a closed batch, so credits keep returning until the merge has sent it,
  and then the batch retires.
* The merge waits only for the pipe whose chunk it follows. That pipe either
  matches and sends records, or waits at the limit and is freed as above.
  The record buffer still holds a whole chunk, so a pipe can finish its
  chunk without setup credits.

A credit that retires the head mark reaches the pipe's live count five
cycles after it arrives on ``credit_count`` (credit input register, returned
count, merge output register, pipe input register, live count), and a
waiting group fires one cycle after that. The parts cost about 330 flops and
no SRAM:

* 192 in the 16 marks and 38 in the counts, pointers and pulses of the merge
* 6 for ``LIVE_BATCHES``
* 39 in each pipe, 13 for the live count, the limit and the retirement
  input and 26 for the cut flags in the record path and the output register
* 12 for the cut flags in the merge's input registers

Access schedules
----------------

Slot map
~~~~~~~~

Each cycle the slot map serves one write or one read. The match stage writes
each full word that it allocates, and the launcher reads each full word once,
so a batch of ``n`` lanes costs 2 floor(n / 4) accesses.

A write waits while the word queue holds a word. A read waits while the
launcher's current batch has a full word that has been written and not yet
read, and the launcher's output has room for its beat. The port owns its
cycles in turn, counted from the end of the pipe's reset, which is cycle 0:

* When a write and a read both wait, the write is served in even cycles and
  the read in odd cycles.
* When only one of them waits, it is served in that cycle, whichever side
  owns it.
* When neither waits, the port is idle.

So neither side waits more than one cycle for the other, and two sides that
keep waiting share the port equally, one access each in every two cycles.

On a list without reuse each reference is a new lane and a batch takes
floor(BATCH_LANES / 3) triangles. At 32 lanes a batch holds 10 triangles in
30 lanes, which are seven full words and a partial word of two lanes. The
pipe allocates 30 lanes in 14 accesses, 2.14 lanes a cycle, and the two pipes
together 4.29 references a cycle.

.. list-table:: Slot-map bound on lists without reuse
   :header-rows: 1

   * - ``BATCH_LANES``
     - triangles
     - lanes
     - full words
     - accesses
     - block (references a cycle)
   * - 24 to 26
     - 8
     - 24
     - 6
     - 12
     - 4.00
   * - 27 to 29
     - 9
     - 27
     - 6
     - 12
     - 4.50
   * - 30 to 32
     - 10
     - 30
     - 7
     - 14
     - 4.29

Below 27 lanes the bound is 4.0 with no margin (DR-1). If trial synthesis sets
``BATCH_LANES`` below 27, the launcher gets a one-batch write-through buffer in
each pipe, a closing batch goes straight to it when it is free, and the slot
map only takes batches that meet back-pressure. Batches cut at chunk ends cost
accesses at the same rate, so the bound holds over a whole draw (a 32-bit
chunk of 43 triangles takes 60 accesses for 129 lanes).

On strips and fans each triangle after the first of a batch brings about one
new vertex. A 32-lane batch then covers 30 triangles, 90 references or 22.5
cycles of matching, and costs 16 accesses, so the port is 71% busy.

The bench's slot-schedule run checks both parts of the rule on a 16-bit list
of 12 indices drawn 280 times. Every instance is one chunk of one word and
one batch of four triangles in 12 lanes, which are three full words and no
partial word, so an instance costs three writes and three reads and uses no
close register. Chunks alternate between the pipes. Setup is always ready and
does not wait for waves, and the L2 latency is 4 cycles, so the chunk entries
allow one instance every (4 + 5) / 8 = 1.1 cycles, 10.7 references a cycle
(see Short instanced draws), and bind nothing here.

Shader dispatch first takes no beat. Once the launchers' output buffers are
full, only writes wait, and each is served in its cycle. A pipe can then write
a word a cycle, which is as fast as its match allocates words on a list
without reuse (four misses a group). The slot map does not bound the rate,
and the match bounds it at 8.0 references a cycle. If a write that waits
alone had to wait for its own cycle, a pipe would write one word every second
cycle, one instance every six cycles, and the block would run at 4.0. The
matches stop when the batch descriptor memories are nearly full, and the
bench then lets dispatch take every beat.

From then on each pipe has about 60 closed batches to launch and words to
write, so a write and a read wait in every cycle. They alternate, each pipe
writes one instance every six cycles, and the block runs at exactly 4.0
references a cycle. A port that served waiting reads first would starve the
writes until the backlog has gone. The launcher then reads two words in three
cycles, its limit against its output registers, and the block falls to 2.67.

The run measures the records over 96 instances in each part, from instance
16 while dispatch is stopped and from the eighth instance after it resumes.
Both pipes count the same cycles, so the records leave in a pattern that
repeats every two instances, which is every four cycles at 6.0 references a
cycle and every six at 4.0. A window of 96 instances holds 48 whole
patterns, and a record strays from the steady line by less than one pattern.
Two window edges at different points of the pattern therefore move a rate of
4.0 by at most 4.0 x 6 / 288 = 0.083 and a rate of 8.0 by at most 8.0 x 3 /
144 = 0.17. The run fails:

* when the shared rate is outside 4.0 within 0.1
* when the rate with dispatch stopped is at or below 4.1, which a port that
  holds a lone write for its own cycle would give
* when the rate with dispatch stopped is above 8.2, past the match bound

The present RTL reads 4.000 shared and 6.000 with dispatch stopped. The
second figure is below 8.0 because an expander lane pushes triangles only
while its group packer holds three entries or fewer. After the last push of
a one-word chunk, three entries (two triangles and the end mark), the lane
waits one cycle, so it gives three groups in four cycles.

Record buffer
~~~~~~~~~~~~~

The two record banks of a pipe are interleaved by word, word ``w`` in bank
``w mod 2``. A word holds six records, so at 4/3 triangles a cycle the pipe
writes one word every 4.5 cycles. A write wins its bank. Records skip the
memory whenever nothing older waits there, so a chunk that the merge is
following leaves straight from the assembler.

While the merge takes a pipe's buffered chunk, the pipe reads that chunk's
words in order into two read buffers and sends three records a beat on
``rec_``. Half a word a cycle is enough, and the two banks give one word each
a cycle outside the write cycles.

The buffer holds 128 words, 768 records. A chunk needs at most 256 (a 16-bit
strip or fan chunk), so a pipe can always finish its chunk without setup
credits, and records may leave before their batch's wave.

Read-return buffer
~~~~~~~~~~~~~~~~~~

Bank 0 holds the words of even chunks and bank 1 those of odd chunks, 64 words
each. A bank is written by responses and read by its expander lane. The rules
are (DR-10):

* The expander's read wins the bank.
* Each bank has a two-word write buffer, and a response is written in the
  first cycle without a read, oldest first.
* Index fetch issues at most one request every two cycles to each bank, so on
  average a bank is written at most every second cycle. After
  ``rdreq_ready`` has been low, requests of one bank can leave on
  consecutive cycles.
* ``rdrsp_ready`` is registered, so it falls one word early. It is low for a
  cycle when the words already accepted could fill the write buffer of the
  bank that the next response goes to.

An expander reads at most one word every two cycles in normal traffic (a
32-bit list), so a bank keeps up with its writes on average and
``rdrsp_ready`` falls only inside bursts. The failing case of DR-10 is a
32-bit strip in which 16 responses for bank 1 arrive back to back while
expander 1 reads a word every sixth cycle. A response accepted in cycle ``n``
is in the input register and reaches the bank in cycle ``n + 1``.

=====  ============  ========  ==============  ============
cycle  rdrsp_ready   accepted  bank 1 port     write buffer
=====  ============  ========  ==============  ============
0      1             R0        idle            empty
1      1             R1        write R0        empty
2      1             R2        expander read   R1
3      0                       write R1        R2
4      1             R3        write R2        empty
5      1             R4        write R3        empty
6      1             R5        write R4        empty
7      1             R6        write R5        empty
8      1             R7        expander read   R6
9      0                       write R6        R7
10     1             R8        write R7        empty
11     1             R9        write R8        empty
12     1             R10       write R9        empty
13     1             R11       write R10       empty
14     1             R12       expander read   R11
15     0                       write R11       R12
16     1             R13       write R12       empty
17     1             R14       write R13       empty
18     1             R15       write R14       empty
19     1                       write R15       empty
=====  ============  ========  ==============  ============

The burst is taken in 19 cycles with ``rdrsp_ready`` low for three, and the
expander gets each read that it asks for. The second buffer word is used when
the expander reads in two consecutive cycles, which happens only on words that
are mostly restarts. With reads every second cycle the bank takes one response
every two cycles until the burst ends.

Draw queue and batch descriptors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two draw-queue macros stand side by side as 32 entries of 92 bits, one
packet payload each, so the queue holds 16 draws. A draw costs two writes and
two reads. A long draw takes hundreds of cycles of fetch, so the port is far
below one access a cycle. A stream of one-word draws is bound by the port at
one draw every four cycles.

A batch descriptor is written when its batch closes and read when the launcher
starts it, two accesses a batch. That is one access in 11 cycles on strips and
one in 7 on lists without reuse. Only short instanced draws load the port
fully (see Throughput).

Latency
-------

From a read response accepted to its first triangle record leaving takes at
most 18 cycles without contention (setup ready with credits, the pipe idle,
the merge waiting for this chunk). The 18 cycles count from a response whose
word finds its expander lane idle. Earlier words of the chunk still in the
lane are contention. The budget is:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - input register
     - 1
   * - bank write with bypass
     - 1
   * - expander
     - 2
   * - boundary registers into the pipe
     - 2
   * - index queue bypass
     - 1
   * - match
     - 1
   * - assembler
     - 1
   * - record write with bypass
     - 1
   * - boundary registers out of the pipe
     - 2
   * - merge
     - 1
   * - output register
     - 1
   * - total
     - 14

The 4 spare cycles are for stages that the 1.064 ns clock may need. A stage
can be added anywhere except inside the match loop (see Clocks and timing).

Throughput
----------

Each pipe matches at most one group of four references a cycle, so strips
and fans come close to 8 references (8/3 triangles) a cycle when setup and
dispatch are always ready and the two pipes are given equal work. A 32-bit
strip needs 0.33 words a cycle from L2, and its slot map is 71% busy.

Over many instances of one draw the merge is paced by the pipe with more
groups. Let ``T`` be the triangles and ``G0`` and ``G1`` the groups that
pipes 0 and 1 match over one instance, or over two when ``C`` is odd, since
those start on different pipes. The block is then bound to
``3 T / max(G0, G1)`` references a cycle. Packing starts again with every
chunk, and an instance's first two indices end no triangle, so the bound
stays below 8 and comes close to it only for long instances.

As a small case, a 16-bit strip of 272 indices has ``W = 17``, ``C = 2`` and
``r = 1``, so its chunks hold 8 and 9 words and every instance starts on
pipe 0. Chunk 0 holds indices 0 to 127 and ends 126 triangles, 378
references in 95 groups. Chunk 1 holds indices 128 to 271 and ends 144
triangles in 108 groups. The bound is 3 x 270 / 108 = 7.50.

The worst bounds over strips and fans drawn many times are, rounded down:

.. list-table::
   :header-rows: 1

   * - ``W``
     - 16-bit
     - 32-bit
   * - 17 to 32
     - 7.47 (271 indices)
     - 7.38 (135 indices)
   * - 33 to 64
     - 7.81 (783 indices)
     - 7.78 (391 indices)
   * - 65 to 128
     - 7.88 (1,295 indices)
     - 7.86 (647 indices)
   * - 129 to 512
     - 7.93 (2,319 indices)
     - 7.92 (1,159 indices)

Each worst case has an even ``C`` and ``r = 1``. The first pipe always takes
the first chunk, which is two triangles short, and the second pipe the odd
word of the tail. With 16-word chunks the same ranges gave 4.0 to 7.2.
Instances of one chunk are bound by their fixed cost (see Short instanced
draws).

For a 16-bit fan of 8,000 indices each instance has ``W = 500``, ``C = 32``
and ``r = 4``, so chunks 30 and 31 hold 10 words each and every pipe gets
250 words an instance. Pipe 0 matches 2,999 groups an instance and pipe 1
3,000, which gives 3 x 7,998 / 3,000 = 7.998. No deal can reach 8.0 here,
because an instance needs 2,999.25 cycles at 8 references a cycle. With
16-word chunks pipe 0 had 3,071 groups and pipe 1 2,928, a bound of 7.81.

The bench's fan run of two instances measures the rate between 15% and 85%
of the triangles and reads 8.009. That is a window figure, not the steady
rate, and where the window's edges fall decides about 6 cycles of some
4,200. A count of the group and merge pace, which reads 7.876 for the
16-word cut where the bench read 7.874, gives 8.011 for this window, 7.980
for 10 to 90%, 8.006 for 20 to 80% and 8.031 for 15 to 80%. The steady bound
over many instances is 7.998. The strip run's 8.007 is a window figure in the
same way, against a steady bound of 7.999.

The bench's short-strip run draws the 16-bit strip of 272 indices 100 times
back to back, with setup and dispatch always ready, and measures the rate
between 15% and 85% of its 27,000 records. One instance is exactly 1% of the
records, so the window runs from the last record of instance 14 to the last
record of instance 84. That is 70 instances, or 7,560 cycles at the bound.

The tolerance comes from the pattern inside each 108-cycle instance. The merge
sends chunk 0's 126 records three a cycle, then catches up on chunk 1 at the
same rate and follows pipe 1 at 4/3 records a cycle for the rest. The pace
count gives 75.6 cycles at the first rate and 32.4 at the second, so the
cycle in which a given record leaves strays from the steady line over a
range of 15.1 cycles within an instance. Two window edges at different
points of the pattern move the figure by at most 7.50 x 15.1 / 7,560 =
0.015. The run must therefore read 7.50 within 0.02:

* below 7.48, pipe 1 has lost cycles that the bound does not allow for
* above 7.52, the chunks were not cut as the model cuts them, because pipe 1
  cannot match more than one group a cycle

On the present RTL both edges fall at the same point of the pattern, and the
run reads 7.500.

A stream of different draws does not balance in pairs. Every odd-count
instance gives the pipe it starts on ``r`` words more, and that pipe changes
with each odd-count instance, so two shapes that take turns can leave one
pipe up to 15 words ahead every pair. Single-instance 16-bit fans of 528
indices (chunks of 16, 16 and 1 words) and 768 indices (16, 16 and 16) in
turn give pipe 0 33 words a pair and pipe 1 48. Over 20 draws that is 3,950
against 5,750 groups, a bound of 6.74, the same as with 16-word chunks. The
bound of such a stream is ``3 T / max(G0, G1)`` with ``T``, ``G0`` and
``G1`` summed over the stream.

Lists without reuse are bound by the slot map of each pipe at 4.50 references
a cycle at ``BATCH_LANES`` = 27 (table above). A probe over a long 16-bit list
read 4.43 in one window, below that bound, because the slot map's port is at
times idle while the launcher's output is full. This is not a bench run and
stays above the required 4.0. Index fetch sets a second bound. A chunk's 16 requests
all go to one bank, so at one request every two cycles a bank the fetch
delivers 0.5 words a cycle. That is 8 references a cycle with 16-bit indices
but exactly 4.0 with 32-bit indices, which leaves no margin on a 32-bit list.

Short instanced draws
~~~~~~~~~~~~~~~~~~~~~

An instance pays at least one request, one chunk, one batch and one
descriptor write and read (DR-5). For a 4-index strip drawn many times, each
instance is one chunk of one word, chunks alternate between the pipes, and
each pipe takes one instance every second cycle:

.. list-table::
   :header-rows: 1

   * - resource
     - work for one instance
     - busy
   * - ``rdreq_`` link
     - one request, banks alternating
     - 100%
   * - read-return bank
     - one write and one read
     - 100%
   * - expander lane and match
     - two groups (4 and 2 references)
     - 100%
   * - slot map
     - one full word written and read
     - 100%
   * - batch descriptors
     - one write and one read
     - 100%
   * - record buffer
     - one word written and read, two banks
     - 50%
   * - ``wave_`` link
     - one beat of four lanes
     - 100%
   * - ``tri_`` link
     - one beat of two records
     - 100%

With every resource above at its limit the block would complete one
instance a cycle, 6 references or 2 triangles a cycle. The loss against 8
comes from the group packing, which starts again with each chunk.

The chunk entries bind first, though. Index fetch keeps four chunk entries a
pipe, and an entry is held from its chunk's first request until the expander
has read the chunk's last word, which is the L2 latency ``L`` plus about five
cycles. At most eight one-word instances are therefore in flight, and a short
instanced draw runs at one instance every ``(L + 5) / 8`` cycles. With the
bench's L2 latency of 20 cycles that is 3.1 cycles an instance, or 1.9
references a cycle for the 4-index strip; the instanced run measures 3.125
cycles an instance and 1.92 references a cycle. The rate reaches the
resource limit above only for ``L`` of 3 or less, so a short instanced draw
costs about ``(L + 5) / 8`` cycles an instance in practice.

Live batch limit
~~~~~~~~~~~~~~~~

A batch stays live while its records pass the record buffer, the merge and
setup, so a small ``LIVE_BATCHES`` slows the block. At the reset value of 36
the limit does not change any throughput figure of the bench's runs.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - use
   * - ``clk``
     - 1.111 ns (900 MHz), 1.064 ns (940 MHz) after ECO
     - north pin
     - all core logic and both pipes
   * - ``reg_clk``
     - 5.0 ns (200 MHz)
     - north pin
     - register port, asynchronous to ``clk``
   * - both, in shift
     - 10.0 ns (100 MHz)
     - the same pins
     - scan shift, ``scan_en`` and ``test_mode`` held at 1

The modes are ``func`` and ``shift``, with these names at both levels. Setup
uncertainty is 35 ps and hold uncertainty 8 ps on all clocks, with a 5%
early and late derate on cells and nets and 10% on the SRAMs, which have only
a typical view. Setup is signed off at SS (0.63 V, 100 C) and hold at SS, TT
and FF.

The RTL is pipelined for 1.064 ns from the first synthesis. The critical path
is the match and allocate loop, which gets 1,064 - 35 = 1,029 ps from the
entry flops through the compare, the prefix count, the lane decode and the
entry write mux to the entries' D pins. No stage can be added inside it,
because the next group must be compared with the entries as this group
writes them.

Each link's delay applies to all signals of the link in both directions,
counted from the mean clock arrival at the port registers, and holds at both
clocks. Every input lands in a flop and every output leaves one, so the inside
share is wire and buffering only.

.. list-table::
   :header-rows: 1

   * - link
     - outside
     - inside at 1.111 ns
     - inside at 1.064 ns
   * - ``draw_``
     - 550 ps
     - 526 ps
     - 479 ps
   * - ``rdreq_``
     - 450 ps
     - 626 ps
     - 579 ps
   * - ``rdrsp_``
     - 480 ps
     - 596 ps
     - 549 ps
   * - ``wave_``
     - 400 ps
     - 676 ps
     - 629 ps
   * - ``tri_``
     - 560 ps
     - 516 ps
     - 469 ps
   * - ``credit_count``
     - 420 ps
     - 656 ps
     - 609 ps
   * - register port
     - 2.0 ns (40% of 5 ns)
     - 2.965 ns
     - 2.965 ns
   * - all ports, shift
     - 4.0 ns (40% of 10 ns)
     - 5.965 ns
     - 5.965 ns

The inside share is the period less the outside delay and the setup
uncertainty. A ready input drives only the enables of its output register,
which for ``wave_ready`` is about 290 flops, so its buffer tree is the
longest input path.

Resets
~~~~~~

Each domain has its own reset, asserted asynchronously and released through a
two-flop reset synchronizer. In test mode the synchronizer is bypassed so that
scan controls the reset directly. All other flops reset synchronously,
because no ASAP7 scan flop has an asynchronous reset. The synchronized
``rst_n`` reaches all ``clk`` flops of both levels, so it is timed like any
other data net and is buffered as one. A second synchronizer on ``rst_n``,
with a fanout of three, masks ``draw_ready``, ``rdrsp_ready`` and
``rdreq_valid``, so that no transfer completes at the edge where the reset
takes effect; it releases on the same edge as the first and is placed near
the south pins. What a reset of one domain alone
does is defined in *Ironwork-PA interface*, Resets, and the rule shared with
L2, dispatch and setup in *Ironwork-PA integration notes*.

Clock gating
~~~~~~~~~~~~

Every register bank with an enable is gated through the clock gate wrapper,
whose test enable is ``scan_en``. The wrapper opens while the reset of its
registers is asserted, so a synchronous reset reaches the gated flops too
(DR-7). The register port's request fields and its read data in ``clk`` have
no reset, and their gates stay shut in reset, because the other clock domain
may still sample them after the reset. Gating is coarse. The match entries
in particular are not gated one by one, because a gate per entry would put
its enable setup and the gated clock's lag, about 100 ps, inside the loop
(DR-9). The per-entry write select is a mux at D, and
the whole array is gated by one enable (a group is valid) that is known a
cycle early.

Register crossing
~~~~~~~~~~~~~~~~~

The register port's inputs land in ``reg_clk`` flops. The request level
crosses into ``clk`` through a two-flop synchronizer, the access is made in
``clk``, and the acknowledge returns through a two-flop synchronizer into
``reg_clk``. Address, write data and read data are held stable by the
handshake and cross as qualified data. These data paths are bounded with
``set_max_delay -ignore_clock_latency`` of 1.0 ns and have no hold check. The
bound is safe because the synchronized request or acknowledge that qualifies
them arrives at least one full period of the capturing clock later.
Configuration and counters live in the ``clk`` domain.

Scan
~~~~

Scan is muxed-D with 16 chains: 6 in each pipe, 3 in the top's ``clk`` domain
and 1 in ``reg_clk``. Chains 0 to 5 run through ``u_pipe0``, 6 to 11 through
``u_pipe1``, 12 to 14 through the top's ``clk`` flops and 15 through the
``reg_clk`` flops. No chain mixes clocks or ends on the first stage of a
synchronizer.

Levels and floorplan
--------------------

The design has two levels. The partition ``iw_pipe`` is hardened once and
placed twice, and the top ``ironwork_pa`` holds the remaining logic and both
pipes. The details and their reasons are in *Ironwork-PA floorplan*. Its main
numbers are:

.. list-table::
   :header-rows: 1

   * - object
     - place
     - size
   * - die
     -
     - 361.692 x 179.820 um, fixed at RTL freeze
   * - ``u_pipe0``
     - north-west, R0
     - 173.988 x 115.290 um
   * - ``u_pipe1``
     - north-east, MY
     - 173.988 x 115.290 um
   * - centre channel
     - between the pipes
     - 11.52 um wide, clock trunk, resets, scan, register port
   * - top band
     - along the south edge
     - 62.3 um high

From west to east the band holds the draw intake and draw queue, the request
generator, the read-return buffer (near ``rdrsp_``), the scanner and both
expander lanes (centre), the wave launcher (near ``wave_``) and the order merge
(near ``tri_``). The register port and the reset synchronizers sit at the north
end of the channel. Inside each pipe the record buffer and the index queue sit
along its south edge, the slot map and the batch descriptors beside them and
the match array between. The SRAMs face their pins to the logic.

.. list-table:: Layers
   :header-rows: 1

   * - level
     - signals
     - supply
   * - ``iw_pipe``
     - M1 to M6
     - straps on M5 and M6, pins on M6
   * - top
     - M1 to M7, over the pipes on M7 only
     - M7 straps onto the pipes' M6 pins, M8 and M9 mesh with straps about
       1.6 um wide

Clock trees
~~~~~~~~~~~

Each level builds its own clock tree. The top brings ``clk`` down the centre
channel and balances its flops and SRAMs against the pipes' insertion delay.
Every register bank with an enable sits behind a clock gate, so most
registers are gated (3,931 of 4,083 in a pipe). The placement stage cuts the
registers of each gate into groups of at most 24 within a half-perimeter of
24 um and gives each group its own copy of the gate at the group's centre.
The tree is then built from the clock ports alone, with the gates and the
free registers as its sinks, so a gated register is one gate delay behind a
free one at the same depth. The scan chains keep each group's flops
together, so that a shift path joins two pins of one clock net. Each fakeram
input needs 50 ps of hold, so the SRAM clock pins hang on the tree one stage
ahead of their write registers (DR-12).

The targets below are late arrivals at the slow corner, measured on the
placed database with its tree, from the level's clock pin (the pipe's
includes its port's driver model).

.. list-table:: Clock tree targets
   :header-rows: 1

   * - figure
     - target
     - reason
   * - mean register arrival, pipe
     - at most 400 ps
     - The top's registers are delayed to the pipes' mean, and every
       picosecond that is not shared costs 5% OCV twice, on setup and on
       hold. At 400 ps a pair split at the root pays 40 ps, 3.6% of the
       period, beside the 35 ps setup uncertainty.
   * - spread of register arrival (max - min), each level
     - at most 100 ps in a pipe, 150 ps at the top
     - Paths that start and end in one group share all but the last stage.
       The spread bounds the paths between groups, where hold buffers make
       up the difference.
   * - gated against free registers, difference of means
     - at most 50 ps
     - One gate delay is about 30 to 60 ps at the slow corner.
   * - registers on port paths, from the mean
     - at most 55.6 ps (5% of the period)
     - The port budgets count from the mean arrival (sign-off's window).
   * - hold buffers
     - at most 3% of placed cells
     - Hold is met by skew first. The rest is repaired with delay cells
       (HB4xp67), each about three BUFx2 of delay, since the port paths
       need 35 ps or more each.

The targets check reads these figures from the tree stage's report
(``reports/tree.txt`` of each level) and holds them. Run r12 gives the pipe's
first figures.

Power
~~~~~

The static IR drop of 2.5% for each rail is shared out as 1.0% inside a pipe
and 1.5% at the top, because the drops of the two levels add (DR-11). The top
is fed through 16 um pads on a 50 um grid, which stand for the cluster's bumps
and are modelled as their footprint on the M9 straps. The macros are assumed
at 2 mW for each 256x128 and 64x256 and 1 mW for the others, 10 mW in a pipe
and 6 mW at the top. With 15 to 25 mW of logic the block draws about 1 W/mm2.
The split is checked again once the workload's power is measured.

The 940 MHz revision
--------------------

From RTL freeze the RTL, function, outline, pins, macro placement, power grid
and clock tree stay fixed. 940 MHz is reached only on the routed database, by
resizing, Vt swaps, buffering and cell moves. The rounds obey these rules:

* No flop is added.
* At most 5% of the instances are touched over all rounds together, counted
  at each level.
* SLVT stays at or below 28% of cells, and LVT is free.
* Each round is proved equivalent to the frozen netlist, signed off again and
  recorded with the instances that it changed.

The raise is 47 ps, 4.2% of the period. The 900 MHz database is closed with
room for it, with SLVT at about 15% of cells or less and a placement density
that leaves space to upsize on the worst paths. The ECO has a separate sign-off
configuration with the same limits, a frozen table and separate targets, and
both databases are delivered.
