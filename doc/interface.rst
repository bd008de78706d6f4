Interface of ccb
================

This manual gives what is seen at the ports and registers of ``ccb``, fully enough to verify the block from them. The block and its units are described in the specification (``doc/spec.rst``). Every figure that verification needs is stated here once.

Clocks and resets
-----------------

======================  =========  ============================================================
port                    direction  function
======================  =========  ============================================================
``clk``                 in         core and PHY clock, 1.0 GHz; every ``l2_`` port is synchronous to its rising edge
``rst_n``               in         link reset of the ``clk`` domain, active low, asynchronous at the pin
``pclk``                in         APB clock, 100 MHz, asynchronous to ``clk``
``preset_n``            in         reset of the ``pclk`` domain, active low, asynchronous at the pin
``scan_en``             in         scan shift enable; held low in functional operation
======================  =========  ============================================================

``rst_n`` must be held low for at least 8 ``pclk`` cycles (80 ``clk`` cycles, well above the 16 that the link start-up needs), and ``preset_n`` for at least 2 ``pclk`` cycles. Both are synchronized inside the block, so a port sees the reset take effect up to 4 cycles of its clock after the pin falls, and leave effect up to 4 cycles after it rises.

``rst_n`` is a link reset. It must be asserted together with the L2 slices that the bridge serves, on both dies, and released on each die in any order and at any time. No transaction and no tracker ID survives it. Resetting the bridge without its L2 slices is not allowed, because an acknowledgment or a read response issued before the reset would complete a new transaction after it.

L2 ports
--------

Every ``l2_`` port is a valid/ready pair. A transfer happens in a cycle in which both valid and ready are high. Valid, once high, stays high with its data unchanged until the transfer. Ready may fall without a transfer. Every ready and valid that the block drives comes straight from a register, and every input is registered at the pin.

=================================  ===  =====  =========================================================
port group                         dir  width  contents
=================================  ===  =====  =========================================================
``l2_out0_valid/ready/data``       in   320    local requests toward the far home die (READ, WRITE, REDUCE, EVICT)
``l2_out1_valid/ready/data``       in   320    local responses toward the far requesting die (RDATA, CONT, ACK)
``l2_in0_valid/ready/data``        out  320    far requests into the home L2 (READ, WRITE, REDUCE)
``l2_in1_valid/ready/data``        out  320    responses for local requests (RDATA, CONT, ACK)
``l2_wnotify_valid/ready/data``    in   48     write-notify of a local write to a home line
``l2_release_valid/ready/data``    out  16     release of a notified write
``l2_inval_valid/ready/data``      out  48     invalidation of far-home sectors held by the local L2
``l2_iack_valid/ready/data``       in   16     acknowledgment of an invalidation by the local L2
=================================  ===  =====  =========================================================

Beat format
~~~~~~~~~~~

A 320-bit beat holds a 64-bit header field in bits 319:256 and one 32-byte sector in bits 255:0. A header has the following fields.

=========  =====  ==================================================================
bits       field  meaning
=========  =====  ==================================================================
63:60      op     opcode (table below)
59:52      id     on the L2 side the L2's tag, on the link the tracker index
51:12      addr   line address of a 128-byte line (bits 3:0 select the slice, 5:4 the bank, 13:6 the set)
11:8       mask   sector mask over the four 32-byte sectors of the line
7:0        aux    REDUCE: operator in bits 2:0; zero otherwise
=========  =====  ==================================================================

======  ========  =========================================================================
code    name      use
======  ========  =========================================================================
0       NOP       empty header
1       READ      read of the sectors in mask (one to four), which may name sectors that the L2 already holds; answered by RDATA
2       WRITE     write-through of one sector (mask one-hot); answered by an acknowledgment
3       REDUCE    integer reduction of one sector (mask one-hot) by the operand in the sector field
4       EVICT     the requesting die no longer holds the sectors in mask; not answered
5       RDATA     read data, one beat per sector of mask in ascending sector order
6       INVAL     link only: invalidation of the sectors in mask
7       ACK       L2 ports: a beat of acknowledgment entries; link: combined acknowledgment header
8       CONT      L2 ports: second and later beats of an RDATA, which also carry acknowledgment entries
======  ========  =========================================================================

Reduction operators in ``aux[2:0]``: 0 add (wrapping), 1 signed minimum, 2 signed maximum, 3 unsigned minimum, 4 unsigned maximum, 5 and, 6 or, 7 xor, each applied to the eight 32-bit lanes of the sector independently (lane ``k`` is bits ``32k+31:32k``).

An RDATA with ``n`` sectors is ``n`` consecutive beats on one port, with no other beat between them, and cycles without a beat may fall between them. The first carries the RDATA header and the lowest sector of the mask. Each later beat carries the next sector and, in its header field, the opcode CONT in bits 63:60 and four acknowledgment entries in bits 59:0. An ACK beat carries the opcode ACK and four acknowledgment entries in the same place, and its sector field is ignored. Entry ``k`` occupies bits ``15k+14:15k`` of the header field. The sector field of READ and EVICT beats, the id of an EVICT, and the count and tag of an entry whose valid bit is 0 are ignored.

