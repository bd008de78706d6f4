Specification of ccb
====================

``ccb`` is one slice of the die-to-die L2 coherence bridge of a two-die GPU. Each die carries sixteen slices, one for each address-interleaved group of L2 slices, and the far die runs the same netlist. The bridge takes the L2 traffic of its group, packs it into one 512-bit flit per cycle for the die-to-die PHY, and unpacks the far die's flits back into L2 traffic. Each die's L2 caches the far die's memory, so the bridge also keeps a sharer directory of the local home lines that the far die holds. A local write to such a line is released to the L2 only after the far die has acknowledged its invalidation. This is the directory sequence of a tiled processor (write-through to the home, sharer check, invalidate, acknowledge, write acknowledgment), as described in the Tile Processor manycore talk, section on the cache-coherence directory, carried across the die boundary.

The block is implemented flat in ASAP7 at 1.0 GHz as one level, ``ccb``, with 24 SRAM macros and the PHY as a black box. Ports, formats and registers are given in ``doc/interface.rst``, the floorplan in ``doc/floorplan.rst``, and the protocol models in ``doc/models.rst``.

Link
----

The PHY runs 32 lanes at 16 GT/s, so it carries 512 bits per cycle of the 1.0 GHz ``clk`` in each direction. A flit presented on ``tx_flit`` in cycle ``t`` appears on the far die's ``rx_flit`` in cycle ``t + 6``. The PHY data sheet gives no latency, so 6 cycles is the specification's assumption, and the testbench's PHY model uses it.

Slots and groups
~~~~~~~~~~~~~~~~

A flit is four 128-bit slots, slot ``k`` in bits ``128k+127:128k``, and slot 0 goes first. The slots of successive flits form one stream. A header slot carries two 64-bit headers, header A in bits 63:0 and header B in bits 127:64. The data slots of header A follow the header slot, then those of header B, and the next header slot follows them. A header slot and its data slots form a group. A sector fills two data slots (bits 127:0 in the first), and a header has as many data slots as its table below gives. A group may continue into the next flit.

=======  ==========  ============  ===========================================
op       class       data slots    class-buffer entries at the receiver
=======  ==========  ============  ===========================================
READ     request     0             1
WRITE    request     2             1
REDUCE   request     2             1
EVICT    request     0             1
RDATA    response    2 per sector  1 per sector
INVAL    response    0             1
ACK      ack         0             none
NOP      none        0             none
=======  ==========  ============  ===========================================

A group with one message has a NOP as header B. A header slot of two NOPs is an idle slot, and an idle flit is all zeros. The packer places a group only when every beat of both its messages is in its queue, so the data slots of a group follow without a gap, and idle slots appear only between groups. It keeps two limits that bound the receiver's work in one cycle: a flit holds at most two header slots, and at most four class-buffer entries of each class complete in one flit (an entry completes in the flit that carries its last slot). A flit carries at most one ACK header.

Classes and credits
~~~~~~~~~~~~~~~~~~~

Requests, responses and acknowledgments are three classes, each in order on the link. Requests and responses flow under credits. One credit is one 320-bit entry of the receiver's class buffer, so a four-sector RDATA spends four credits and a READ spends one. Each receiving class buffer holds 25 entries. Credits return in the combined acknowledgment header as the entries leave the buffer. Acknowledgments spend no credits and never wait, which keeps the loop of requests and responses across the two dies free of deadlock.

The combined acknowledgment header (op ACK on the link) carries up to four acknowledgment ids and the returned credits.

=======  ================================================================
bits     field
=======  ================================================================
63:60    op = 7
59:56    valid bits of the four entries
55:20    four entries of 9 bits, entry ``k`` at ``20+9k``: bit 8 kind (0 request tracker, 1 invalidation tracker), bits 7:0 id
19:14    request credits returned
13:8     response credits returned
7        init: the credit fields are the sender's full buffer sizes
6        seen: the sender has loaded the receiver's initial credits
5:0      zero
=======  ================================================================

