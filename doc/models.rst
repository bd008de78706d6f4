Protocol models
===============

The coherence protocol of the bridge is checked in three Murphi models before
its RTL is signed off. The message model follows the lines of a home die
through the link classes, the directory and the invalidation tracker to the
requesting die. The directory model runs one directory bank cycle by cycle,
with its macros, stage registers and tracker, against a sequential reference.
The link start-up model checks credit initialization across resets that end at
different times. The models are in ``model/murphi`` and are checked with rumur
by ``make model``, outside CI.

Message model
-------------

``messages.m`` holds one home die (H) and one requesting die (R). R caches two
lines of H with two sectors each. H's directory has a single way, so a read of
the second line evicts the first as a victim. The link has the three classes,
each a queue in order. The request and response queues hold two messages,
which stands for their credits. The invalidation acknowledgment queue is as
deep as the tracker and is never full.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - Modeled as
   * - R's L2
     - Per sector invalid, pending or valid. Sends reads of any set of invalid
       sectors and eviction notices of any set of valid sectors. Takes read
       data and invalidations in any order that the bridge allows.
   * - R's bridge
     - Response queue to ``l2_in1`` and ``l2_inval``, one register each.
   * - H's L2
     - Holds up to two reads. Presents read data on ``l2_out1`` and up to two
       local writes of one sector each on ``l2_wnotify``. Takes releases when
       it likes.
   * - H's bridge
     - Directory way (tag and presence per sector), invalidation tracker of
       two entries, response queue.

Every copy of a sector carries its age against the writes at H: current,
older than a write that is not yet released, or stale (older than a released
write). A write-notify ages every copy of its sector, in flight or at R, and
its release turns those copies stale.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Property
     - Check
   * - Data
     - R never holds a valid stale sector.
   * - Ownership
     - R holds a valid sector only if the directory has it present or a
       tracker entry for it is still waiting for its acknowledgment.
   * - Order
     - The link queues keep order. An invalidation is never applied at R while
       read data sent ahead of it is still waiting on ``l2_in1``.
   * - Unexpected messages
     - Read data for a sector with no read outstanding, and an acknowledgment
       for an entry with no invalidation outstanding, are errors.
   * - Progress
     - Once both L2s stop starting transactions, every write is released and
       every read completes, from every reachable state.

Directory model
---------------

``directory.m`` is one bank of one set with three ways in two macro words
(ways 0 and 1 in word 0, way 2 in word 1), four lines, two tracker entries and
two write-notify tags. Each rule is one clock cycle, in which a new operation
may enter D0, any set of outstanding invalidations may be acknowledged, the
L2 may take one release, and, between lookups, a parity error may appear in
one way.

The cycle follows the bank pipeline of the specification:

* D0 takes one operation (write-notify, read-data presence-set or eviction
  presence-clear) and registers its address. The macro returns the word as it
  was before any write at the same edge.
