Chunk protocol model check
==========================

Index fetch cuts every instance of a draw into chunks of at most 16 words
and deals chunk ``n`` of a running count from reset to pipe ``n mod 2``.
Every chunk holds 16 words except at the end of an instance. With an odd
chunk count the last chunk takes what is left, and with an even count the
last two chunks share what is left between them, so that the two pipes get
equal work (*Ironwork-PA specification*, Dealing and merge order). Each read
request reserves a slot in the
read-return bank of that pipe, L2 answers in request order, and the
expander of the pipe reads its bank in chunk order. The pipe closes a batch
when lanes run out and at the end of every chunk, and the order merge sends
the records to setup in chunk order, moving on only at an end-of-chunk
marker and only against setup credits. We checked this protocol with two
small Murphi models before its RTL was written, for order, loss,
duplication and deadlock.

Models
------

.. list-table::
   :header-rows: 1

   * - model
     - style
     - covers
   * - ``model/murphi/chunk_flow.m``
     - one message per step
     - dealing with the pipe bits of index fetch, steering and merge, chunk
       cut and chunk entries, bank slot reservation, in-order responses,
       write buffers, expanders, index queues, batch cut and close, slot
       map, wave launch, record buffers, end-of-chunk markers, merge, setup
       credits, setup
   * - ``model/murphi/read_return.m``
     - one rule per clock cycle
     - index fetch issue rule, in-order responses, ``rdrsp_`` input
       register, registered ``rdrsp_ready``, write buffers, bank write
       against expander read, bypass from the write buffer

Both run at two pipes and two instances, cut by the rule of the
specification at a smaller whole chunk. In ``chunk_flow`` a whole chunk is
two words and an instance three, so each instance has an even count and its
two chunks share the tail as one word and two. Chunks 0 to 3 go to pipes 0,
1, 0 and 1, and chunk 2 starts the second instance on pipe 0. With
instances of five words the cut is two, two and one word, an odd count, and
the second instance starts on pipe 1. Every start state picks one chunk to
yield no triangle. Word ``w`` of any other chunk ends ``w + 1`` triangles,
so a two-word chunk holds three triangles and, with a batch of two
triangles, needs a cut as well as the close at its end. In ``read_return``
a whole chunk is four words and an instance seven, cut into three and four.

Index fetch, the steering and the merge each keep their own pipe bit, and
each pipe has two chunk entries. Index fetch writes an entry with the
chunk's word count at the chunk's first request and waits while the
entries of its pipe are full. The steering reads the word count from the
entry to know where a chunk's responses end and writes each response to the
next slot of its own bank, and the expander takes its chunk and word count
from the head entry and frees it after the chunk's last word.

Every message carries its identity (chunk, word, triangle, batch) in place
of data. An error is raised when a response is written to a slot that holds
no reservation or another request's reservation, when the steering finds no
chunk entry for a response, when an expander reads a
word other than the next of its own chunks, when the merge finds a record
or marker of another chunk at the head of the pipe it serves, when a record
arrives out of order or twice, when a chunk ends with records missing, and
when a batch is launched out of order or twice. A finished run must leave
every credit returned and every buffer empty, and then starts again, so a
state with no way forward is reported by rumur as a deadlock. The cycle
model also asserts that an expander whose word is already in its bank is
never kept waiting by a buffered write.

Running
-------

``model/murphi/run.sh [build directory]`` is run from the repository root
and is the recipe of ``make model``. It copies each model with the
constants of one configuration into the build directory (``build/model`` by
default), generates the verifier with rumur (one thread), compiles it with
``cc -O2 -mcx16`` and runs it with a limit of five minutes. A configuration
marked with a counterexample passes only when the verifier fails with that
message. The script ends with ``N passed, N failed`` and exits non-zero on
any failure, including a missing rumur.

