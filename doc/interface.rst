Ironwork-PA interface
=====================

Ironwork-PA takes draws from the command processor, reads their index
buffers from L2, and produces two streams: vertex waves for shader dispatch
and triangle records for setup. This note defines everything that can be
seen at the block's ports, so that a testbench can be written from it alone.
Bit 0 is the least significant bit of every field. All multi-bit fields are
unsigned unless stated.

Ports
-----

All links use valid/ready: a transfer happens on a rising ``clk`` edge where
both are high. A sender holds its valid and data until the transfer. Every
output leaves a flip-flop, and every input lands in one.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 900 MHz (940 MHz in the faster bin)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, shared with L2, shader dispatch and setup
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 200 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``draw_valid``, ``draw_ready``, ``draw_data``
     - in, out, in
     - 96
     - clk
     - draw packets from the command processor
   * - ``rdreq_valid``, ``rdreq_ready``, ``rdreq_data``
     - out, in, out
     - 64
     - clk
     - index read requests to L2
   * - ``rdrsp_valid``, ``rdrsp_ready``, ``rdrsp_data``
     - in, out, in
     - 256
     - clk
     - index read responses from L2, in request order
   * - ``wave_valid``, ``wave_ready``, ``wave_data``
     - out, in, out
     - 288
     - clk
     - vertex waves to shader dispatch, eight lanes a beat
   * - ``tri_valid``, ``tri_ready``, ``tri_data``
     - out, in, out
     - 104
     - clk
     - triangle records to setup, up to three a beat
   * - ``credit_count``
     - in
     - 2
     - clk
     - record slots returned by setup this cycle (0 to 3)
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 8, 32
     - reg_clk
     - register request
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - reg_clk
     - register acknowledge and read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable and test mode; both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     -
     - scan chains 0 to 15

Draw packets
------------

A draw is two packets on ``draw_``, packet A followed by packet B.
``draw_data[95:92]`` holds the packet kind and ``draw_data[91:0]`` the payload.

.. list-table:: Packet kinds
   :header-rows: 1

   * - ``draw_data[95:92]``
     - packet
   * - 4'h1
     - A: index buffer and topology
   * - 4'h2
     - B: base vertex and instances
   * - other
     - invalid

.. list-table:: Packet A payload
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [47:0]
     - ``index_address``
     - byte address of the first index; bits [4:0] must be 0
   * - [79:48]
     - ``index_count``
     - number of indices in one instance
   * - [81:80]
     - ``topology``
     - 0 triangle list, 1 triangle strip, 2 triangle fan, 3 invalid
   * - [82]
     - ``index_size``
     - 0 for 16-bit indices, 1 for 32-bit indices
   * - [83]
     - ``restart_enable``
     - 1 enables primitive restart
   * - [91:84]
     -
     - ignored

.. list-table:: Packet B payload
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [31:0]
     - ``base_vertex``
     - added to every index, modulo 2^32
   * - [47:32]
     - ``instance_count``
     - number of instances
   * - [63:48]
     - ``start_instance``
     - instance number of the first instance
   * - [91:64]
     -
     - ignored

The intake accepts packets in two states. In the first it waits for an A;
any other packet is dropped and counted in ``PACKET_ERRORS``. After an A it
waits for a B. A second A there replaces the held one, and the held one is
counted as an error. An invalid kind there is dropped and counted, and the
held A is kept. When the B arrives the draw is complete, and it is checked:

* a draw with ``index_address[4:0]`` not 0, or with topology 3, is dropped
  and counted in ``PACKET_ERRORS``;
* a draw with ``index_count`` or ``instance_count`` of 0 is dropped without
  an error and produces nothing;
* every other draw is queued and counted in ``DRAWS``.

A draw that fails both checks is counted once, in ``PACKET_ERRORS``.

The draw queue holds 16 draws. Draws that index fetch has taken from the
queue do not count among them, and one more draw can wait in the queue's
output register until index fetch takes it. ``draw_ready`` is low while the
queue cannot take a whole draw, and while ``rst_n`` is asserted.

Draw processing
---------------

Draws are processed one after another in arrival order. For each instance
``i`` from 0 to ``instance_count``-1 the whole index buffer is read again,
and the instance number of its vertices is ``start_instance + i`` modulo
2^16.

