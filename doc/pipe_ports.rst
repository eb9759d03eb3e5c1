Reuse pipe partition ports
==========================

The partition ``iw_pipe`` is hardened once and placed twice (``u_pipe0`` in
R0, ``u_pipe1`` in MY). Every port is registered inside the pipe and again
on the top side, so each crossing costs one cycle on each side. All data
ports are valid/ready on ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock; reset already synchronized at the top (asynchronous assert)
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6
     - the pipe's six scan chains
   * - ``in_valid``, ``in_ready``, ``in_data``
     - in, out, in
     - 192
     - reference groups from the pipe's expander lane
   * - ``lane_valid``, ``lane_ready``, ``lane_data``
     - out, in, out
     - 158
     - closed-batch lanes to the wave launcher, four a beat
   * - ``rec_valid``, ``rec_ready``, ``rec_data``
     - out, in, out
     - 105
     - triangle records to the order merge, up to three a beat
   * - ``rec_retire``
     - in
     - 1
     - one of the pipe's batches is retired (a pulse for each batch)
   * - ``evt_lanes``
     - out
     - 3
     - lanes allocated this cycle (0 to 6)
   * - ``evt_batch``
     - out
     - 1
     - a batch closed this cycle
   * - ``cfg_provoking_last``
     - in
     - 1
     - ``CONTROL.provoking_last``, static while the block is busy
   * - ``cfg_live_batches``
     - in
     - 6
     - ``LIVE_BATCHES``, static while the block is busy

Reference groups (``in_data``)
------------------------------

A group holds up to four references of one chunk, in triangle order. The
expander packs the references of a chunk's triangles (three per triangle)
four to a group, so a triangle can start in one group and end in the next.
The last group of a chunk has the end-of-chunk flag and may hold fewer than
four references, including none (a chunk with no triangle). Packing starts
again at the first group of every chunk. This is exactly the word that the
index queue stores.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [127:0]
     - ``ref[0..3]``
     - vertex of reference ``r`` at ``[32r+31:32r]``
   * - [130:128]
     - ``count``
     - references in the group, 0 to 4, filled from ``ref[0]``
   * - [131]
     - ``end_of_chunk``
     - last group of its chunk
   * - [133:132]
     - ``topology``
     - 0 list, 1 strip, 2 fan
   * - [135:134]
     - ``flip``
     - winding flip of the first and second triangle that ends in this group
   * - [151:136]
     - ``instance``
     - instance number of the chunk
   * - [191:152]
     -
     - 0

Closed-batch lanes (``lane_data``)
----------------------------------

A closed batch of ``n`` lanes leaves as ``ceil(n / 4)`` beats in lane order.
The wave launcher joins two beats of one batch into one eight-lane wave
beat.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [127:0]
     - vertex of beat lane ``m`` at ``[32m+31:32m]``
   * - [137:128]
     - slot of beat lane 0
   * - [139:138]
     - lanes in the beat minus one
   * - [140]
     - first beat of the batch
   * - [141]
     - last beat of the batch
   * - [157:142]
     - instance

Triangle records (``rec_data``)
-------------------------------

Records leave in the pipe's triangle order. Each beat carries up to three
33-bit records (the top's record format without the ``pipe`` bit, which the
merge inserts as bit 30), the record count, the end-of-chunk flag and a cut
flag for each record. The last beat of every chunk has the end-of-chunk
flag, and for a chunk with no triangle it is a beat of zero records. The
last beat may also hold no record when the chunk's last record left in an
earlier beat.

A record's cut flag is set when the record is the first of a batch that a
cut opened, so the record before it in the pipe's order is the last record
of the batch that the cut closed. The first batch of a chunk has no flag,
because it follows the end of the chunk before. Together with the
end-of-chunk flag this tells the merge where every batch ends (see
*Ironwork-PA specification*, Live batches).

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [32:0]
     - record 0: ``slot_a`` [9:0], ``slot_b`` [19:10], ``slot_c`` [29:20],
       ``provoking`` [31:30], ``flip`` [32]
   * - [65:33]
     - record 1
   * - [98:66]
     - record 2
   * - [100:99]
     - number of records, 0 to 3
   * - [101]
     - end of chunk: the beat's last record is the chunk's last
   * - [104:102]
     - cut flag of record 0, 1 and 2

Retirements (``rec_retire``)
----------------------------

The merge raises ``rec_retire`` for one cycle for each of the pipe's batches
whose last record setup has credited, oldest batch first. The pipe counts a
batch as live from the cycle in which a group opens it until the pulse
arrives, and it opens no batch that would make more than
``cfg_live_batches`` live. Both the pulse and the configuration are
registered on each side of the boundary.
