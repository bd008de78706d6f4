Protocol models
===============

The coherence protocol of the bridge is checked in three Murphi models before
its RTL is written. The message model follows one home line between a home die
and a requesting die through the link classes, the directory and the
invalidation tracker. The directory model runs one directory bank cycle by
cycle, with its macros, stage registers and tracker, against a sequential
reference. The link start-up model checks credit initialization across resets
that end at different times. The models are in ``model/murphi`` and are checked
with rumur by ``make model``, outside CI.

Message model
-------------

``messages.m`` holds one home die (H) and one requesting die (R). R caches two
lines of H with two sectors each. H's directory has a single way, so a read of
the second line evicts the first as a victim. The link has the three classes,
each a queue in order. The request and response queues hold two messages,
which stands for the credits. The invalidation acknowledgment queue is as deep
as the tracker and is never full.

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
       local writes of one sector each on ``l2_wnotify``.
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

``directory.m`` is one bank of one set with four ways in two macro words (ways
0 and 1 in word 0, ways 2 and 3 in word 1), five lines, two tracker entries
and two write-notify tags. Each rule is one clock cycle, in which a new
operation may enter D0, any set of outstanding invalidations may be
acknowledged, and a parity error may appear in one way.

The cycle follows the pipeline of the specification:

* D0 takes one operation (write-notify, read-data presence-set or eviction
  presence-clear) and registers its address. The macro returns the word as it
  was before any write at the same edge.