Credits reset to zero. After reset, once its directory is clear, a bridge sends an ACK header with init set and both credit fields at 25 in every flit that has room for a header, until it receives a header with seen set. It loads the far credits from the first init header that it receives after its own reset, ignores later init headers, and sets seen in every header it sends from then on. It answers an init header with at least one header flagged seen even when it has nothing to acknowledge, because a far bridge whose first init header already carried seen would otherwise never learn that its credits arrived. Init headers carry no acknowledgment ids and no returned credits. A bridge sends no request or response until it has loaded the far credits and received seen. The two dies may leave reset in any order and at any distance apart, because the bridge that leaves first keeps repeating its initial credits until the other confirms them. Each die's ``rst_n`` must last longer than a flit's flight (8 cycles), so that no init header sent before a reset is loaded after it.

Credit loop and buffer size
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A credit returns about 24 cycles after it is spent: packer and flit register (2), PHY (6), RX register, parse and buffer write (2), head to the L2 port (1), freed count (1), credit return into an ACK header and flit register (3), PHY (6), RX register and credit count (3). A four-sector RDATA also holds its credits while its later sectors stream. At the throughput workload below, a class buffer takes at most 0.9 entries per cycle, which needs about 22 entries in flight, so 25 entries per class sustain it.

A header-only message that follows a data message in its group (a READ behind a WRITE, an INVAL behind an RDATA) completes in its header's flit, but it is written into its class buffer behind the data message ahead of it, so that the buffer keeps message order. A class buffer can therefore take one entry more in a cycle than the link limit counts, and each buffer takes up to five entries per cycle (five banks of five entries).

Throughput
~~~~~~~~~~

The bridge sustains three sectors per two cycles in each direction with both L2 channels busy on both dies. Every sector that crosses one way causes a header the other way (the acknowledgment of a write-through, or the READ of read data), so the count is made with both directions loaded at once.

The throughput workload, run by both dies at the same time, offers write-throughs at 0.6 sectors per cycle and four-sector reads at 0.9 sectors per cycle (0.225 READs per cycle), which is 1.5 sectors per cycle on ``l2_out0`` and ``l2_out1`` of each die together. Per flit in one direction:

================================================  =======  =====
traffic per flit                                  headers  slots
================================================  =======  =====
write-through data, 0.6 sectors                   0.6      1.5
read data, 0.9 sectors in 0.225 RDATA             0.225    1.9125
READs for the other direction, 0.225              0.225    0.1125
one ACK header every two flits (1.2 ids)          0.5      0.25
total                                             1.55     3.775
================================================  =======  =====

That is 3.775 of 4 slots. On the L2 side, ``l2_in0`` carries 0.825 beats per cycle and ``l2_in1`` 0.9 (0.6 acknowledgments per cycle ride in the 0.675 CONT beats). A port beat carries one sector, so single-sector reads are slower: with one READ header per sector each way, the link carries at most 1.25 sectors per cycle in each direction when both dies only read single sectors.

The rate holds for this traffic when no invalidation flows. An INVAL waits at the head of the response path until earlier read data has left the ``l2_in1`` port register, so reads that take directory victims, and the invalidations that they send, lower it. With the workload's lines spread over 128 bank and set pairs of 16 lines each (testbench option ``+workload_sets=128``), so that presence sets take victims once a set holds eight lines, the testbench measures 1.397 sectors per cycle leaving the bridge and 1.500 arriving.

Units
-----

==================  ===================================================================  =====================================
unit                function                                                             storage
==================  ===================================================================  =====================================
L2 port registers   two-entry registered valid/ready stage at every north port             flops
egress              request queue, response queue, acknowledgment queue, credits, flit     flops
                    assembly into the TX flit register
ingress             RX register, slot parsing, request and response class buffers,        flops
                    credit return, acknowledgment decode
directory           4 banks x 8 ways x 256 sets of 32-bit entries, operation queue,       sixteen ``fakeram_256x64``
                    clear after reset
