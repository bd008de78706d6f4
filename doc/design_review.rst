Design review
=============

The plan of ``ccb`` was reviewed before design work against the requirements alone, by working concrete cases through it (area and pin counts against the floorplan, timing budgets across boundaries and corners, clock and power plans, and the design's own hazards). A second review of the plan added cases N1 to N6, and the protocol model and the testbench found M1 during design, which changed the architecture and is entered here in the same way. Cases F1 and F2 were found in the frozen RTL by working cases from the ports, and their repair (the EVICT filter of the request path, and the directory's room for operations in flight) is entered in the same way. Every fault below was shown by a failing case, and the plan and the specification were changed as stated. No requirement was eased.

Status gives the state of the test or run that covers the case, at the commit named in ``README.md``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 16 12

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Both dies stream write-throughs. One direction must carry three sectors, three write acknowledgments for the other direction and a credit header per two flits, 9.5 slots against 8, so the link reached about 1.25 sectors a cycle.
     - serious
     - Acknowledgments travel as ids, four in one combined header that also returns credits. A read may name several sectors and its response has one header. The throughput workload is defined with both directions loaded (specification, Throughput).
     - bench run ``workload`` (both sector figures)
     - passes, 1.500 both ways
   * - R2
     - Die A reads line X homed on B. B returns old data and then sends an invalidation behind it. At A the data waits for ``l2_in1`` while the invalidation goes straight to ``l2_inval``, B releases its write, and A installs the old data afterwards.
     - serious
     - The home response queue keeps acceptance order. At the requesting die an invalidation is presented only after every earlier response has completed on ``l2_in1``, and the L2 applies an invalidation after any response it accepted earlier.
     - message model; bench run ``collide`` (``l2_in1`` held low while an invalidation follows data)
     - passes
   * - R3
     - A lookup writes its way in D2 while a lookup of another set starts D0 in the same cycle. The single-port macro gets a read and a write at one edge and one is lost, which loses a presence bit.
     - serious
     - A lookup that will write is known at the end of D1, its write takes the port in D2 and no lookup starts in D0 in that cycle. A lookup of the word being written takes it by bypass.
     - pipeline model; bench run ``directory`` (back-to-back lookups to one bank, one set, other sets)
     - passes
   * - R4
     - ``fakeram_256x64`` has no write mask and each word holds two ways. Writing back only the changed way overwrote the other way's tag and presence.
     - serious
     - D1 registers the whole word, D2 merges the change and writes it whole, and the bypass carries the whole word.
     - pipeline model; bench run ``directory`` with a macro model that has no write mask
     - passes
   * - R5
     - A tag bit of a way holding line Y flips. A write-notify to Y misses and is released while the far die holds Y.
     - serious
     - A way with a parity error counts as a hit with all sectors present for every notify to its set, is never a victim or rewritten until reset, and sets ``STATUS[2]``.
     - bench run ``directory`` (parity injection through ``CONTROL[8]``)
     - passes
   * - R6
     - Two reductions to one entry two cycles apart. The second reads the operand at the edge where the first writes it and gets the old word. An entry closing with an update in flight is sent without it.
     - serious
     - The combined operand is forwarded to any update whose read falls in or before the cycle of the write. A closing entry matches nothing new, is read only with no update in flight and is freed after that read.
     - bench run ``atomic`` (spacings of 1, 2 and 3 cycles, window expiring during an update)
     - passes
   * - R7
     - Die B leaves reset 20 cycles after die A. A read sent from preloaded credits reaches B while its decode is still in reset and is dropped, and its credit never returns.
     - serious
     - Credits reset to zero and a bridge leaving reset sends its buffer sizes as credits.
     - bench run ``far_reset``
     - passes
   * - R8
     - An invalidation with entry 5 is outstanding when both bridges are reset. Entry 5 is reused for another line and the old acknowledgment releases the new write early.
     - serious
     - ``rst_n`` is a link reset, asserted with the L2 slices on both dies, and resetting the bridge alone is not allowed (interface, Clocks and resets).
     - bench run ``reset_core``
     - passes
   * - R9
     - A flit carries the last slot of a message begun in the previous flit and two new messages of one class, so three messages complete in one cycle.
     - serious
     - The limit counts class-buffer entries that complete in a flit (at most four per class), and the unpacker holds a partial group across flits. A header-only message behind a data message of its class is written after it, so each class buffer takes up to five writes a cycle.
     - bench run ``packing`` and the ingress buffer assertion
     - passes
   * - R10
     - A 20-cycle credit loop at 1.5 messages a cycle needs about 30 ingress entries of 320 bits, the ports need two-entry registers and the SRAM inputs several thousand hold buffers, none of which fit the first cell and area budgets.
     - serious
     - The budgets were raised to about 60,000 placed cells and a core near 295 x 185 um, and ``INV_TRACKER_DEPTH`` is set after the first synthesis. The cell budget now states the measured size, derived unit by unit from the storage the specification asks, with the plan's estimate beside it.
     - ``flow/unit_size.py`` on the synthesized and routed netlists of run full-6
     - closed by the derivation in the specification, Budgets, Size (run full-6): 119,340 cells at synthesis and 143,058 routed, 16,104 of them hold buffers
   * - R11
     - The macros power up with unknown contents, so the first lookup reads X and may invalidate a spurious victim.
     - minor
     - After ``rst_n`` the directory writes zero to every set before any port is ready.
     - four-state reset simulation; bench access in the first cycle after reset
     - passes
   * - N1
     - A far READ waits at ``l2_in0`` after the directory set its presence. A local write's notify hits, invalidates a copy the far die does not have yet, and is released. The READ is then served with the new data, presence is clear, and a second local write is released while the far die holds the line.
     - serious
     - Presence is set when the home L2 hands over the RDATA on ``l2_out1``, in order with write-notifies, with allocation and any victim invalidation at that point.
     - message model; bench run ``collide``
     - passes
   * - N2
     - Die A leaves reset 100 cycles before die B and sends its credits once, while B's counters are still held at zero. B never gets them and can send nothing.
     - serious
     - A bridge repeats its initial credits in every flit until the far bridge sets ``seen``, and loads only the first copy after its own reset.
     - message model; bench run ``far_reset`` (100 cycles each way)
     - passes
   * - N3
     - ``l2_out1`` is stalled. The home L2 drives old data for line A, then writes A and drives the notify, which is accepted first. The invalidation overtakes the data on the link.
     - serious
     - Interface rules 1 and 2: the home L2 presents a notify only after its earlier read responses for the line have completed on ``l2_out1``, and serves no read of the line between the notify and its release. The bridge cannot see the L2's internal order, so the fix is a rule of the interface.
     - bench L2 model keeps the rule, and a bench assertion checks it
     - passes
   * - N4
     - Each write acknowledgment took a beat of its own on ``l2_in1``, so read beats plus acknowledgments could not exceed one sector a cycle against 1.5.
     - serious
     - Acknowledgment entries ride four to a beat in the header field of CONT beats, or in ACK beats, on ``l2_in1`` and ``l2_out1``.
     - bench run ``workload`` (``l2_in1`` carries 0.9 beats a cycle)
     - passes, ``l2_in1`` at 1.00 beats a cycle
   * - N5
     - Credits counted messages, but one four-sector RDATA fills four buffer entries, so a sender within its credits could overrun a stalled buffer.
     - serious
     - One credit is one 320-bit entry, and a response spends one credit per sector.
     - far-die model checks its buffer never overflows; bench run ``backpressure``
     - passes
   * - N6
     - Three reductions with tags 5, 9 and 12 were merged and acknowledged under tag 5 with a count of 3, so the L2 never retired tags 9 and 12.
     - serious
     - Only reductions with the same tag merge, and the L2 retires them by the returned count.
     - bench run ``atomic`` (tag reuse, counts)
     - passes
   * - M1
     - Read data handed over on ``l2_out1`` waits in the port register and the egress while the response queue is full, and a write-notify handed over one cycle later goes from its own port register straight to the directory. The notify is looked up first, misses the presence that the read data will set, and is released while the far die receives the old data.
     - serious
     - A small order queue at the port registers records whether a presence set or a notify was handed over first, and the directory takes the two sources in that order.
     - message model (fault 6); bench runs ``collide`` and ``reset_core``, and the seeded ``collide`` run that first showed it
     - passes
   * - F1
     - The requesting L2 holds sector 0 of line X, sends READ X of all four sectors, then drops sector 0 and sends EVICT X of sector 0 while ``l2_in1`` holds the read data back. The home directory applies the EVICT after the READ's presence set and clears sector 0, the read data then installs it at the requesting die, and a later write-notify invalidates sectors 1 to 3 only and is released with the far copy of sector 0 live.
     - serious
     - The requesting bridge removes from an EVICT the sectors of its READs still outstanding, counted by group of lines, so the home keeps them present (specification, Request path).
     - bench run ``latency,evict_during_read,evict_at_completion``
     - passes
   * - F2
     - With 16 tracker entries and acknowledgments held back, write-notifies to 20 shared lines leave only 13 invalidations, because the directory issued only with four entries free whether or not a lookup was in flight, and ``STATUS[3]`` reads full with three entries free.
     - minor
     - The directory issues while the free entries outnumber the operations in D1 and D2, and the response queue likewise, so every entry can be taken.
     - bench run ``apb,tracker_refill``
     - passes
   * - F3
     - The requesting L2 holds all of line Y and reads another line of Y's group while ``l2_in1`` holds the read data back and WRITEs keep loading the request path's head. The read data completes in a cycle in which the head beat leaves, and an EVICT of Y sent 20 cycles later arrives at the home with no sectors, so the home keeps Y present and a later write-notify of Y waits for an invalidation that the far die did not need.
     - minor
     - At a completion the filter counts the head beat only if it stays in that cycle, since a beat that leaves was checked in it (specification, Request path).
     - bench run ``latency,evict_during_read,evict_at_completion``
     - passes
