P6: partition from a clean build, routed, ECO round, sign-off
=============================================================

The frozen RTL taken from an empty ``build/`` through ``make signoff`` (flow of ``008bcc6``, eight threads, on a 15-core machine beside the top's runs at seven): synthesis, floorplan, placement, tree, routing, fill and GDS in the flow variant ``base``, then one ECO round with sign-off's parasitics in the variant ``eco``, its fill, GDS and the three timing views, and ``signoff run``. Against P4 it adds the Activ, Metal2 and Metal3 filler drawn into the GDS (``flow/scripts/gds_fill.py``), a setup margin of 150 ps in the ECO, and the ECO's clock-fanout split and row sweep. The top (run T5) started from this run's views after the tree.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Synthesis
     - 2
     - 1_2_yosys.v
   * - Floorplan
     - 1.5
     - macros, taps, grid
   * - Placement
     - 14.5
     - global placement 8.6 minutes
   * - Clock tree
     - 4.5
     - 2,794 hold buffers; setup -2.36 ns before the global route's repair
   * - Global route
     - 20
     - no overflow (Metal2 52.7%, Metal3 47.1%), 7,114,492 um; setup -0.24 ns, TNS -3.84 ns on its estimates
   * - Detailed route
     - 69
     - zero violations after 32 minutes, then three antenna rounds (14, 5 and 1 nets; 18, 8 and 1 diodes), zero again
   * - Fill, final report, GDS
     - 7.5
     - setup -0.18 ns, TNS -0.39 ns on the flow's own extraction
   * - Activ and metal filler (base GDS)
     - 3
     - see Fill
   * - ECO round, its fill, GDS and views
     - 51
     - see ECO

The partition's synthesis through GDS took 2 h (7,174 s of stage time), against 3 h 53 min for the same stages of P3 on the earlier machine.

ECO
---

``flow/scripts/eco.tcl`` read sign-off's parasitics of the routed database, one file a corner::

   eco before:              setup -0.380 ns, hold -0.071 ns, TNS -5.72 ns
   eco after repair_design: setup -0.380 ns, TNS -5.40 ns
   eco after setup repair:  setup +0.077 ns, TNS 0.00 ns
   eco after hold repair:   setup +0.077 ns, hold +0.050 ns

``repair_design`` found 13 slew, 8 fanout and 146 capacitance violations and inserted 25 buffers in 160 nets; no clock net had more than eight loads; five leaf clock nets with far sinks got a ``buf_16`` at their sinks' centre; setup repair resized 46 cells short of its 150 ps target, and hold repair inserted 316 delay cells. One new buffer lay over 30 um from any row and was taken out again. 345 new cells were legalised (19 moved over 50 um, the farthest 121.8 um), and 809 nets were routed again: the router went from 3,087 violations to none in 13 minutes, and two antenna rounds (9 nets, then 1) ended with no violation and no antenna. The first attempt of the round stopped at its row sweep on an invalid database method (fixed in ``008bcc6``) and was started again from the same parasitics.

Fill
----

The flow's metal fill placed 567,876 shapes. ``gds_fill.py`` then drew 3,704 Activ shapes (21,246 um2, 0.5% of the die), 142,938 Metal2 shapes (275,448 um2, 6.8%) and 91,180 Metal3 shapes (221,728 um2, 5.5%) into the final GDS in 2.7 minutes, keeping the kit's fill spacings and leaving the SRAMs as black boxes.

Layout checks
-------------

``scripts/check_layout.py`` on the final database passes: utilization of the core less the SRAMs 51.38%, decap 6.61% of the standard-cell area, 438 complete spare clusters with no cell farther than 99.81 um, 441 signal pins on the east edge and ``clk`` 0.21 um from its middle.

Sign-off
--------

``signoff run signoff/xpic_part.toml -D part=build/flow/results/ihp-sg13g2/xpic_part/eco --record`` (signoff 1.6d) on the final database, GDS and views, beside the top's ECO round, in 26 minutes. The kit's extra rules stay out (``[decks] extra_rules = false``), so DRC ran the main deck and the density rules (590 rules, 30 minutes). The run wrote the first ``runs/signoff.csv``::

   SIGNOFF OPEN xpic_part (not signed off): 23 passed; open: size, drc, slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
   * - func
     - -0.101 / +1.641 / +2.506
     - +0.017 / -0.013 / -0.015
   * - mbist
     - -0.101 / +1.641 / +2.506
     - +0.017 / -0.013 / -0.015
   * - shift
     - +15.96 / +17.47 / +18.34
     - +0.017 / -0.013 / -0.015

Setup misses on 4 of 22,579 endpoints (TNS -0.23 ns), the worst ``u_equalizer.c_sample[2][8]`` to ``u_equalizer.d_sum[3][15]``; hold misses on one scan input (``u_inv_engine.bank_h[13]`` to a prefetch register's ``SCD``) by 15 ps at the fast corner. At the slow corner 14 pins miss their slew limit (worst 2.97 ns against 2.507 ns) and 11 drivers exceed 300 fF (worst ``fanout53149``, 456.7 fF), on nets that the ECO created or loaded and saw without wire load; the receive buffer's ``A_BIST_ADDR[5]`` is at 0.66 ns against 0.48 ns at the typical corner. One register clock pin of the inverse engine reads 337.8 ps of slew at the typical corner against 150 ps. Ports' registers lie within 0.17 ns of their mean clock arrival (3.65 ns at the slow corner).

DRC finds two items, both global densities: Activ under 35% (``AFil.g``) and TopMetal2 at 0% against 25% (``TM2.c``, a layer the partition leaves to the top). Metal2 and Metal3 now meet their density rules with the drawn filler, and P4's M1.b and NW.b1 items are gone. LVS, routing, antenna (0), placement, macros, grid, equivalence, RTL match, gate-level simulation, crossings, coverage and mutants pass. Static drop is 0.159% (VDD) and 0.107% (VSS) at 74.27 mW on the workload. Cell area is 1,846,384 um2 (117,482 placed cells) in a core of 4,027,398 um2; the synthesized netlist has 164,662 cells with its ABC buffers, and ``size`` reads 80,614 without buffers and ties against 54,000.

.. image:: p6_partition_clean.png
   :alt: Routed partition after its ECO round, Metal2 to Metal5 with the drawn filler, run P6