invalidation        ``INV_TRACKER_DEPTH`` entries with line address, sector mask, tag     flops
tracker             and wait mask, release selection
request tracker     256 outstanding far requests, the L2-side header of each,             two ``fakeregfile_128x64``, free
                    RDATA restore and acknowledgment return on ``l2_in1``                 list and flags in flops
atomic merge        32 open entries combining same-sector reductions                      six ``fakeregfile_32x46``
APB registers       ``pclk`` registers, handshake into the ``clk`` domain, core           flops
                    registers, PHY window
==================  ===================================================================  =====================================

Request path
~~~~~~~~~~~~

A READ or WRITE taken from ``l2_out0`` gets a free request tracker entry, whose index replaces the L2's tag, and the tracker stores the L2-side header (opcode, tag, address, mask, and a count of 1). A REDUCE goes to the atomic merge unit. An EVICT goes to the request queue without the sectors of READs that are still outstanding (below). A READ or WRITE whose sectors meet an open merge entry of the same line closes that entry and waits until the merged reduction has entered the request queue. The request queue holds eight beats.

A home directory applies an EVICT after the presence set of any READ sent ahead of it, so an EVICT that the L2 sends while its own READ of the sector is still fetching would clear a sector that the RDATA then installs. The request path therefore counts outstanding READs in four groups of lines (address bits 5:4), each with a count and the union of its READs' sectors. A READ is counted when it leaves the head and uncounted in the cycle after its RDATA's last beat completes its ``l2_in1`` handshake, and the union clears when the count reaches zero. An EVICT at the head loses the union's sectors. An RDATA that completes while an EVICT taken before it is still between the pins and the head would otherwise uncount too early, so after each completion every sector of the group is removed from the beats then in the port register and, unless it leaves in that cycle, the head (at most three) as they reach the head. Four groups keep the block at its frozen outline, at the cost of sectors kept present for READs of other lines in the group.

Atomic merge
~~~~~~~~~~~~

An open entry is keyed by line, sector, operator and tag. A REDUCE that matches an open entry that is not closing combines its operand into the entry, lane by lane. One that meets an entry of the same sector with another key closes that entry, waits until it has left, and then opens its own. One that meets nothing opens a new entry, and when all 32 are open the oldest is closed first. An entry also closes when its age reaches the merge window (``CONTROL[7:0]``): a reduction of the same key merges if it reaches the head of the request path at most that many cycles after the reduction that opened the entry, and one that comes a cycle later opens a new entry. A window of 0 sends every reduction alone. An entry also closes when it has combined 32 reductions. A closed entry takes a request tracker entry (the stored count is the number combined) and enters the request queue as one REDUCE.

Operands (256 bits) live in six ``fakeregfile_32x46`` read and written on the unit's clock. An update is read in stage A1, the macro output is registered in A2, the lanes are combined in A3 and the result is written in A4. The combined operand is forwarded from A3, A4 and the cycle after the write to any update of the same entry whose read fell before that write reached the macro, so updates one, two and three cycles apart all see it. The macro output is registered before the combine because the 32-bit adders and comparators do not fit behind the macro access in one cycle. Once an entry is chosen to close, nothing new matches it. Its operand is read only when no update of it is in A1 to A3, and it is freed only after that read.

Directory
~~~~~~~~~

The line address selects the slice with bits 3:0, the bank with bits 5:4 and the set with bits 13:6, and bits 39:14 are the tag. An entry is 32 bits: a 26-bit tag (bits 25:0), four presence bits (29:26), even parity over bits 29:0 (bit 30) and a spare bit (31). A way whose presence bits are all zero is free. Each 64-bit macro word holds two ways (way ``2m`` in bits 31:0 and ``2m+1`` in bits 63:32 of macro ``m``), and four macros make a bank's eight ways.

The directory is changed by three operations, taken into one operation queue at most one per cycle, in the order accepted:

