P7: partition's second ECO round, with decap in the wide gaps
==============================================================

A second ECO round on P6's result, in the flow variant ``eco2`` (flow of ``6c4fd71``, eight threads, beside the top's run T6 at seven): sign-off's parasitics of P6's final database, the round on P6's routed database, its fill, GDS with drawn filler and the three timing views, then ``signoff run``. P6's round had repaired new and rerouted nets without their wires; this round sees them extracted. It also puts a ``sg13g2_decap_8`` every 7.68 um along each row gap wide enough to keep 0.96 um from both neighbours (``eco_decap_gaps`` in ``flow/scripts/eco.tcl``), since the kit's filler cells hold 29% Activ and a decap 50%, and P6's die stood at 34.0% Activ against the 35% of ``AFil.g``.

Round
-----

``make build/flow/results/ihp-sg13g2/xpic_part/eco2/xpic_part.lef`` took 57 minutes from 00:11 to 01:08, with the router 16 minutes of it::

   eco before:              setup -0.101 ns, hold -0.015 ns, TNS -0.23 ns
   eco after repair_design: setup -0.101 ns (9 slew and 128 capacitance violations found, 6 buffers, 2 resized)
   eco after setup repair:  setup +0.154 ns, hold -0.026 ns (4 cells resized, 13 pin swaps)
   eco after hold repair:   setup +0.154 ns, hold +0.050 ns (80 delay cells)
   eco: 86 new cells legalised, 10 moved over 50 um, the farthest 83.5 um (hold53542)
   eco: 42669 decap cells in wide gaps, 541930 um2
   eco: 211 nets to route again

The router started from 1,227 violations (342 of them Metal1 spacing) and ended with none; one antenna round (one net) ended with no violation and no antenna. The clock-slew step put one ``buf_16`` at the far sinks of ``clknet_4_9_0_u_inv_engine.core_clk_regs`` (327.0, 940.6), as P6's round had, and the row sweep took it out again: the point lies over an SRAM, more than 30 um from a row. Decap rose from 6.61% to 26.69% of the standard-cell area; the die's Activ from 34.0% to 36.7% (36.19% in cells, 0.52% drawn filler), measured on the GDS.

Sign-off
--------

``signoff run signoff/xpic_part.toml -D part=build/flow/results/ihp-sg13g2/xpic_part/eco2 --record`` (signoff 1.6d), 30 minutes::

   SIGNOFF FAIL xpic_part (not signed off): 23 passed; failed: slack; open: size, drc, clocks, electrical

``slack`` fails only on its pending row: ``nothing fails under the pending row xpic_part:slack: remove the row``. With the row removed (``d12acda``), a later run ended at 05:35 in 45 minutes (two re-runs before it were stopped, one by the machine's memory limit, one to free the partition's reports for the flat checks)::

   SIGNOFF OPEN xpic_part (not signed off): 24 passed; open: size, drc, clocks, electrical

Every mode meets setup and hold at every corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
   * - func, mbist
     - +0.030 / +1.739 / +2.560
     - +0.149 / +0.071 / +0.007
   * - shift
     - +16.11 / +17.57 / +18.39
     - +0.149 / +0.071 / +0.007

DRC finds one item, ``TM2.c`` (TopMetal2 at 0% against 25%, a layer the partition leaves to the top); ``AFil.g`` passes. Electrical: the receive buffer's ``A_BIST_ADDR[5]`` and ``[3]`` over the SRAM's own slew limit at every corner (0.906 ns against 0.595 ns at slow), five pins at slow in all, and six drivers over 300 fF at slow (worst ``place39322/X``, a ``buf_1`` 480 um from its one flop, 341.3 fF). Clocks: ``u_inv_engine.g_lane[0].acc_carry[23]`` at 335.2 ps against 150 ps at the typical corner, a register hung on the mid-level clock net whose buffer the sweep removed. Static drop 0.153% (VDD) and 0.110% (VSS) at 74.30 mW; LVS, routing, antenna, equivalence, gate-level simulation and mutants pass. Cell area 1,847,760 um2 (117,570 placed cells, decap and filler aside). The run rewrote the partition's rows of ``runs/signoff.csv``.

What followed
-------------

The third round (P8) keeps the round's own clock and split buffers out of the sweep, and gives the far loads of each net still over its slew or capacitance limit after ``repair_design`` one buffer halfway to their centre (``eco_split_far_loads``): ``repair_design`` can't divide a net whose wire comes from the parasitics file.

.. image:: p7_partition_eco2.png
   :alt: Routed partition after its second ECO round, Metal2 to Metal5, run P7