Words and chunks
   The index buffer is read in 32-byte words. An instance covers
   ``W = ceil(index_count * size / 32)`` words, where ``size`` is 2 or 4
   bytes. The instance is cut into ``C = ceil(W / 16)`` chunks of
   consecutive words, starting from its first word. Every chunk holds 16
   words (256 indices of 16 bits or 128 of 32 bits) except the last one or
   two. With ``r = W - 16 (C - 1)``, the last chunk holds ``r`` words when
   ``C`` is odd. When ``C`` is even the last two chunks share ``16 + r``
   words, ``floor((16 + r) / 2)`` in the first and the rest in the last.
   Indices past ``index_count`` in the last word are ignored.

Dealing
   Chunks are numbered from 0 after ``rst_n``, across instances and draws.
   Chunk ``k`` is processed by pipe ``k mod 2``.

Indices and restart
   Index ``j`` of a word sits at bits ``[16j+15:16j]`` (16-bit) or
   ``[32j+31:32j]`` (32-bit). With ``restart_enable`` set, an index equal to
   all ones at its size (16'hFFFF or 32'hFFFF_FFFF) is a restart. Every
   other index gives the vertex ``index + base_vertex`` modulo 2^32.

Triangles
   Within one instance, the vertices between two restarts (or between a
   restart and the instance's start or end) form one primitive sequence
   ``v0, v1, ... vn-1``. Each sequence gives its triangles independently of
   chunk boundaries:

   .. list-table::
      :header-rows: 1

      * - topology
        - triangle ``t``
        - references
        - winding flip
      * - list
        - ``t`` from 0 while ``3t+2 < n``
        - ``v3t, v3t+1, v3t+2``
        - 0
      * - strip
        - ``t`` from 0 while ``t+2 < n``
        - ``vt, vt+1, vt+2``
        - ``t mod 2``
      * - fan
        - ``t`` from 0 while ``t+2 < n``
        - ``v0, vt+1, vt+2``
        - 0

   A triangle belongs to the chunk that holds the index of its last
   reference. A chunk may hold no triangle at all (for example a chunk of
   restarts only, or the 257th index of a 32-bit list).

Provoking vertex
   The record names the provoking reference (0, 1 or 2). With
   ``CONTROL.provoking_last`` set it is 2 in every topology. With it clear it
   is 0 for lists and strips and 1 for fans.

Batches
-------

Each pipe turns the triangles of its chunks, in order, into batches of at
most ``BATCH_LANES`` lanes (27 in this design). A lane holds one vertex. For
each triangle ``(a, b, c)`` in order:

1. The misses are the distinct vertices among ``a, b, c`` that the open
   batch does not hold.
2. If the open batch's lane count plus the misses exceeds ``BATCH_LANES``,
   the open batch is closed and a new, empty one is opened; the misses are
   then all distinct vertices of the triangle.
3. The misses take the next lanes of the open batch, in the order ``a, b,
   c``.

A batch is also closed at the end of every chunk, if it holds any lane. A
batch therefore never spans two chunks, two instances or two draws, and no
vertex is held twice in one batch.

Slots
   Each pipe numbers its lanes in a circular space of 1,024 slots (256
   words of four). After ``rst_n`` the first batch of each pipe starts at
   slot 0. A batch of ``n`` lanes starting at slot ``s`` holds lane ``m`` in
   slot ``(s + m) mod 1024``, and the next batch of that pipe starts at
   ``(s + 4 * ceil(n / 4)) mod 1024``.

Live batches
   A batch is live from the cycle in which its pipe opens it until setup has
   returned the credit of the batch's last record. Setup returns credits in
   the order in which it received the records, so the ``n``-th credit
   returned after ``rst_n`` is that of the ``n``-th record sent. Each pipe
   keeps at most ``LIVE_BATCHES`` live batches, and a pipe that would open
   one more waits until one of its batches is retired. A batch spans at most
   28 slots (``4 * ceil(27 / 4)``), so the 36 live batches of the largest
   setting cover at most 1,008 slots, and a slot is never given to a new
   batch while a record that names it is uncredited.

   At the ports this means that, for each pipe, the batches that have sent a
   wave beat or a record and whose last record is not yet credited never
   number more than ``LIVE_BATCHES``. The block learns of a returned credit
   some cycles late and may count a batch as live a little longer than the
   rule above, so a waiting pipe resumes some cycles after the credit that
   retires its batch. That delay is not specified. If setup and shader
   dispatch follow *Ironwork-PA integration notes*, the limit delays the
   block but never stops it.

Vertex waves
------------

Every closed batch leaves on ``wave_`` as ``ceil(n / 8)`` beats, in lane
order, with no other beat between them. Each pipe's batches leave in the
order in which they were closed. The order between batches of the two pipes
is free, and a testbench must accept any interleaving of whole batches.

.. list-table:: ``wave_data``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [255:0]
     - ``vertex[0..7]``
     - vertex of beat lane ``m`` at ``[32m+31:32m]``; lanes past the count are
       undefined
   * - [265:256]
     - ``slot``
     - slot of beat lane 0
   * - [268:266]
     - ``count``
     - lanes in this beat minus one
   * - [269]
     - ``pipe``
     - pipe that built the batch
   * - [270]
     - ``first``
     - first beat of its batch
   * - [271]
     - ``last``
     - last beat of its batch
   * - [287:272]
     - ``instance``
     - instance number of the batch's vertices

Triangle records
----------------

Every triangle leaves as one 34-bit record on ``tri_``. Records leave in API
order: the records of chunk ``k`` in triangle order, then those of chunk
``k+1``, and so on. A record may leave before its batch's wave. How records
are packed into beats is free; a beat holds one to three records.
Within a beat, record 0 is the first in API order.

.. list-table:: ``tri_data``
   :header-rows: 1

   * - bits
     - field
   * - [33:0]
     - record 0
   * - [67:34]
     - record 1
   * - [101:68]
     - record 2
   * - [103:102]
     - number of records in the beat (1 to 3); the other record fields are
       undefined

.. list-table:: Record
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [9:0]
     - ``slot_a``
     - slot of reference ``a``
   * - [19:10]
     - ``slot_b``
     - slot of reference ``b``
   * - [29:20]
     - ``slot_c``
     - slot of reference ``c``
   * - [30]
     - ``pipe``
     - pipe whose slots these are
   * - [32:31]
     - ``provoking``
     - provoking reference, 0 to 2
   * - [33]
     - ``flip``
     - winding flip (odd strip triangles)

Setup credits
   The block keeps a count of free record slots in setup. It starts at the
   ``SETUP_SLOTS`` in force when ``rst_n`` is released, grows by
   ``credit_count`` every cycle, and falls by the number of records in every
   beat that leaves.
   A beat of ``r`` records is offered only while the count is at least ``r``,
   and a beat never waits for more credits than its own records need, so a
   count of 1 or 2 still lets records leave. Setup sends no credits for
   slots that it had before the reset, so ``SETUP_SLOTS`` must be at least
   1: with 0, no record leaves. Setup returns exactly one credit for every
   record, in the order of the records, and the block retires batches by
   these credits (see Batches, Live batches). A setup that keeps fewer
   slots than the reset value is described by writing ``SETUP_SLOTS``, never
   by withholding credits.

Index read requests and responses
---------------------------------

Each request reads one 32-byte word. L2 returns one response for each
request, in request order, with the word's bytes in little-endian order on
``rdrsp_data``. ``rdrsp_ready`` may fall while responses are outstanding;
L2 must hold the response until it is taken.

.. list-table:: ``rdreq_data``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [42:0]
     - ``word_address``
     - byte address divided by 32
   * - [48:43]
     - ``slot``
     - read-return buffer slot that the response will fill
   * - [49]
     - ``bank``
     - read-return buffer bank (the pipe of the chunk)
   * - [63:50]
     -
     - always 0

Requests follow the draws, instances and words in order. Consecutive words
of one instance have consecutive word addresses, modulo 2^43. The slot and
bank fields are for tracing only; L2 needs neither.

Registers
---------

The register port uses a four-phase handshake on ``reg_clk``. The requester
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
stable, and only while ``reg_ack`` is low. The block makes the access at a
``clk`` edge between ``reg_req`` rising and ``reg_ack`` rising, and then
raises ``reg_ack``. On a read, ``reg_rdata`` is valid while ``reg_ack`` is
high. The requester then lowers ``reg_req``, and the block lowers
``reg_ack``. ``reg_addr`` is a word address.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 8'h00
     - ``ID``
     - RO
     - 32'h4957_5041
     - block identity
   * - 8'h01
     - ``CONTROL``
     - RW
     - 32'h0000_0003
     - [0] ``provoking_last``, [1] ``count_enable``; other bits read 0
   * - 8'h02
     - ``SETUP_SLOTS``
     - RW
     - 32'h0000_0040
     - [8:0] initial setup credits; other bits read 0
   * - 8'h03
     - ``STATUS``
     - RO
     -
     - [0] ``idle``, no draw queued or in flight and no wave or record
       waiting. A packet A waiting for its B does not clear it.

       [1] draw queue empty, no draw waiting that index fetch has not taken.
   * - 8'h04
     - ``PACKET_ERRORS``
     - RC
     - 0
     - packets and draws dropped by the intake checks
   * - 8'h05
     - ``LIVE_BATCHES``
     - RW
     - 32'h0000_0024
     - [5:0] most live batches per pipe, 2 to 36; other bits read 0
   * - 8'h08
     - ``DRAWS``
     - RC
     - 0
     - draws queued
   * - 8'h09
     - ``REQUESTS``
     - RC
     - 0
     - read requests taken by L2, counted at their transfer on ``rdreq_``
   * - 8'h0A
     - ``TRIANGLES``
     - RC
     - 0
     - records sent to setup
   * - 8'h0B
     - ``WAVE_BEATS``
     - RC
     - 0
     - beats sent to shader dispatch
   * - 8'h0C, 8'h0D
     - ``LANES0``, ``LANES1``
     - RC
     - 0
     - lanes allocated by pipe 0 and pipe 1
   * - 8'h0E, 8'h0F
     - ``BATCHES0``, ``BATCHES1``
     - RC
     - 0
     - batches closed by pipe 0 and pipe 1
   * - 8'h10
     - ``CREDIT_STALLS``
     - RC
     - 0
     - cycles with a record beat ready but too few credits

RO registers ignore writes. RC registers are 32-bit event counters that
wrap, count only while ``count_enable`` is set, and are cleared by any write
and never by a read (a write and an event in the same cycle leave 0).
``DRAWS``, ``PACKET_ERRORS``, ``REQUESTS``, ``TRIANGLES`` and ``WAVE_BEATS``
count an event at most three ``clk`` cycles after its transfer at the port.
Reading an address not listed returns 0, and writing it has no effect.
``CONTROL``, ``SETUP_SLOTS`` and ``LIVE_BATCHES`` may be written only while
``STATUS.idle`` is set, and ``SETUP_SLOTS`` only while setup also holds no
record: a write to it sets the credit count to the written value.

A write to ``LIVE_BATCHES`` takes bits [5:0] of the data. A value from 2 to
36 replaces the limit and takes effect at once. A value of 0, 1 or above 36
is ignored and the register keeps its value. The limit has no setting of 1,
because a pipe opens the next batch in the cycle in which it cuts one, and
the block retires the closed batch only after the first record of the next
one has left. ``STATUS.idle`` does not wait for retirements, so batches can
still be live while it is set. A write that lowers the limit below the
number of a pipe's live batches retires none of them, and the pipe opens no
batch until its live batches are fewer than the new limit.

Resets
------

Each domain has its own reset, asserted asynchronously and released
synchronously to its clock. Either reset acts in full, however short its
pulse.

``CONTROL``, ``SETUP_SLOTS`` and ``LIVE_BATCHES`` keep their values through
a reset of one domain alone (``rst_n`` alone or ``reg_rst_n`` alone). They
return to their reset values only while ``rst_n`` and ``reg_rst_n`` are
asserted together, as at power-up. For this rule each reset still counts as
asserted at the first two ``clk`` edges after its release.

``rst_n`` (core)
   Clears every draw, request, chunk, batch, wave and record in flight, and
   clears every counter. No batch is live after it. While it is asserted and
   for two ``clk`` cycles after its release, ``draw_ready`` and
   ``rdrsp_ready`` are low and ``rdreq_valid``, ``wave_valid`` and
   ``tri_valid`` are low. ``draw_ready`` rises at the third ``clk`` edge
   after ``rst_n`` rises. L2, shader dispatch and setup are reset with it,
   and no response or credit from before the reset may arrive after it. A
   register request made while ``rst_n`` is asserted is held unacknowledged
   and is served after the release.

``reg_rst_n`` (register port)
   Returns the register port to idle. ``reg_ack`` is low from the first
   ``reg_clk`` edge after ``reg_rst_n`` falls, also when the pulse has ended
   before it. An access not yet acknowledged is abandoned and may or may not
   be made, and the reset makes no access that was not requested.
   ``reg_ack`` comes from a register, so no path runs from ``reg_rst_n`` to
   it without a ``reg_clk`` edge. The counters keep their values. A request
   raised in the first ``reg_clk`` cycle after the release is served.

Ordering where requests meet
----------------------------

* A register write and a counter event in the same cycle: the write wins.
* A register access while draws are in flight: reads return the value at
  the moment of the access; writes to ``CONTROL``, ``SETUP_SLOTS`` and
  ``LIVE_BATCHES`` are allowed only while idle, as above.
* Waves of the two pipes: order free, whole batches.
* Records: fixed API order, as above.
* A read-return bank written by L2 and read by its expander in one cycle:
  the read wins and the response waits in the bank's write buffer.