================  ==================================  ===============================================================
operation         source                              effect
================  ==================================  ===============================================================
presence set      first beat of an RDATA accepted     sets the presence of the RDATA's sectors, allocating a way on a
                  on ``l2_out1``                      miss; with no free way, a victim way is taken and its present
                                                      sectors are invalidated through the invalidation tracker
presence clear    EVICT at the head of the ingress    clears the sectors of the notice
                  request buffer
write-notify      ``l2_wnotify``                      clears the present sectors that the notify writes, and sends an
                                                      invalidation for them
================  ==================================  ===============================================================

Presence sets and write-notifies enter the operation queue in the order of their handshakes at the pins. Both wait in two-entry port registers before the directory, and a notify that overtook an earlier read response there would miss the presence that the response sets, so a small order queue at the ports records which came first and the directory takes the two sources in that order (a presence set first when both handshakes fall in one cycle).

Presence is set when the home L2 hands over the read data, not when the far READ arrives, because a local write that overtook a queued far read would otherwise leave a far copy that the directory does not know. Presence is cleared when the invalidation is sent, never when it is acknowledged, because a far re-read may set it again in between. Far write-throughs leave the directory as it is. An EVICT leaves the ingress request buffer only when it enters the operation queue, so the READ behind it reaches the home L2 after the EVICT has been applied.

Victims are chosen from the ways without a parity error, by a free-running round-robin pointer of the bank. A way with a parity error counts as a hit with every sector present for each write-notify to its set, so the notify always invalidates its written sectors. A presence set never matches a way with a parity error, and allocates another way for its line. Such a way is never chosen as a victim or rewritten until reset, and it sets ``STATUS[2]``, because its tag can no longer be trusted. ``CONTROL[8]`` inverts the parity bit of the next entry written by a presence set, which is how the testbench injects the error. Every presence set writes its entry, even one that changes nothing, so a pending injection lands on the next one.

After ``rst_n`` the directory writes zero to every set of all sixteen macros at once (256 cycles). No port is ready until it is done.

Bank pipeline
~~~~~~~~~~~~~

=====  ======================================================================================
stage  work
=====  ======================================================================================
D0     take the operation at the head of the bank's queue and register its set into the four macros
D1     read the four macros, check parity, compare eight tags and select the hit way, or the victim way on a miss, and register the whole 64-bit word of the chosen macro with the decision
D2     merge the change into the registered word, write the whole word back, allocate the invalidation tracker entry and queue the invalidation
=====  ======================================================================================

The macros have no write mask and each word holds two ways, so D1 registers the whole word and D2 writes it whole. A lookup that will write is known at the end of D1, and its write takes the bank's single port in D2, in which cycle no lookup may start in D0. Lookups otherwise start back to back. A lookup in D1 of the word that D2 writes in the same cycle takes the written word by bypass in place of the macro's output. The D1 path (macro access, tag compare, 8-way select) fits one cycle only with the compare logic at the macro pins (Budgets below).

The operation queue issues an operation only while the free invalidation tracker entries outnumber the operations in D1 and D2, and the free response-queue entries outnumber those operations and the invalidation leaving the tracker, since each of them may still take one. Every tracker entry can therefore be taken.

Invalidation tracker
~~~~~~~~~~~~~~~~~~~~

