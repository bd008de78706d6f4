rtl-1: the egress flit register against the RTL in run full-6
==============================================================

The sign-off's ``rtl`` check of run full-6 (RTL 00cb651, flow 4f714c9) proves every output, macro input, clock and reset of the routed netlist equal to the RTL, but not the next state of ``u_egress.u_streamer.tx_flit``. This record traces that failure to one register that synthesis merged in the egress group queue, and explains why the same check on the placed database reported far more.

What the check reports
----------------------

On the routed database (``signoff-ccb.log``, folder ``signoff/ccb/rtl``)::

    OPEN  rtl          5 of 6 items passed, 7991 s
            fail registers: 512 of 37249 registers' next states differ from the RTL: u_egress.u_streamer.tx_flit[0], ... and 507 more
            note: 2 registers of the RTL have no partner: resp_free[1], resp_free[0]

``points.txt`` lists the 512 bits of ``tx_flit`` as ``differs registers``, 194 registers as ``undecided registers`` and the two ``resp_free`` bits as ``only in the RTL``. The check names no expression for the differing next state. Its counterexample file ``abc.cases`` holds two bare input vectors of its 39,488-input miter (``CEX for output 16`` and ``56``) without a name table, so they cannot be read back to signals. The report gives no verdict on the undecided registers either, because the note on random runs that ``signoff help logic`` describes for undecided points does not appear in full-6.

=======================================================================================  =====
undecided register                                                                       bits
=======================================================================================  =====
``u_directory.g_bank[*].u_bank.d2_word``                                                 72
``u_directory.g_bank[*].u_bank.bypass``                                                  32
``u_directory.g_bank[*].u_bank.victim_start``                                            30
``u_directory.g_bank[*].u_bank.d2_macro``                                                16
``u_egress.u_response_headers.g_entry[*].entry``                                         16
``d2_replace``, ``d2_write``, ``d2_half``, ``d2_bad`` and ``alloc_victim`` of the banks  24
``u_atomic.oldest_of_sixteen``                                                           2
``u_ingress.u_response_alloc.pending``                                                   1
``u_directory.d1_tag_parity``                                                            1
=======================================================================================  =====

Cause
-----

Every bit of the flit can carry a header, because each 128-bit slot holds two 64-bit headers and the head group's header may go to any of the four slots. The headers come from ``u_egress.u_groups``, a ``ccb_egress_header_queue`` with ``DEPTH = 4`` (``GROUP_DEPTH``), so each bank has two rows. For two rows, ``odd_row <= ROWS'(1) << head_next[INDEX_BITS-1:1]`` gives ``odd_row[1]`` the next state ``head_next[1]`` with reset 0, which is exactly the next state and reset of ``head[1]``. Synthesis merged the two identical flops, so ``1_2_yosys.v`` of full-6 contains ``u_egress.u_groups.head[1]$_SDFF_PP0_`` and ``odd_row[0]$_SDFF_PP1_`` but no ``odd_row[1]``, and the read of the head entry uses ``head[1]`` where the RTL uses ``odd_row[1]``. In every state the queue reaches, ``odd_row`` equals ``1 << head[1]``, so the gate-level bench passes, and ``equiv`` compares two netlists that both have the merge. From matched start states that the queue never reaches, the two differ.

The cause was found with a separate comparison made for this record, not with the sign-off. Each register of the synthesized netlist and of the RTL (read with ``read_slang``, ``proc``, ``flatten`` and ``memory_map``) was cut into a state input and a next-state output, registers were matched by name, and the cone of the 512 ``tx_flit`` flops (7,375 netlist registers) was compared with a Yosys ``sat`` miter. One counterexample it finds has ``head = 11`` and ``odd_row = 01``, with bit 0 low in entry 1 and high in entry 3. The RTL's next ``tx_flit[0]`` is then 0 from entry 1, and the netlist's is 1 from entry 1 OR entry 3. With the RTL's ``odd_row[1]`` tied to ``head[1]`` the same miter proves all 512 next states equal, so nothing else in the cone differs. The streamer alone, synthesized with the flow's steps, is proved equal to its RTL in both the generic and the mapped netlist.

The smallest case is the header queue with ``DEPTH = 4`` and 8-bit data in a wrapper (``queue_top``), synthesized with the flow's steps (``synth -flatten -run :fine`` and ``-run fine:`` with ``-noabc`` and the Kogge-Stone map, ``dfflibmap`` and ``abc`` on the ASAP7 SS libraries with the flow's ``dont_use`` list):