* D1 compares the tags of every way and registers the selected word whole (the
  victim's word on a miss). The word that D2 writes in the same cycle is
  bypassed into D1.
* D2 decides, allocates a tracker entry, sends the invalidation and writes the
  merged word. No operation enters D0 in a cycle in which D2 writes.
* D0 takes an operation only if the tracker can take an entry for it and for
  each operation in D1 and D2.

The tracker follows the specification. Every write-notify and every victim
invalidation takes an entry. Its wait mask holds the older valid entries of
the same line, found by the address match when the entry is taken. A write
entry is released on ``l2_release`` once its acknowledgment has arrived and
its wait mask is empty, and is freed. A miss takes the lowest free way. With
no free way, the victim is any way without a parity error, and every choice
is explored, which covers the round-robin pointer. A way with a parity error
counts as a hit for every write-notify, is never a victim and is never
rewritten.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Property
     - Check
   * - Sequential reference
     - After every cycle the macro contents equal those of applying the same
       operations one at a time, in order, to an up-to-date directory. Every
       invalidation sent (line and sectors, or none) equals the reference's.
   * - No lost way
     - A write-back never changes the other way of its word.
   * - Release
     - A write is released only after the acknowledgment of every
       invalidation of its line that was outstanding when it took its entry,
       including its own.
   * - Unexpected acknowledgment
     - An acknowledgment for an entry with no invalidation outstanding is an
       error.
   * - Progress
     - Once operations stop, every write is released and every tracker entry
       freed, from every reachable state.

Link start-up model
-------------------

``linkup.m`` has two bridges joined by a link three flits deep in each
direction, one credit class with a buffer of two entries at each end, and the
acknowledgment header with its init and seen flags. A bridge leaving reset
repeats its buffer size in init headers. It loads the first init header after
its own reset and ignores repeats, and sets seen in every header once it has
loaded. It stops sending init headers when it has received a header flagged
seen and has itself sent one. Both resets are asserted
together at any time, including during start-up, and each ends on its own.
Flits already on the link when a reset is asserted still arrive and are
dropped by a bridge in reset.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Property
     - Check
   * - No lost message
     - No message sent after a reset reaches a bridge that is in reset.
   * - Credits
     - The sender's credits, the messages on the link, the receiver's used and
       freed entries and the credits on their way back always add up to the
       buffer size. The receive buffer never overflows.
   * - Start-up
     - Once traffic and resets stop, both bridges load the far credits, stop
       sending init headers and get every credit back, whatever the order in
       which the resets ended.

Interface rules
---------------

The models assume the following rules at the L2 ports and the reset pin.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Rule
     - Statement
   * - I1
     - At the home die, the L2 hands over a write-notify for a line no earlier
       than the cycle in which the last beat of every read data it issued for
       that line hands over on ``l2_out1``.
   * - I2
     - At the home die, the L2 presents no read data for a line between that
       line's write-notify and its release. A held read is then served with
       the new data.
   * - I3
     - At the requesting die, the L2 applies an invalidation after any
       response that it accepted before it.
   * - I4
     - The L2 accepts responses, invalidations and releases in the end,
       without waiting for any transfer on another port of the bridge. In
       particular it takes an invalidation of a line while its own read of
       that line is outstanding.
   * - I5
     - An invalidation of a sector that the L2 no longer holds, or is reading
       again, is acknowledged with no change.
   * - I6
     - Each die holds ``rst_n`` low for at least 8 ``pclk`` cycles (80
       ``clk`` cycles).

Findings
--------

No error was found in the protocol of the specification, with the points below
added. Every rule was then broken on its own, and each broken rule was caught
(see Fault variants). These points were found by the models, and the
specification must state them:

#. A bridge must stop sending init headers only after it has sent one flagged
   seen. Otherwise a bridge that loads the far credits from an init header
   already flagged seen stops at once and, with no ids or credits waiting,
   sends no further header. The far bridge then repeats init for ever, and its
   credit returns never leave, because an init header carries the buffer size
   in its credit fields (link fault 2). The egress meets this by flagging seen
   in the init header of the cycle in which it loads.
#. A reset must last longer than a flit's flight time plus the skew between
   the two dies' reset synchronizers. Otherwise a flit sent before the reset
   arrives after it. A message then lands in a buffer whose entries were just
   offered again as credits, or an old init header is loaded and the bridge
   sends into a far bridge that is still in reset (link fault 3). A flit is
   at most 8 cycles on its way (6 in the PHY, the TX flit register and the
   RX decode), so rule I6 covers it with room to spare.
#. The wait mask must leave out entries that are freed in the cycle in which
   the new entry is taken, since nothing would clear their bit later and the
   write would never be released (directory fault 6).
#. The address match must see the entry that the operation one cycle ahead
   allocated, so it is made in D2 against the tracker registers. If the 40-bit
   match moves to D1 for timing, D2 must add a compare against the entry that
   it allocates in that cycle (directory fault 5).
#. The D1 bypass must replace the written word in the tag compare of its ways,
   not only in the registered word. Otherwise a write-notify right after the
   read data that allocated its line misses the new tag, and read data right
   after another one can overwrite the way just allocated (directory fault
   3).
#. The directory must apply a presence-set before any write-notify whose
   ``l2_wnotify`` handshake came after the presence-set's ``l2_out1``
   handshake (message fault 6). Read data waits in the ``l2_out1`` port
   register and the egress until the response queue has room, while a
   write-notify goes from its port register to the operation queue. A
   write-notify must therefore not enter the operation queue while read data
   handed over before it is still waiting there.
#. A requesting L2 that holds an invalidation until its own read of the line
   completes deadlocks with the home L2, which holds that read until the
   write is released (message fault 7). Rule I4 forbids it.

The models also settle points that the specification leaves open:

#. The invalidation of a victim enters the response queue after the read data
   that caused it.
#. At the requesting die, read data may complete on ``l2_in1`` while an
   earlier invalidation still waits on ``l2_inval``. The invalidation then
   removes the newer copy too, and the directory still records that sector as
   present, so this costs at most a miss. Only an invalidation has to wait for
   earlier read data.
#. A victim entry may be freed on its acknowledgment, or only once its wait
   mask is also empty. The message model frees it on the acknowledgment and
   the directory model once it is settled, and both pass.
#. A far write-through leaves the directory as it is, and the home L2 sends
   no write-notify for it. The requesting L2 merges its own write into its
   copy and does not write through a sector that it is reading.
#. If every way of a set had a parity error, a presence-set would allocate
   nothing. That stays safe, because every write-notify to the set then
   invalidates. The model does not reach this case.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 18 46 12 12 12

   * - Model
     - Size
     - States
     - Time (s)
     - Result
   * - messages
     - 2 lines x 2 sectors, 1 way, 2 tracker entries, 2 reads and 2 writes at
       H, queues of 2
     - 2,495,808
     - 106
     - no error
   * - directory
     - 1 set, 3 ways in 2 words, 4 lines, 1 sector, 2 tracker entries, 2
       write tags, 1 parity upset
     - 97,772
     - 40
     - no error
   * - linkup
     - 2 bridges, buffer of 2, link depth of 3
     - 30,920
     - 1
     - no error

Times are for rumur 2025.02.02 on two pinned cores, including the liveness
pass, and without the compile. ``make model`` takes about three minutes, and
``make model-faults`` about seven. The directory model with four ways in two full
words and five lines also passed, at 349,790 states in 192 s, which leaves too
little margin for ``make model``.

Fault variants
--------------

Each model has a constant ``FAULT``. A nonzero value breaks one rule, and
``make model-NAME MODEL_FAULT=N`` checks a copy with that value in
``build/model``. ``make model-faults`` runs every variant and passes only when
each one is reported as an error.

.. list-table::
   :header-rows: 1
   :widths: 12 8 45 35

   * - Model
     - Fault
     - Broken rule
     - Caught by
   * - messages
     - 1
     - Presence is set when the read arrives at H, not at the read-data
       handover.
     - ownership
   * - messages
     - 2
     - H's L2 presents a write-notify while its read data for the line still
       waits on ``l2_out1`` (rule I1).
     - data
   * - messages
     - 3
     - R's bridge presents an invalidation while earlier read data still
       waits on ``l2_in1``.
     - order
   * - messages
     - 4
     - The wait mask of a new entry is left empty.
     - data
   * - messages
     - 5
     - Requests behind an eviction notice go on before it enters the
       directory.
     - ownership
   * - messages
     - 6
     - The presence-set of handed-over read data waits while a later
       write-notify goes first.
     - ownership
   * - messages
     - 7
     - R's L2 holds an invalidation while a read of that line is outstanding.
     - progress
   * - directory
     - 1
     - D0 starts a lookup in the cycle in which D2 writes.
     - reference
   * - directory
     - 2
     - No bypass from D2 to D1.
     - reference
   * - directory
     - 3
     - The bypass reaches the registered word but not the tag compare.
     - reference
   * - directory
     - 4
     - D2 writes the changed way and zeros in the other half of the word.
     - no lost way
   * - directory
     - 5
     - The address match is made in D1.
     - release
   * - directory
     - 6
     - The wait mask keeps an entry freed in the same cycle.
     - progress
   * - directory
     - 7
     - A parity-error way with no presence counts as free.
     - reference
   * - linkup
     - 1
     - Credits are preloaded with the far buffer size at reset.
     - no lost message
   * - linkup
     - 2
     - Init stops on the first header flagged seen, before one flagged seen
       has been sent.
     - start-up
   * - linkup
     - 3
     - A reset may end while flits from before it are still on the link.
     - credits
   * - linkup
     - 4
     - Every init header is loaded, not only the first.
     - credits

Bench cases
-----------

Each counterexample gives one directed case. The cases name the home die (H)
and the requesting die (R). Spacings are counted from the handshake of the
first event, and a case with a spacing runs once per spacing. Every case also
runs the bench's usual checks.

#. R reads line A sector 0. H accepts the read on ``l2_in0`` and holds its
   read data. H presents a write-notify for A sector 0, which must be released
   without an invalidation. H then hands over the read data on ``l2_out1``. A
   second write-notify for A sector 0 must send an invalidation and must be
   released only after R's ``l2_iack``. (messages 1)
#. R withholds response credits so that H's response queue is full. H hands
   over read data for line A on ``l2_out1`` and presents a write-notify for a
   sector of it 1 to 4 cycles later, and R then returns the credits. The
   invalidation must reach R's ``l2_inval`` only after the read data's
   ``l2_in1`` handshake, and the write must be released only after R's
   acknowledgment. The case runs again with the response queue empty and the
   read data a directory miss that allocates a way. (messages 2 and 6,
   directory 2 and 3)
#. R holds ``l2_in1_ready`` low while read data for line A waits, and H sends
   an invalidation of A behind it. ``l2_inval_valid`` must stay low until the
   ``l2_in1`` handshake. (messages 3)
#. R holds A sector 0. H's write-notify W1 for sector 0 sends an
   invalidation, and R holds its acknowledgment back for 50 cycles. H then
   presents W2 for sector 0 and W3 for sector 1. Neither may be released
   before W1. (messages 4)
#. R holds A sectors 0 and 1, sends an eviction notice for sector 0 and then
   at once a read of sector 0, adjacent in the request class. After the read
   completes, a write-notify for A sector 0 must send an invalidation.
   (messages 5)
#. R holds A sector 0 and has a read of A sector 1 outstanding. H presents a
   write-notify for A sector 0. The invalidation must reach ``l2_inval`` while
   the read is still outstanding, the write must be released after R
   acknowledges, and the read must then complete with the new data.
   (messages 7)
#. R reads nine lines of one directory set, so the ninth read-data handover
   invalidates a victim line V. Before R acknowledges, H presents a
   write-notify for V, which must be held until that acknowledgment.
#. R holds ``l2_inval_ready`` low while an invalidation of A sector 0 waits,
   and later read data for A sector 1 arrives. The read data may complete
   first. After R accepts the invalidation, a write-notify for A sector 1
   must still send an invalidation.
#. H hands over read data for line A, which allocates a way, and R's eviction
   notice for A arrives at H 1 to 4 cycles later. A write-notify for A must
   then be released without an invalidation. (directory 1)
#. Lines A, B and C map to one empty set. R reads C, so that C takes the
   first way. H then hands over read data for A and, in the next cycle, for
   B. Write-notifies for A, B and C must each send an invalidation. (directory
   3)
#. One way of a word holds line A. Read data for line B allocates the other
   way of that word, with the macro model writing whole words without a
   mask. A write-notify for A must still send an invalidation. (directory 4)
#. R holds A sectors 0 and 1. H presents write-notifies W1 for sector 0 and
   W2 for sector 1 in consecutive cycles, and both send invalidations. R
   acknowledges W2's invalidation first and W1's 20 cycles later. W2 must not
   be released before W1. (directory 5)
#. H holds ``l2_release_ready`` low while write W1 for line A waits for its
   release, presents a write-notify W2 for A, and raises
   ``l2_release_ready`` 2 cycles before to 4 cycles after W2's handshake. W2
   must be released after W1 in every run. (directory 6)
#. ``CONTROL[8]`` is set, so the next presence-set writes its way with a
   parity error. Read data for another line of the set must then allocate a
   different way, ``STATUS[2]`` must stay set, and every write-notify to any
   line of the set must send an invalidation. (directory 7)
#. The far die leaves reset 20 cycles after the bridge, with traffic offered
   from the first cycle. Nothing but init headers may leave the bridge before
   the far init header arrives. (linkup 1)
#. The bridge leaves reset after the far die, and the far die's first init
   header is already flagged seen. The bridge offers no traffic, and the far
   die sends more messages than its buffer credits. The bridge must send an
   acknowledgment header flagged seen, and the far die must get its credits
   back. (linkup 2)
#. Both resets are asserted again while the bridge is sending init headers
   and again while messages are on the link, and each die's reset lasts the
   minimum of rule I6. Start-up must complete, no message from before the
   reset may reach an L2 port after it, and no credit may be lost. (linkup 3)
#. The far die repeats its init header after the bridge has started sending.
   The bridge's messages in flight must never exceed the far buffer size.
   (linkup 4)

What the models leave out
-------------------------

* Sizes. The message model has one way and two tracker entries. The directory
  model has one set, three ways, one sector and two tracker entries, so the
  set part of the bypass condition is not exercised. With a third tracker
  entry it was still exploring past 800,000 states when five minutes ran out.
  Sector masks are checked only in the message model.
* Far write-throughs and reductions, and the atomic merge unit. Write-throughs
  tripled the states of the message model without reaching a new directory
  state. An earlier version with them found no error at 3.1 million states.
* The request tracker and its IDs, the 256-entry limit and the flit packing.
  The message model counts credits as queue space, and the link start-up
  model has one credit class with abstract messages.
* Resets in the message and directory models. No L2 transaction survives a
  reset, because the L2s are reset together with the bridge.
* Lines homed at R. Each die is the home of its own lines, and the two
  directions share no state.
* Response-queue space in the directory model, where the operation queue
  reserves it as it reserves tracker entries.
* Parity errors land only between lookups, at most once. An upset in a word
  that a lookup in flight writes back is overwritten by the value read before
  it, which is harmless.
* READs of sectors that the L2 already holds, and EVICTs sent while the L2's
  own READ of the sector is outstanding. The message model's L2 reads only
  sectors that it does not hold, so it never meets an EVICT that crosses its
  own READ's data, and the request path's filter of such EVICTs is tested by
  the testbench alone. The testbench accepts a narrowed EVICT only if a READ
  of its group of lines was outstanding at the EVICT's ``l2_out0`` handshake
  (Requests in ``doc/interface.rst``), and such an EVICT must still leave out
  the sectors of the READs of its own line outstanding then. Every other
  EVICT must reach the home die with the mask that the L2 sent.
* Latency and throughput. The models check order and outcome, not cycle
  counts across the link.

Running the models
------------------

``make model`` generates each verifier under ``build/model``, compiles it with
``cc -O2 -mcx16`` and runs it on two threads pinned to ``MODEL_CPUS`` (12 and
13 unless set). It fails when a model reports an error or a liveness
violation, or does not finish within ``MODEL_TIME_LIMIT`` (300 s). The
counterexample is in ``build/model/NAME-f0.log``. Rumur's own deadlock check
is off because every model states its progress property, which covers
deadlock, and which rumur would otherwise report as the quiet end of a run.