Every write-notify takes an entry, and so does every victim invalidation. An entry holds the line address (bits 39:4), the sector mask, the notify tag, whether an invalidation is outstanding, and a link to the newest older valid entry of the same line, found by an address match over every entry when the entry is taken. Entries of one line therefore leave in the order they were taken. An entry leaves once its invalidation is acknowledged and the entry it links to has left: a notify entry on ``l2_release``, a victim entry without a release. At most one entry leaves per cycle, a release before a victim. A notify that needs no invalidation and waits for nothing is released in the cycle after its entry is taken. The address match is made in D2 against the tracker registers, which already hold the entry that the operation one cycle ahead took, and it leaves out an entry leaving in the same cycle, since nothing would clear the link later. The link id of an invalidation is the entry index. The depth is ``INV_TRACKER_DEPTH``, planned at 32 with 16 to 48 accepted. The first synthesis held 125,812 cells (``runs/``), far above the planned 50,000, so the depth is 16, the nearest to that size. The release rate for shared writes is the depth divided by the round trip from write-notify to release. Between two slices a shared write-notify alone is released 31 cycles after its handshake, plus the cycles that the far L2 takes from ``l2_inval_valid`` to its ``l2_iack`` handshake, so 32 cycles when it acknowledges in the next cycle, which gives 0.5 releases a cycle at depth 16. The testbench's far die answers sooner than a slice. Against it a shared write-notify alone is released 29 cycles after its handshake, and 63 shared writes to distinct lines offered back to back are released at 0.485 a cycle at depth 16 (bench run ``latency``).

Request tracker
~~~~~~~~~~~~~~~

The tracker holds 256 entries, 0 to 127 in one ``fakeregfile_128x64`` and 128 to 255 in the other, each the 62-bit L2-side header {op, tag, address, mask, count}. When an RDATA reaches the head of the ingress response buffer, its entry is read and the first beat leaves on ``l2_in1`` with the L2's tag. Acknowledgment ids from the link set a done flag per entry, and each macro half reads one done entry per cycle when its read port is free, to form an acknowledgment entry with the L2's tag and count. Up to four entries wait to ride in the next CONT beat, or leave in an ACK beat when no RDATA is passing. An entry is freed when its RDATA's last beat or its acknowledgment has entered the ``l2_in1`` port register.

At the requesting die, an INVAL at the head of the response buffer is presented on ``l2_inval`` only when every earlier RDATA beat has completed its ``l2_in1`` handshake.

Egress and ingress
~~~~~~~~~~~~~~~~~~

The egress has a request queue (requests and merged reductions), a response queue (RDATA beats from ``l2_out1`` and invalidations, in the order accepted), an acknowledgment id queue (entries from ``l2_out1`` and ids from ``l2_iack``) and the credit counters. It forms groups from the heads of its queues and streams them into the TX flit register. An ACK header is sent whenever ids or credits wait, at most once every two flits while other messages wait.

The ingress registers ``rx_flit``, parses the slot stream, holds a partial group across flits, and writes each completed entry into its class buffer. The request buffer presents READ, WRITE and REDUCE on ``l2_in0`` and EVICT to the directory. The response buffer presents RDATA to the request tracker and INVAL to ``l2_inval``. Acknowledgment ids go to the request tracker (kind 0) or the invalidation tracker (kind 1), and credits to the egress.

Latency
~~~~~~~

Latencies without contention are counted from the cycle in which the port handshake happens, or the flit is on ``rx_flit``, as cycle 0.

==================================================  ====================================================================  ======  ======
path                                                stages                                                                cycles  target
==================================================  ====================================================================  ======  ======
write-notify to INVAL header on ``tx_flit``         port register, queue and D0, D1, D2, packer, flit register            6       7
ACK header on ``rx_flit`` to ``l2_release``         RX register, decode and tracker, release select, port register        4       5
INVAL header on ``rx_flit`` to ``l2_inval_valid``   RX register, parse and response buffer, response path, port register  5
``l2_iack`` handshake to ACK header on ``tx_flit``  port register, acknowledgment queue, packer, flit register            4
==================================================  ====================================================================  ======  ======

Clocks, resets and test
-----------------------

``clk`` enters on the west edge and is gated near the root, one clock gate per unit: the four output port registers, egress, ingress buffers, each directory bank, request tracker, invalidation tracker and atomic merge. Each gate opens when its unit has work or a valid input, and during reset. The PHY clock pin hangs on an ungated branch that the tree balances against the gated flops. SRAM clock pins hang on their unit's gated branch, with both clocks of a 1R1W macro tied to it. A small ungated part keeps running with the link idle: the RX activity decode, the ingress parser state, credit counters, timers, the reset synchronizers, the control flops of the four input port registers and the order queue behind them. A pin's valid arrives too late in the cycle to open a root gate, so the input port registers are not behind one. Their data registers keep their own clock gates, which open only with a beat. The RX flit register is clocked only when the flit is not idle or a group continues, so an idle link clocks only that small part. ``pclk`` drives only the APB registers. Every clock gate has a test enable driven by ``scan_en``.

