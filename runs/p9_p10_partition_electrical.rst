P9 and P10: partition's electrical rounds
========================================

P7 met timing but left five SRAM input pins over the SRAM's own slew limit, four drivers and two SRAM outputs over their capacitance limits, and one register clock pin at 335.2 ps against 150 ps at the typical corner. P8 had tried ``repair_design`` with far-load buffers and a new clock buffer, and broke setup and hold on nets that the round timed without their wires. P9 and P10 are rounds that only edit, with ``ECO_REPAIRS = none``, so every change is known before routing. The edits are in ``flow/xpic_part/eco_electrical.tcl`` (flow variants ``eco3`` and ``eco4``, ``make part-eco3`` and ``make part-eco4``, eight threads; the name ``eco3`` was P8's before its rule was removed).

Causes
------

The pins over their limits sit at the end of long wires, not behind weak drivers::

   u_rxbuf.u_macro/A_BIST_ADDR[5]   buf_4 at (401.7, 599.3), pin at (400.1, 1004.6), 0.49 ns at the driver, 0.91 ns at the pin
   u_rxbuf.u_macro/A_DIN[59]        buf_1 at (836.2, 939.4), pin at (739.0, 1004.6), 0.69 ns
   place39322/X                     buf_1, 341 fF to one flop (u_mbist.sram_bist_men[3]), setup +0.245 ns
   u_hest1.u_macro/A_DOUT[29]       70 fF into a wire 230 um long to its buf_4, setup +0.293 ns

The clock pin belonged to a register that the tree builder had hung on a mid-level net (``clknet_4_9_0_u_inv_engine.core_clk_regs``), 280 um from its ``buf_16`` and 16.7 um from one of that net's own leaf buffers.

Edits
-----

- An SRAM input over its slew limit gets a ``buf_4`` just outside the SRAM's edge at the pin, which also takes the net's other loads within 150 um. An SRAM output over its capacitance limit gets one for all its loads.
- A standard-cell driver over its capacitance limit grows to the smallest size with twice its load in hand (``buf_1`` to ``buf_4``), and the delay cell ``hold50175``, which has no larger size, gets a buffer.
- A register on a mid-level clock net whose clock pin is slower than 0.2 ns at the slow corner moves to the nearest leaf net of the same net, if it lies within 50 um and has room under the fanout limit of 8. P7 has 98 registers on mid-level nets, but only one over 0.2 ns.
- P10 only: every SRAM output over 57.6 fF (90% of the 64 fF limit) whose paths keep 0.15 ns of setup gets a buffer beside its pin too. In P9 such a buffer cost 0.04 to 0.07 ns of setup (``A_DOUT[12]`` +0.316 to +0.251 ns).

Rounds
------

.. list-table::
   :header-rows: 1

   * - Round
     - Edits
     - Legalised
     - Nets routed again
     - Router violations
   * - P9 (on P7)
     - 7 SRAM pins, 3 drivers sized, 1 buffer after a delay cell, 1 clock pin
     - 8 cells, the farthest moved 53.0 um
     - 24
     - 563 to 0, then an antenna round 205 to 0
   * - P10 (on P9)
     - 1 SRAM output over its limit, 11 within 10% of it
     - 12 cells, the farthest moved 64.5 um (``eco4_macro_margin_153588``)
     - 23
     - 386 to 0, no antenna left

