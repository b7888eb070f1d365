P4: ECO round on the routed partition
=====================================

P3's routed database taken through ``flow/scripts/eco.tcl`` (flow of ``0c31c73``, four threads) in the flow variant ``eco``, then fill, the final report, GDS and the three timing views, one corner per session.

Repair
------

The ECO reads sign-off's parasitics of P3, one file a corner, with the slow, typical and fast libraries loaded. A first attempt with the flow's own extraction (one nominal SPEF for every corner) read the worst setup path 0.41 ns better than sign-off had, so it was stopped. With sign-off's files the session started where sign-off had ended::

   eco before:            setup -0.677 ns, hold -0.071 ns, tns -10.83 ns
   eco after repair_design:  setup -0.470 ns
   eco after setup repair:   setup +0.051 ns, tns 0.00 ns
   eco after hold repair:    hold +0.050 ns

``repair_design`` found 12 slew, 9 fanout and 152 capacitance violations against 270 fF (sign-off holds drivers to 300 fF) and inserted 23 buffers in 163 nets. That alone split the 307 fF enable net of the inverse engine's phase gates, which had set the worst setup path. Five leaf clock nets with far sinks got a ``buf_16`` each at their sinks' centre (the 14 register clock pins over 150 ps at the typical corner in P3). Setup repair resized 35 cells, and hold repair inserted 284 delay cells at a margin of 50 ps.

Only new and resized cells moved in legalisation (at most 93 um). The wires of 722 nets whose pins changed or moved were removed and routed again from an incremental global route. The router's first pass over the whole partition reported 2,830 violations and the third none. One antenna round (12 nets) and its router pass left no violation and no antenna. The round took 2 h from loading to the written database, most of it in the two router passes (about 25 minutes each, on four threads beside other runs). Fill, the final report, GDS and views took 18 minutes.

Fill
----

The fill rules now keep the kit's spacings (0.5 um to other metal, 0.6 um between shapes) and add 2 x 2 um shapes after the 2 x 5 um ones (``flow/scripts/fill_rules.py``). P4 carries 567,613 fill shapes against P3's 207,730.

The new routing took one wire within 1.3 um of the partition's west outline, so the abstract's obstructions now start 0.34 um from that edge instead of 1.78 um. The top was routed on P3's abstract, and its ECO adds P4's obstructions to the partition's master before rerouting.

Layout checks
-------------

``scripts/check_layout.py`` on the final database passes: utilization 51.37%, decap 6.61%, 442 complete spare clusters with no cell farther than 99.81 um, 441 pins on the spine edge.

Sign-off
--------

``signoff run signoff/xpic_part.toml`` on the final database with P4's views, eight threads beside the top's routing. Every check but DRC had reported after 70 minutes. Two of the extra DRC decks (the maximal rule set's front-end rules and the latch-up rules LU.c and LU.c1, each single-threaded over the flat 300 MB GDS) had not finished when the session ended, so the run gave no verdict line. A run of the decks alone on P3's GDS was stopped after 3 h 20 min with the same two decks unfinished.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
   * - func
     - -0.082 / +1.632 / +2.489
     - +0.102 / +0.054 / +0.004
   * - mbist
     - -0.082 / +1.632 / +2.489
     - +0.102 / +0.054 / +0.004
   * - shift
     - +15.97 / +17.47 / +18.32
     - +0.102 / +0.054 / +0.004

::

   OPEN  slack        43 of 45 items passed
         fail setup/func/slow_1p08V_125C: -0.081676 ns (at least 0), u_hest1.u_macro/A_DOUT[36] to
              u_mbist.read_data[36]$_DFF_P_/D; 8 of 22579 endpoints miss, by 0.3913 ns in all
   OPEN  electrical   10 of 28 items passed
         fail slew/func/slow_1p08V_125C: 3 pins over; worst u_rxbuf.u_macro/A_BIST_ADDR[5] 0.8095 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 13 pins over; worst wire53159/X 380.4 fF (at most 300)
   OPEN  clocks       12 of 15 items passed
         fail slew/func/typ_1p20V_25C: 161.33 ps (at most 150), u_inv_engine.g_lane[0].acc_carry[23]$_DFF_P_/CLK; 1 of 10954 pins over

The remaining setup misses run from the 256x48 SRAMs' read data into the BIST read register, and the capacitance misses sit on buffers that the ECO inserted. Both are nets that the session saw without extracted load. The checks that passed: lock, design, structure, bench (14 runs), equiv, crossings, coverage, antenna, placement, grid, parasitics, corners, power, exceptions, constrained, sdc, macros, lvs, ir (VDD 0.16%, VSS 0.11%), gatesim (22 items), routing, rtl and mutants (28 of 30 and 17 of 20 with the two new bench runs). ``size`` stays open at 80,614 cells.

The DRC decks that finished found 202 M1.b and 4 NW.b1 items, all where two SRAMs abut (``u_wt0`` and ``u_wt1`` at x = 599.36 um, and ``u_hest0`` and ``u_hest1`` below them), and 21 density items against P3's 64:

.. list-table::
   :header-rows: 1

   * - Layer
     - P3 global density
     - P4 global density
     - Kit's minimum
   * - Activ
     - 33.48%
     - 33.50%
     - 35%
   * - Metal1
     - 28.90%
     - 44.80%
     - 35%
   * - Metal2
     - 19.45%
     - 29.59%
     - 35%
   * - Metal3
     - 22.63%
     - 31.55%
     - 35%
   * - Metal4
     - 26.30%
     - 40.56%
     - 35%
   * - Metal5
     - 29.45%
     - 43.85%
     - 35%
   * - TopMetal2
     - 0%
     - 0%
     - 25% (the top's layer)

Metal2 and Metal3 still miss the global minimum and 17 of their 800 um windows, and Activ needs a fill of its own, which the flow does not draw. The abutting SRAMs need a gap of at least 1.8 um (NW.b1) in the next floorplan.

.. image:: p4_partition_eco.png
   :alt: Routed partition after the ECO round, Metal2 to TopMetal1, run P4

Sign-off without the extra decks
--------------------------------

A second ``signoff run signoff/xpic_part.toml`` on the same database, with ``extra_rules = false`` (as a release of over 10,000 cells runs it), ended in 45 minutes, 2,522 s of it DRC::

   SIGNOFF FAIL xpic_part: 23 passed; failed: record; open: size, drc, slack, clocks, electrical

Every figure outside DRC matched the first run. DRC now reports only density items:

.. list-table::
   :header-rows: 1

   * - Rule
     - Figure
     - Kit's bound
   * - AFil.g (Activ, global)
     - 33.50%
     - at least 35%
   * - M2.j, M3.j (global)
     - 29.59%, 31.55%
     - at least 35%
   * - M2Fil.h, M3Fil.h (800 um windows)
     - 12 and 5 windows under the bound
     - at least 25%
   * - TM2.c (global)
     - 0%
     - at least 25%, the top's layer

The M1.b and NW.b1 markers of the first run are still in the back-end and well reports, where the two SRAMs of each macro row abut, but the check does not count them. ``record`` failed because ``runs/signoff.csv`` does not exist yet, which a full run with ``--record`` writes.

Second round
------------

A second round on P4's database with P4's sign-off parasitics (P5, same script and settings) started from P4's figures in its session (setup -0.082 ns, TNS -0.39 ns) and read +0.052 ns and a hold margin of +0.050 ns after its repairs, with 7 buffers in 141 nets, 60 delay cells and 154 nets routed again. Its antenna round was still routing when the session ended, so it wrote no database and was not judged.