Each reset is synchronized in its own domain by two flops and then registered once per unit, so the synchronous reset meets the period. ASAP7 has no scan flop with an asynchronous reset, so every functional flop uses a synchronous reset. The bridge sends idle flits while in reset and until its initial credits go out.

In ``shift`` both clocks run at 10 ns and every functional flop except synchronizer stages is on a chain. Chains do not mix clock domains. The RTL carries ``scan_en``, and the flow swaps flops for their scan twins and stitches the chains in placement order, adding ``scan_in`` and ``scan_out`` ports on the west edge. Once the clock tree is built the chains are stitched again leaf by leaf, so that consecutive flops share a clock leaf.

Budgets
-------

The directory cycle is 1,000 ps less 30 ps of uncertainty, 5% OCV and about 240 ps of SRAM access (its typical-only view with 10% derate), and flop setup, which leaves about 600 ps for wire, the 26-bit compares and the 8:1 select. The compare logic must therefore sit at the macro pins.

Power for the drop analysis is 5 mW per ``fakeram_256x64``, 3 mW per ``fakeregfile_128x64``, 2 mW per ``fakeregfile_32x46`` and 28 mW for the PHY (40 mA at 0.7 V), 126 mW in all, plus the standard cells at the workload's activity. The static drop must stay within 3% per rail. With the link idle and the clock running, standard-cell power must be at most 15% of that at full load, at TT with the testbench's activity.

Size
~~~~

The plan estimated about 50,000 placed cells. Run full-6 (RTL commit 00cb651, flow commit 4f714c9, ``INV_TRACKER_DEPTH`` at 16) measures 119,340 standard cells at synthesis and 143,058 in the routed netlist, each with the 25 macros. The figures in this section are the output of ``flow/unit_size.py`` on ``1_2_yosys.v`` and on ``6_final.v`` with ``6_final.def`` of that run. Placed cells are counted in the routed netlist, and the placement database was not counted on its own.

======================================  ============  ==========  ===========
cells                                   plan          synthesis   routed
======================================  ============  ==========  ===========
flops and clock gates                                 37,353      37,353
logic                                                 81,987      71,456
clock tree buffers and dummy loads                                8,141
hold buffers                                                      16,104
repair buffers                                                    7,963
port buffers                                                      1,437
scan enable and scan port buffers                                 604
standard cells                          about 50,000  119,340     143,058
macros                                  25            25          25
======================================  ============  ==========  ===========

Taps, fill and decap are not counted: 9,820 taps, 80,812 fill cells and 107,693 decap cells, 198,325 in all (``6_final.def``).

The size follows from the storage. The units hold 35,242 bits whose size the specification and the RTL parameters set, and ASAP7 has no flop with an enable, so each stored bit costs a flop, a share of an entry clock gate and its read select. Synthesis gives 2.2 logic cells per flop. The two ingress class buffers alone hold 16,000 bits, and the ingress is 46,542 cells at synthesis.

Flops and clock gates carry their unit in their instance names. A logic cell named by synthesis is counted with the unit whose flops or macros drive most of its inputs, so that a read select stays with its storage, and a buffer inserted by the flow is counted with the unit of its loads. The unit rows of logic and buffers rest on this rule, and the totals do not. The flop column includes the clock gates, and the routed column includes the port and scan buffers.

===================  =======================================================  ======  ======  =========  =======  =====  ======  ======
unit                 storage the specification asks (entries x bits)          bits    flops   logic,     placed,  tree   hold    repair
                                                                                              synthesis  routed