.. list-table:: Results (rumur 2025.02.02)
   :header-rows: 1

   * - configuration
     - states
     - outcome
   * - ``chunk_flow`` as written (instances of 3 words, 2 chunk entries,
       2 bank slots, 2-word write buffers, 3 in L2, 2 queue entries, 2
       slot-map entries, 3 record entries, 1 setup slot)
     - 56,638
     - no error
   * - ``chunk_flow``, ``SETUP_SLOTS`` 2 and 3
     - 79,647 and 97,512
     - no error
   * - ``chunk_flow``, one triangle a batch, 3 setup slots, 4 in L2
     - 152,877
     - no error
   * - ``chunk_flow``, every buffer one entry
     - 25,889
     - no error
   * - ``chunk_flow``, instances of 4 words (two whole chunks)
     - 377,633
     - no error
   * - ``chunk_flow``, instances of 5 words (odd count)
     - 2,416,116
     - no error
   * - ``chunk_flow``, index fetch starts every instance on pipe 0
     - 56,638
     - no error (an even count hides it)
   * - ``chunk_flow``, ``SETUP_SLOTS`` 0
     - 22,242
     - deadlock (counterexample 1)
   * - ``chunk_flow``, merge waits for 3 credits, 2 setup slots
     - 22,242
     - deadlock (counterexample 2)
   * - ``chunk_flow``, no batch close at chunk end
     - 16,686
     - deadlock (counterexample 3)
   * - ``chunk_flow``, record buffer of one entry
     - 17,010
     - deadlock (counterexample 4)
   * - ``chunk_flow``, index fetch starts every instance on pipe 0,
       instances of 5 words
     - 3,222
     - no chunk entry for a response (counterexample 6)
   * - ``chunk_flow``, steering assumes whole chunks before an instance's
       last
     - 73
     - response written to a slot without reservation (counterexample 7)
   * - ``read_return``, 2 and 4 bank slots, 1 bank slot with a 1-word
       write buffer, 4 slots without bypass
     - 644, 3,493, 164, 3,332
     - no error
   * - ``read_return``, 4 bank slots, one instance of 9 words (4, 4 and 1)
     - 1,273
     - no error
   * - ``read_return``, buffered write wins the bank
     - 38
     - expander starved (counterexample 5)

The instances of five words take 42 seconds and every other verifier
finishes within 6 seconds. Generating and compiling the 20 configurations
takes about four minutes more.

Decisions
---------

These choices were needed to write the models. They are part of the
specification, and the RTL must follow them.

* Index fetch, the response steering and the merge each keep a pipe bit of
  their own. It is cleared by reset only and toggles at a chunk edge, never
  at an instance or draw edge.
* The steering and the expander lane take a chunk's word count from the
  chunk entry that index fetch wrote, never from a 16-word grid.
* A request reserves the next slot of its bank when it is issued, and the
  slot is freed when the expander reads it. Index fetch waits while that
  slot is taken and never issues ahead of the request order.
* A response always has its slot, so a full write buffer only delays
  ``rdrsp_ready`` and can never block a response of the other bank for
  good.
* The expander's read wins the bank port. The write buffer writes the bank
  only from entries it held at the start of the cycle and only in a cycle
  without a read.
* When the expander's next word is still at the head of the write buffer,
  the expander takes it from there, and the entry is dropped and never
  written. Writing it afterwards would land in a slot that may already be
  reserved again.
* ``rdrsp_ready`` is a flop. It is low in the cycle after the input register
  is left holding a word whose bank's write buffer is full, and a response
  is taken only while the input register is empty or moves to its write
  buffer in the same cycle.
* The merge offers a beat as soon as it holds one credit. A beat carries
  ``min(3, credits, records waiting)`` records of the current chunk only.
* A chunk with no triangle leaves its pipe as one beat of zero records with
  the end-of-chunk flag. It passes the merge without credits.
* ``SETUP_SLOTS`` must be at least 1, because setup sends no credit that it
  was not given.
* Every batch closes at the end of its chunk, not only at the end of the
  draw.
* The record buffer of a pipe must hold every record of one chunk. It
  holds 128 words of six records, 768 in all, against at most 256 for a
  chunk (a 16-bit strip or fan chunk of 16 words). A word carries one chunk
  end, so such a chunk takes 43 words, and three of them would need 129.
* The block relies on two rules at its ports, which the integration notes
  must state: setup may hold a record until the wave with its vertices has
  launched, but must then retire it and return its credit; shader dispatch
  accepts waves without waiting for setup.

Left out
--------

* Index values, restart, list phase, strip parity and reuse matching. A
  triangle is one item, not three references in groups of four.
* More than one draw, and instances of different sizes. A draw change looks
  to the pipe bits exactly like an instance change, so two instances of
  one draw stand for both.