========  =====  ===============================================================
bits      field  meaning
========  =====  ===============================================================
14        valid  the entry holds an acknowledgment
13:8      count  ``l2_in1``: number of requests acknowledged under this tag (1 to 32); ``l2_out1``: ignored
7:0       tag    ``l2_in1``: the L2's tag of the request; ``l2_out1``: the link id of the far request
========  =====  ===============================================================

Requests (``l2_out0``, ``l2_in0``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The local L2 sends requests for far-home lines on ``l2_out0`` with its own tag in ``id``. READ, WRITE and REDUCE are answered on ``l2_in1`` under the same tag. EVICT is never answered. The bridge holds at most 256 far requests at once (READ, WRITE and merged REDUCE), and a request that needs an entry waits in the bridge while 256 are held, and up to three such requests are taken from ``l2_out0``. An EVICT needs none and passes. A reduction merges with an open entry of its key if it reaches the head of the request path at most ``CONTROL[7:0]`` cycles after the reduction that opened the entry, so while the request path is held, reductions further apart at ``l2_out0`` may merge.

Reductions with the same line, sector, operator and tag that arrive within the merge window (register ``CONTROL``, counted in cycles from the reduction that opened the merge, see the specification) are combined into one far reduction and acknowledged by one entry whose count gives the number combined. The L2 may reuse a tag across reductions while earlier ones under that tag are unacknowledged, and retires them by the returned counts. A WRITE, READ, or differently keyed REDUCE to a sector that has an open merge entry is sent after that entry. Requests to different sectors may leave in any order relative to held reductions. Every other request leaves in the order received.

The home L2 receives far requests on ``l2_in0`` with the link id in ``id``, and must return that id unchanged in its response on ``l2_out1``. EVICT notices stop at the bridge's directory and never reach ``l2_in0``.

An EVICT taken on ``l2_out0`` while a READ of the same line is outstanding leaves the bridge without the sectors of that READ, so the home directory keeps them present and a later write-notify invalidates them. A READ is outstanding from its ``l2_out0`` handshake up to and including the cycle of the ``l2_in1`` handshake of its RDATA's last beat. The bridge counts outstanding READs in four groups of lines (address bits 5:4), so it may also leave out the sectors of READs of other lines in the same group, and every sector of an EVICT taken on ``l2_out0`` before the last beat of a READ of that group completed. An EVICT left with no sector is sent with an empty mask, and the home directory applies it as no change. A sector kept present costs at most an invalidation, which the L2 acknowledges with no change (rule 5).

Responses (``l2_out1``, ``l2_in1``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The home L2 answers each far READ with an RDATA, and each far WRITE and REDUCE with an acknowledgment entry (tag = link id) in a CONT or ACK beat on ``l2_out1``. It may place up to four entries in every CONT or ACK beat. The bridge returns the RDATA on ``l2_in1`` of the requesting die with the L2's tag restored, and every acknowledgment as an entry with the L2's tag and count, in a CONT beat of any RDATA or in an ACK beat.

Write-notify and release
~~~~~~~~~~~~~~~~~~~~~~~~

=========================  ===========================================================
field                      bits
=========================  ===========================================================
``l2_wnotify_data``        47:40 tag, 39:4 line address bits 39:4, 3:0 sector mask (nonzero)
``l2_release_data``        15:10 zero, 9 parity error seen, 8 far copy invalidated, 7:0 tag
``l2_inval_data``          47:40 id, 39:4 line address bits 39:4, 3:0 sector mask
``l2_iack_data``           15:8 ignored, 7:0 id
=========================  ===========================================================

Before a local write to a home line becomes visible, the home L2 sends a write-notify with the line, the written sectors and a tag, and holds the write until ``l2_release`` returns that tag. The bridge releases it at once unless the far die may hold one of the written sectors. In that case it sends an invalidation to the far die and releases the write after the far L2 has acknowledged it (bit 8 set). A write-notify to a line with an earlier notify or invalidation still pending is released after it, so releases of one line come in notify order. Releases of different lines come in any order.

On the requesting die, an invalidation is presented on ``l2_inval`` with the id to return. The L2 must invalidate the sectors and return the id on ``l2_iack``, whether or not it holds them.

Without contention, and with the PHY's latency of 6 cycles, a write-notify that needs an invalidation reaches ``l2_inval_valid`` of the far die 17 cycles after its handshake, and an ``l2_iack`` handshake reaches ``l2_release_valid`` of the home die 14 cycles later.

Interface rules of the L2
~~~~~~~~~~~~~~~~~~~~~~~~~

The protocol is correct only if the L2 slices keep these rules.

1. The home L2 hands over a write-notify for a line no earlier than the cycle in which the last beat of every read response that it has issued for that line hands over on ``l2_out1``.
2. Between the handshake of a write-notify and the release of that tag, the home L2 presents no read response for the written line. A held read is served afterwards with the new data.
3. The requesting L2 applies an invalidation after every response that it accepted on ``l2_in1`` before the invalidation's handshake.
4. The L2 accepts ``l2_in1``, ``l2_inval`` and ``l2_release`` traffic eventually, without waiting for any transfer on another port of the bridge. In particular it accepts an invalidation of a line while its own read of that line is outstanding.
5. The requesting L2 acknowledges an invalidation of a sector that it no longer holds, or is reading again, with no change.
6. Tags in flight are unique per port, except for reductions (above).

Where requests meet
~~~~~~~~~~~~~~~~~~~

================================================================  =====================================================================================================================================================================================================
case                                                              outcome
================================================================  =====================================================================================================================================================================================================
far READ of line X and local write-notify of X                    ordered by the handshakes of the RDATA on ``l2_out1`` and the write-notify (rules 1 and 2). An RDATA accepted first sets presence before the notify's lookup, so the notify invalidates the new copy.
two operations on one set of one bank                             applied in the order accepted; at most one directory operation (notify, RDATA or EVICT) is accepted per cycle
write-notify matching a pending invalidation                      released after that invalidation is acknowledged
second write-notify to a line with one pending                    released after the first; no second invalidation unless presence was set again in between
far RDATA and a later INVAL at the requesting die                 INVAL presented only after the RDATA's last beat has completed its ``l2_in1`` handshake
reductions to one sector, same operator and tag                   combined; one acknowledgment with the count
reductions to one sector, other operator or tag                   the open entry is closed and sent first
READ or WRITE to a sector with an open merge entry                sent after the merged reduction
EVICT and later READ of the same sectors                          the EVICT enters the directory before the READ is presented on ``l2_in0``
far EVICT and a local write-notify of the same line               applied in the order in which the directory takes them, which is free; the invalidation may leave out the evicted sectors
READ and a later EVICT of the same sectors                        the EVICT leaves without those sectors while the READ is outstanding, so the home keeps them present
APB access to a core register or the PHY window during ``rst_n``  completes at once with ``apb_pslverr`` high, no effect
APB register access during ``preset_n``                           no transfer (``apb_pready`` low); the core keeps its configuration
PHY window access in flight at ``preset_n``                       abandoned; the PHY access completes inside the block, and its result is dropped
================================================================  =====================================================================================================================================================================================================

Reset behaviour at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``rst_n`` is in effect and for the 256 cycles that follow (the directory is cleared), every ``l2_`` ready and valid that the block drives is low, and the block sends idle flits. Requests are accepted from the first cycle in which the far die's initial credits have arrived and the directory is clear. Write-notify and invalidation acknowledgment ports are ready from the end of the directory clear. Traffic of the far die that arrives while the block is in reset is dropped, and the far die cannot send any before it has received this block's initial credits.

``preset_n`` alone returns the ``pclk`` registers to their defaults and abandons a register access in flight. It does not touch the core, which keeps its own configuration and its traffic.

APB registers
-------------

The APB port follows AMBA APB with ``apb_pready`` and ``apb_pslverr``. Addresses are byte addresses of 32-bit registers, and ``apb_paddr[1:0]`` is ignored. ``ID``, ``SCRATCH``, unmapped addresses and the error during ``rst_n`` take one wait state. Core registers and the PHY window are reached through a four-phase request/acknowledge handshake into the ``clk`` domain, so their accesses take about 5 wait states, more while the PHY holds ``reg_ready`` low. Unmapped addresses complete with ``apb_pslverr`` high. Writes to read-only registers are ignored and complete without an error. A PHY window access drives ``reg_addr`` with ``{1'b0, apb_paddr[10:2], 2'b00}`` and holds ``reg_valid`` until ``reg_ready``.

=============  =================  ======  ======  ==================================================================
address        name               domain  access  contents
=============  =================  ======  ======  ==================================================================
0x000          ``ID``             pclk    RO      0x0CCB_0001
0x004          ``SCRATCH``        pclk    RW      32 bits, reset 0
0x100          ``CONTROL``        clk     RW      7:0 merge window in cycles (reset 8; 0 sends each reduction alone), 8 inject a parity error into the next directory entry written by an RDATA (clears itself when used; every presence set writes its entry, even one that changes nothing)
0x104          ``STATUS``         clk     RO      0 directory clear done, 1 link up (far credits loaded and confirmed), 2 parity error seen (sticky until ``rst_n``), 3 invalidation tracker full (every entry taken), 4 request tracker full
0x108          ``INVAL_COUNT``    clk     RO      invalidations sent since ``rst_n``, wrapping
0x10C          ``RELEASE_COUNT``  clk     RO      releases returned since ``rst_n``, wrapping
0x800-0xFFC    PHY window         clk     RW      PHY register ``paddr[10:0]`` through ``reg_*``, with write data, read data and completion as the PHY gives them
=============  =================  ======  ======  ==================================================================

Bits that the table does not name read as zero, and writes to them are ignored.