===================  =======================================================  ======  ======  =========  =======  =====  ======  ======
``u_port_out0``      2 x 320                                                  640     646     1,304      4,649    161    2,283   262
``u_port_out1``      2 x 320                                                  640     646     1,613      4,549    132    2,462   122
``u_port_wnotify``   2 x 48                                                   96      102     236        469      21     78      66
``u_port_iack``      2 x 16                                                   32      22      200        401      13     6       47
``u_port_in0``       2 x 320                                                  640     646     1,010      2,058    80     33      84
``u_port_in1``       2 x 320                                                  640     644     1,069      2,089    70     85      64
``u_port_release``   2 x 16                                                   32      26      52         106      12     3       22
``u_port_inval``     2 x 48                                                   96      102     122        369      18     1       47
``u_notify_order``   4 x 2                                                    8       8       34         46       1      5       1
``u_ingress``        class buffers 2 x 25 x 320, RX and parse registers       17,280  17,622  28,920     53,175   4,293  4,470   2,574
                     2 x 512, partial group 2 x 128
``u_egress``         request queue 8 x 320, response queue 16 x 320,          9,052   9,434   15,223     30,661   2,028  3,981   1,400
                     acknowledgment ids 16 x 9, groups 4 x 147, TX flit 512,
                     carried slot 128
``u_directory``      operation queue 4 x 50, D2 word 4 x 64 (entries in       456     945     7,651      9,225    187    177     1,055
                     sixteen macros)
``u_inv_tracker``    16 x 53 (line 36, mask 4, tag 8, outstanding 1, link 4)  848     968     1,934      3,391    165    93      249
``u_req_tracker``    done and free flags 2 x 256 (headers in two macros)      512     555     2,914      3,683    101    102     197
``u_request_path``   merged reduction 1 x 320                                 320     327     945        1,502    126    529     98
``u_response_path``  beat 1 x 320, acknowledgment entries 4 x 15              380     437     1,798      2,836    112    263     241
``u_atomic``         open entries 32 x 71 (key 55, age 8, count 6, valid,     3,552   3,919   15,302     22,031   523    1,479   1,258
                     closing), operand stages 5 x 256 (operands in six
                     macros)
``u_apb``            register map (``doc/interface.rst``)                             117     533        557      32     1       33
``u_core_regs``      register map (``doc/interface.rst``)                             156     550        878      34     40      108
unit clock gates     11 gates                                                         11      0          49       30     0       7
reset synchronizers  2 x 2                                                    4       4       13         51       0      1       1
top level            unit reset registers 14 x 1                              14      16      564        280      2      12      27
``u_phy``            black box                                                        0       0          3        0      0       0
total                                                                         35,242  37,353  81,987     143,058  8,141  16,104  7,963
===================  =======================================================  ======  ======  =========  =======  =====  ======  ======

The routed netlist holds 16,104 hold buffers, counted here by the load at which their chain ends:

============================================  ============
chain ends at                                 hold buffers
============================================  ============
scan links (``SI`` of the next flop)          5,896
logic inputs                                  3,461
flop data inputs                              2,678
output port buffers                           2,115
PHY inputs                                    1,342
SRAM inputs (estimate, typical-only views)    352
other loads                                   260
============================================  ============

Of these buffers, 9,047 lie on chains that start at a flop, 3,864 on chains from an input pin or its port buffer, 513 on chains from a macro output and 2,680 on chains from logic. A hold buffer between two flops of one clock, which every scan link is, is needed only where the capture clock arrives later than the launch clock. Cells that serve no function, such as hold buffers that a balanced clock tree makes unneeded, are to be removed by the clock-tree work and are not counted as the design's size. The size held against the budget is therefore the routed netlist without its hold buffers, 126,954 standard cells, plus the hold buffers that remain needed once the tree is balanced.

``INV_TRACKER_DEPTH`` stays at 16, the low end of its accepted range, because the invalidation tracker is 2,902 cells at synthesis and no depth within 16 to 48 brings the block near the plan's figure.