=========================================  ===================================  ==========================
``queue_top`` netlist                      row and head flops                   own comparison
=========================================  ===================================  ==========================
as the flow synthesizes it                 ``odd_row[1]`` merged into           ``next_data`` differs
                                           ``head[1]``                          (entry 1 against 1 OR 3)
``keep`` on ``odd_row`` only               ``head[1]`` merged into              not compared
                                           ``odd_row[1]``
``keep`` on ``odd_row`` and ``head``       all six apart                        equal
=========================================  ===================================  ==========================

``opt_merge`` keeps the marked flop and removes the other, so both registers must be marked. The request and response header queues (8 and 16 entries) have no such twin.

Fix
---

The fix belongs in synthesis, as for the per-unit reset registers in full-4. In ``flow/ccb/canonicalize.tcl``, after the last line (``simplemap {ccb/c:$driver$reset_*}``), add::

    # the two-row group queue's odd row select repeats the head pointer's top
    # bit, so both are kept apart to give each RTL register its own flop
    setattr -set keep 1 {ccb_egress_header_queue$ccb.u_egress.u_groups/c:$driver$odd_row} {ccb_egress_header_queue$ccb.u_egress.u_groups/c:$driver$head}
    simplemap {ccb_egress_header_queue$ccb.u_egress.u_groups/c:$driver$odd_row} {ccb_egress_header_queue$ccb.u_egress.u_groups/c:$driver$head}

The whole design was synthesized with these lines from full-6's ``1_1_yosys_canonicalize.rtlil`` and the flow's later steps in a scratch folder. The netlist then holds 37,158 flops against 37,157, both ``odd_row`` bits and both ``head`` bits are flops of their own, and the own comparison proves all 512 next states of ``tx_flit`` equal to the RTL with no register tied.

The RTL could instead drop ``odd_row`` for two rows and decode ``head`` directly, but the RTL is frozen at commit 00cb651, and the setting costs one flop.

Placed against routed database
------------------------------

The run on the placed database (``-D stage=3_place``, folder ``signoff/rtl-place``) reported 17,770 registers, one output (``l2_in1_data[316]``) and 656 macro inputs. In its ``points.txt`` the 17,770 registers are 511 ``differs`` (the ``tx_flit`` bits) and 17,259 ``unmatched``. It left 64 RTL points and 44 netlist registers without a partner, and 42 of the 44 carry the same names as unpaired RTL registers (the directory banks' ``bypass`` and ``d2_replace``, ``u_directory.queue_head`` and others). The unpaired RTL registers also include ``u_port_in1.skid_data[316]``, the opcode copy that synthesis merges with bit 318 (full-4), ``u_atomic.oldest_of_four``, ``u_ingress.steer_option`` and ``steer_sector`` bits and ``u_req_tracker.restore_from_high``. Every point that reads one of them stays unmatched. These are 16,000 registers in ``u_ingress``, 651 in ``u_directory`` and 574 in ``u_inv_tracker``, the output ``l2_in1_data[316]``, and 656 pins of the directory SRAMs (512 ``wd_in``, 128 ``addr_in``, 16 ``ce_in``).

==================================  =====================  =====================
figure                              placed (3_place)       routed (6_final)
==================================  =====================  =====================
registers differing                 511                    512
registers unmatched                 17,259                 0
registers undecided                 1                      194
RTL points without a partner        64                     2 (``resp_free``)
netlist registers without partner   44                     0
outputs and macro inputs            1 and 656 unmatched    all proved
check time                          5,759 s                7,991 s
==================================  =====================  =====================

In the routed run the same registers found partners. Of the 64, 40 are among the 194 undecided, ``resp_free[1:0]`` are still without one, and the rest were proved. The 512th bit of ``tx_flit`` (bit 66) is among the unmatched registers of the placed run. The two counts therefore differ in how many registers the check could pair. Both databases come from the same synthesized netlist, ``equiv`` proves the routed one against it, and the unpaired names exist on both sides, so nothing points to a difference of function. The ``tx_flit`` result is the same in both. Why the check paired these registers in one run and not in the other was not examined.

Not run
-------

The fix is in ``flow/ccb/canonicalize.tcl`` since the commit that adds this record. Run full-7 was synthesized before it, so the sign-off's ``rtl`` check has not run with the fix yet. The small case, the scratch synthesis and the comparison scripts are kept in ``build/rtl-eq`` and are not part of the project's tests. The own comparison covers only the cone of ``tx_flit``, on the synthesized netlist and on the scratch synthesis, not the routed netlist with scan. The 194 undecided registers and the counterexamples in ``abc.cases`` were not examined, and the placed database's netlist was not compared with the routed one.