Each round took about 25 minutes to its routed database and an hour with the finishing stages, fill, GDS and the three views, each written in a session of its own. The abstract came out the same as P7's, and the views' data arcs moved by up to 6 ps (the clock pin's own table by 21 ps at the fast corner), so the top keeps its rounds on P7's views and only its final stages and GDS take P10's (``PART_FINAL_VIEWS``); its sign-off run then read the same slack as with P7's views.

Sign-off
--------

P9's ``signoff run`` was stopped after its gate-level simulation to give memory to the next round. It had read::

   OPEN  electrical   25 of 28 items passed
         capacitance/func/slow_1p08V_125C: 1 pins over; worst u_rxbuf.u_macro/A_DOUT[11] 65.53 fF (at most 64)
   PASS  slack        45 of 45 items passed
   FAIL  clocks       15 of 16 items passed
         pending/*: nothing fails under the pending row xpic_part:clocks: remove the row

``A_DOUT[11]`` had read under 64 fF in P7: its wire moved beside the new buffer of ``A_DOUT[12]``. Six more SRAM outputs stood within 0.5 fF of the limit, which is why P10 buffers the outputs near it as well.

P10's ``signoff run`` (every check, on ``eco4``) passed every electrical and clock item. Its two failures were the pending rows of those items, which it found stale, and they were then removed::

   PASS  slack        45 of 45 items passed
   FAIL  electrical   28 of 29 items passed
         pending/*: nothing fails under the pending row xpic_part:electrical: remove the row
   FAIL  clocks       15 of 16 items passed
         pending/*: nothing fails under the pending row xpic_part:clocks: remove the row
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   OPEN  drc          rule/TM2.c (TopMetal2 at 0% against 25%)
   SIGNOFF FAIL xpic_part (not signed off): 25 passed; failed: clocks, electrical; open: size, drc

Run again with those rows gone, it ended ``SIGNOFF OPEN xpic_part (not signed off): 27 passed; open: size, drc; not applicable: frozen, rebuilt, levels, goals, faults``.

The worst setup path is now an SRAM read into the BIST (``u_hest0.u_macro/A_DOUT[4]`` to ``u_mbist.read_data[4]``, +0.034 ns), and the worst hold the output port ``out_done`` at the fast corner (+0.006 ns), as in P7. The worst register clock pin reads 145.4 ps at the typical corner, static drop is 0.152% on VDD and 0.109% on VSS at 74.28 mW, cell area is 1,848,093 um2 with 117,594 placed cells (P7: 1,847,760 and 117,570), and utilization by the project's definition 51.42%.


.. list-table::
   :header-rows: 1

   * - Run
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
     - Slew and capacitance
     - Clock pins over 150 ps
   * - P7
     - +0.030 / +1.739 / +2.560
     - +0.149 / +0.071 / +0.007
     - 5 slew, 6 capacitance
     - 1
   * - P9
     - +0.033 / +1.738 / +2.560
     - +0.148 / +0.070 / +0.006
     - 1 capacitance
     - 0
   * - P10
     - +0.034 / +1.739 / +2.560
     - +0.147 / +0.070 / +0.006
     - none
     - 0

P10 was the partition's final round until P11 and P12 (``runs/p11_p12_partition_sram_gap.rst``).

.. image:: p10_partition_final.png
   :alt: Routed partition after run P10

The top with P10
----------------

T15's routed database stays as it is. Its final stages, GDS and filler ran again with P10's views and GDS (25 minutes), and the top's own checks ran on the result::

   SIGNOFF PARTIAL xpic_top (not signed off): 26 passed; open: ir, electrical, levels; not applicable: frozen, rebuilt, faults; not run: drc, lvs
   setup +0.123 / +1.799 / +2.409 ns, hold +0.159 / +0.111 / +0.050 ns (func, slow / typical / fast), as with P7's views
   flat timing: setup +0.043 / +2.252 ns, hold +0.146 / +0.050 ns (func, slow / fast): PASS
   clock tree: insertion 6.400 / 2.808 ns, skew 1.748 / 0.763 ns: FAIL, as with P7
   top_drc: 0 markers in 0 rules, 971 s
   scan: 20 passed, 0 failed
   lvs: 10 of 11 items passed, 1304 s (inside/xpic_part: nothing shows that this macro is clean)

``levels`` names the partition's run, which is OPEN on its size and TopMetal2 density items. Static drop, the 74 drivers over their capacitance limit and the port skew are T15's, since the top's nets did not change.

The command's DRC on the top
----------------------------

``signoff run --only drc -j 2`` on T15's merged GDS with P7's partition ran its decks one after another and reached its end for the first time, in 5 h 26 min (its back-end deck held for an hour while P10's sign-off needed the memory)::

   density    4,797 s, 2.2 GB, no marker
   wells      3,260 s, 4.8 GB, no marker
   front      about 2 h, up to 30 GB, no marker
   back       9,016 s, 17 GB
   OPEN  drc          3 of 9 items passed, 19550 s
         rule/M1.b: 808           rule/M2Fil.a2: 1027      rule/M3Fil.c: 509
         rule/M2Fil.c: 3          rule/M3Fil.a2: 1         rule/metal1_pin_Offgrid: 16384

Each rule's markers fall in the same places of all four partitions (M1.b 202 and the off-grid pins 4,096 in each, the latter the report's cap), about 40 um inside a partition's southern edge in its own frame for M1.b, and along the partitions' edges, where the top's filler meets theirs, for the filler rules. The partition's own run passes every one of these rules on the same GDS, so they come from the merge or from the top's filler. They are not yet traced. The quick DRC (``make drc-top``) thins each partition to its top metals and cannot see them.

Not checked: P9's decks, LVS and drop (its run was stopped), and the command's DRC on the merged GDS with P10's partition.