* D1 compares the tags of every way and registers the selected word whole (the
  victim's word on a miss). The word that D2 writes in the same cycle is
  bypassed into D1.
* D2 decides, allocates a tracker entry, sends the invalidation and writes the
  merged word. No operation enters D0 in a cycle in which D2 writes.

A write-notify that hits sends an invalidation of its sector and waits for its
acknowledgment. One that matches an outstanding invalidation of its line also
waits for that acknowledgment. A way with a parity error counts as a hit for
every write-notify, is never a victim and is never rewritten. A miss takes the
lowest free way. With no free way, the victim is any way without a parity
error, and every choice is explored.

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
       invalidation of its line that was outstanding when it was decided,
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
acknowledgment header with its init and seen flags. Both resets are asserted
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

The models assume the following rules of the L2s. The specification states
them at the ports.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Rule
     - Statement
   * - I1
     - At the home die, the L2 presents a write-notify for a line only after
       every read data it issued for that line has completed its ``l2_out1``
       handshake.
   * - I2
     - At the home die, the L2 presents no read data for a line between that
       line's write-notify and its release. A held read is then served with
       the new data.
   * - I3
     - At the requesting die, the L2 applies an invalidation after any
       response that it accepted before it.
   * - I4
     - The L2 always accepts responses, invalidations and releases in the end,
       without waiting for the bridge. It accepts an invalidation of a line
       even while its own read of that line is outstanding.
   * - I5
     - An invalidation of a sector that the L2 no longer holds, or is reading
       again, is acknowledged with no change.
   * - I6
     - Each die holds ``rst_n`` asserted for at least 16 ``clk`` cycles.

Decisions
---------

The models needed the following choices, and the specification must state them.

#. A write-notify that cannot be released at once takes one tracker entry. The
   entry carries an invalidation when the written sector is present, and none
   when the write-notify only matched another entry. Each entry holds a wait
   vector over the tracker, set from the match and cleared bit by bit as the
   matched entries are acknowledged. The write is released when the entry's
   own acknowledgment (if any) has arrived and its wait vector is empty. This
   bounds the held writes by the tracker depth and never blocks the
   write-notify port.
#. The match compares the line address with entries whose invalidation is
   still outstanding. Victim entries match too. An entry whose acknowledgment
   has arrived but which still waits for others no longer matches, because
   the far copy it covered is gone.
#. The match is made in D2 against the tracker registers, which hold the
   entry that the operation ahead allocated one cycle earlier. Entries
   acknowledged in the same cycle are left out of the wait vector. If the
   40-bit match moves to D1 for timing, D2 must add a compare against the
   entry it allocates in that cycle.
#. The D1 bypass replaces the written word in the tag compare of all its ways,
   not only in the registered word.
#. D0 takes a write-notify or a presence-set only when a tracker entry is free
   for it after counting one for each such operation in D1 and D2, so D2 never
   waits. The same holds for the response queue entry of its invalidation.
   An eviction notice never allocates and only waits for the port.
#. The directory arbiter takes write-notifies and presence-sets in the order
   of their port handshakes. A presence-set whose ``l2_out1`` handshake came
   first must enter D0 first.
#. An eviction notice has entered the directory when it wins D0. The
   requests behind it on the link wait for that, and the in-order pipeline
   then applies it before the presence-set of any later read.
#. The invalidation of a victim enters the response queue after the read data
   that caused it.
#. At the requesting die, read data may complete on ``l2_in1`` while an
   earlier invalidation still waits on ``l2_inval``. The invalidation then
   removes the newer copy too. The directory still records that sector as
   present, so this costs at most a miss. Only an invalidation waits for
   earlier read data.
#. A far write-through leaves the directory as it is, and the home L2 sends
   no write-notify for it. The requesting L2 merges its own write into its
   copy and does not write through a sector that it is reading. Write-throughs
   are not in the message model, because they tripled its states without
   reaching a new directory state. An earlier version with them and the same
   rules found no error at 3.1 million states.
#. A write-notify to a set with a parity-error way invalidates the written
   sector of the notified line. If every way of a set had a parity error, a
   presence-set would allocate nothing, which stays safe because every
   write-notify to the set then invalidates. The model does not reach that
   case.
#. A bridge answers every init header that it receives with an
   acknowledgment header, flagged seen once it has loaded the far credits,
   even with nothing to acknowledge. Credits freed while the bridge still
   sends init headers are returned after it stops, because an init header
   carries the buffer size in the credit field.
#. A reset must last longer than the flight time of a flit sent just before
   it. With the PHY latency of 6 cycles, the TX flit register and the RX
   decode, a flit is at most 8 cycles on its way. Rule I6, with 16 cycles,
   also covers the skew between the reset synchronizers of the two dies.

Findings
--------

No error was found in the protocol with the decisions above. Every rule of the
protocol was then broken on its own, and each broken rule was caught (see
Fault variants). The following were found by the models and were not stated
before:

* A write-notify in the cycle after a lookup of its line that allocates a
  tracker entry misses that entry if the match is made in D1 (directory fault
  5). This sets decision 3.
* An acknowledgment that arrives in the cycle of the match leaves a wait bit
  that nothing clears, and the write is never released (directory fault 6).
* A bypass that reaches only the registered word lets the next lookup miss a
  tag just written in the same word, so it may overwrite that way or send a
  second invalidation (directory fault 3).
* A presence-set handed over before a write-notify but arbitrated after it
  loses the invalidation (message fault 6). This sets decision 6.
* A requesting L2 that holds an invalidation until its own read of the line
  completes deadlocks with the home L2, which holds that read until the write
  is released (message fault 7). This sets rule I4.
* Without a reply to init headers, a bridge that loaded the far credits from
  an init header already flagged seen leaves the far bridge sending init
  forever, and its credit returns never leave (link fault 2).
* A reset shorter than the flight time lets a bridge load an init header sent
  before the reset, and send into a bridge still in reset (link fault 3).
  This sets rule I6.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 20 44 12 12 12

   * - Model
     - Size
     - States
     - Time (s)
     - Result
   * - messages
     - 2 lines x 2 sectors, 1 way, 2 tracker entries, 2 reads and 2 writes at
       H, queues of 2
     - 1,946,948
     - 84
     - no error
   * - directory
     - 1 set, 4 ways in 2 words, 5 lines, 1 sector, 2 tracker entries, 2
       write tags, 1 parity upset
     - 148,186
     - 59
     - no error
   * - linkup
     - 2 bridges, buffer of 2, link depth of 3
     - 304,230
     - 9
     - no error

Times are for rumur 2025.02.02 on two pinned cores, including the liveness
pass, and without the compile.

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
     - A write-notify that matches an outstanding invalidation is released at
       once.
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
     - The tracker match is made in D1.
     - release
   * - directory
     - 6
     - The match keeps entries acknowledged in the same cycle.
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
     - No acknowledgment header is sent in reply to an init header.
     - start-up
   * - linkup
     - 3
     - A reset may end while flits from before it are still on the link.
     - no lost message
   * - linkup
     - 4
     - Every init header is loaded, not only the first.
     - credits

Bench cases
-----------

Each counterexample gives one directed case. The cases name the home die (H)
and the requesting die (R). Spacings are counted from the handshake of the
first event. Every case also runs the bench's usual checks.

#. R reads line A sector 0. H accepts the read on ``l2_in0`` and holds its
   read data. H presents a write-notify for A sector 0, which must be released
   without an invalidation. H then hands over the read data on ``l2_out1``. A
   second write-notify for A sector 0 must send an invalidation and must be
   released only after R's ``l2_iack``. (messages 1)
#. H hands over read data for line A, a directory miss that allocates a way,
   and presents a write-notify for a sector of it 1, 2, 3 and 4 cycles later,
   one run per spacing. Each run must send an invalidation, which reaches R's
   ``l2_inval`` only after the read data's ``l2_in1`` handshake, and must
   release only after R's acknowledgment. (messages 2 and 6, directory 1)
#. R holds ``l2_in1_ready`` low while read data for line A waits, and H sends
   an invalidation of A behind it. ``l2_inval_valid`` must stay low until the
   ``l2_in1`` handshake. (messages 3)
#. R holds A sectors 0 and 1. H's write-notify W1 for sector 0 sends an
   invalidation, and R holds its acknowledgment back for 50 cycles. H then
   presents W2 for sector 0 and W3 for sector 1. Neither W2 nor W3 may be
   released before W1's acknowledgment. (messages 4)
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
   notice for A arrives at H 1, 2 and 3 cycles later, one run per spacing. A
   write-notify for A must then be released without an invalidation.
   (directory 2)
#. Lines A, B and C map to one empty set. R reads C, so that C takes the
   first way. H then hands over read data for A and, in the next cycle, for
   B. Write-notifies for A, B and C must each send an invalidation. Two
   write-notifies for the same present sector of A in consecutive cycles must
   send exactly one invalidation, and both wait for it. (directory 3)
#. One way of a word holds line A. Read data for line B allocates the other
   way of that word, with the macro model writing whole words without a
   mask. A write-notify for A must still send an invalidation. (directory 4)
#. R holds A sector 0. H presents write-notifies W1 and W2 for A sector 0 in
   consecutive cycles. W1 sends an invalidation. W2 must not be released
   before its acknowledgment, for spacings of 1, 2 and 3 cycles. (directory 5)
#. An invalidation of line A is outstanding. A write-notify for A is
   presented, and the acknowledgment flit arrives in each cycle from 5 cycles
   before to 5 cycles after the ``l2_wnotify`` handshake, one run per cycle.
   The write must be released in every run, and never before the
   acknowledgment. (directory 6)
#. A parity error is injected through the APB error-injection control into a
   free way of a set. Read data for a new line of that set must allocate
   another way, the status bit must stay set, and every write-notify to any
   line of the set must send an invalidation. (directory 7)
#. The far die leaves reset 20 cycles after the bridge, with traffic offered
   from the first cycle. Nothing but acknowledgment headers may leave the
   bridge before the far init header arrives. (linkup 1)
#. The bridge leaves reset after the far die, and the far die's first init
   header is already flagged seen. The bridge offers no traffic, and the far
   die sends more messages than its buffer credits. The bridge must send an
   acknowledgment header flagged seen, and the far die must get its credits
   back. (linkup 2)
#. Both resets are asserted again while the bridge is sending init headers,
   and the far die's reset lasts the minimum of rule I6. Start-up must
   complete and no message may be lost. (linkup 3)
#. The far die repeats its init header after the bridge has started sending.
   The bridge's messages in flight must never exceed the far buffer size.
   (linkup 4)

What the models leave out
-------------------------

* Sizes. The message model has one way and two tracker entries. The directory
  model has one set, four ways, one sector and two tracker entries. A third
  tracker entry in the directory model passed 900,000 states and did not
  finish within five minutes, so it was taken out. Sector masks are checked
  only in the message model.
* Far write-throughs and reductions (decision 10), and the atomic merge unit.
* The request tracker and its IDs, the 256-entry limit and the flit packing.
  The message model counts credits as queue space. The link start-up model
  has one credit class with abstract messages.
* Resets in the message and directory models. The link start-up model has no
  L2 transactions across a reset, because the L2s are reset together with
  the bridge and no transaction survives it.
* Lines homed at R. Each die is the home of its own lines, and the two
  directions share no state.
* Parity errors land only between lookups, at most once. An upset in a word
  that a lookup in flight writes back is overwritten by the value read before
  it, which is harmless.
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