* Instances of more than five words. The cut is modelled at a whole chunk
  of two words (four in ``read_return``), so a shared tail of 17 to 31
  words appears only as one of three words cut into one and two.
* Slot numbers, the slot map's words and the close register. A batch
  launch is one step, not a stream of beats.
* The two record buffer banks, the packing of triangles into primitive
  records and beats that span two chunks.
* ``rdreq_ready`` back-pressure, the draw queue, the register port and both
  resets. A core reset clears every unit and peer together (DR-6), and the
  state after it is the models' start state.
* Throughput and latency. The cycle model keeps the issue rule of one
  request every two cycles to each bank but checks no rate.
* Livelock and fairness. Rumur reports states with no way forward. In
  ``chunk_flow`` every rule except the restart moves the run forward, so no
  other cycle exists. In ``read_return`` a cycle in which L2 and both
  expanders stall repeats a state, which is allowed.
* Sizes above those in the table. The real buffers are larger. The models
  reach every buffer both empty and full, but larger sizes were not run.

Counterexamples and directed tests
----------------------------------

Each counterexample is kept as a configuration of ``run.sh`` and becomes
a directed test of the testbench, with setup modelled as in the last
decision above.

1. ``SETUP_SLOTS`` of 0. The first record waits for a credit that setup
   never sends. Test: write ``SETUP_SLOTS`` to 1, apply a core reset, send
   a 16-bit strip of 300 indices (two chunks, 298 triangles) and check that
   every record leaves in API order, one per beat, and that ``STATUS.idle``
   rises.
2. The merge waits for three credits while setup has two slots, so it never
   sends. Test: ``SETUP_SLOTS`` of 2 and a 16-bit list of 12 indices (four
   triangles). All four records must leave, in beats of at most two.
3. Without the close at chunk end, the pipe that does not get the draw's
   last chunk keeps its last batch open, because it gets no later chunk.
   Setup holds the record and waits for a wave that never leaves. Test: ``SETUP_SLOTS`` of 1 and a 16-bit list of 600 indices
   with restart enabled, whose first 256 are restarts, so that chunk 0 is
   empty, chunk 1 on pipe 1 has triangles and chunk 2 ends the draw on
   pipe 0. Every record
   and wave must leave. The same draw without restarts is the second run.
4. A record buffer too small for a batch's records holds the pipe before
   the batch can close while setup waits for that batch. Test:
   ``SETUP_SLOTS`` of 1 and a 16-bit strip of 256 indices cycling through
   three values, which makes one chunk of 254 triangles in one batch of
   three lanes. All 254 records and one wave beat must leave.
5. When a buffered write wins the bank over the expander's read, a burst of
   responses to one bank keeps its expander from a word that is already
   there. Test: a 32-bit strip of 256 indices (two full chunks), with the
   L2 model holding every response until the 16 requests of chunk 1 are
   out and then returning all of them back to back. Records and waves must
   match the reference model.
6. When index fetch starts every instance on pipe 0 while the steering and
   the merge keep counting, an instance with an odd chunk count sends the
   next instance's first chunk to pipe 0, and the steering then looks for a
   chunk entry of pipe 1 that does not exist. An even count hides the
   fault. Test: a 16-bit fan of 600 indices (38 words, chunks of 16, 16 and
   6) drawn three times, then a 16-bit strip of 40 indices. The bank bit of
   every request on ``rdreq_`` and every record and wave must match the
   reference model, with the second instance starting on pipe 1.
7. When the steering counts whole chunks instead of reading each chunk's
   word count from its entry, it sends the first response of an even-count
   instance's last chunk to the bank of the chunk before, where no slot is
   reserved for it. Test: a 16-bit strip of 300 indices (chunks of 9 and 10
   words) drawn twice, and the DR-13 fan of 8,000 indices drawn twice
   (chunks 30 and 31 of 10 words), with the L2 model returning the
   responses of each chunk back to back. Requests, records and waves must
   match the reference model.

The empty-chunk test of DR-4 needs a new shape under the shared tail. A
16-bit list of 257 indices is now cut into 8 and 9 words and has no empty
chunk. A 32-bit list of 257 indices (33 words, an odd count) keeps index
256 alone in chunk 2, which completes no triangle.
