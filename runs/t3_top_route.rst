T3: top clock trunk, routing and GDS
====================================

The spine RTL of ``2a8af2f`` from synthesis, with the flow as committed in ``2d0bdb4``, four threads to global routing and seven for detailed routing. The partition stands as the abstract written from P2 after its trial tree, since P3 was still routing. The LEF is the same as P3's, while the timing views differ, and sign-off reads P3's. Synthesis to placement took 17 minutes.

Clock trunk and tree
--------------------

``flow/xpic_top/clock_trunk.tcl`` placed nine ``buf_16`` stages from the corner pin along the south margin and up the spine to the centre, then one stage on each arm of the H to the partition pins. The tree builder then worked only on the spine's root net and its 34 gated nets. With buffers every 100 um the spine's registers sat 16 to 17 levels deep in a strip 325 um wide and 3.7 mm tall, and arrivals spread from 2.9 to 5.7 ns. With 300 um the spread was 2.9 to 4.9 ns, and that setting was kept. In trials of the trunk alone the partition pins were reached at 2.76, 2.56 and 2.52 ns with stages 400, 600 and 900 um apart, over the 2.4 ns budget, on the flow's clock-wire estimate. The 600 um pitch was kept. ``clock_balance.tcl`` then added delay cells at the spine's root until its mean arrival met the partition registers' (pin arrival plus the mean clock tree path of the view)::

   clock balance: spine 3.760 ns, partition registers 6.308 ns, gap 2.549 ns
   clock balance: spine 6.052 ns, partition registers 6.308 ns, gap 0.256 ns

The clock gates sit on a shallow branch, so each gate is clocked about 3 ns before the registers that drive its enable. The phase loop's gate was the worst setup endpoint after the tree. In the flow's constraints, where the test controls are free, control registers on ``clk_ctrl`` missed hold by up to 2.9 ns against ``scan_en``, and the hold repair inserted 908 buffers without closing them.

Global routing
--------------

With the partition's layer reductions (Metal2 0.65, Metal3 0.50) and clock nets on Metal4 and up, global routing had not removed its overflow after 25 extra iterations, and the run was stopped. The overflow sat at the centre of the spine, where both channels meet it and the phase loop and output merger sit (x 2,200 to 2,560 um, y 1,850 to 2,250 um), mostly on the vertical layers. Trial global routes on the same database:

.. list-table::
   :header-rows: 1

   * - Metal2 / Metal3 reduction
     - Clock layers
     - Overflow
   * - 0.30 / 0.15
     - Metal4 and up
     - 391 (Metal2 184, Metal4 178)
   * - 0.15 / 0.15
     - Metal4 and up
     - 9
   * - 0.15 / 0.15
     - all
     - 0

The top now keeps the floorplan's reductions and lets clock nets use every layer. Global routing then had no overflow, with 1,900 diodes placed at partition inputs and at the gates that partition outputs drive, and antenna repair left 2 violations.

Detailed routing
----------------

At four threads the first pass of detailed routing had reached 80% with 30,502 violations after 35 minutes, which would not have finished within the session. It was restarted at seven threads with the router capped at four iterations and no antenna rounds after it (``flow/xpic_top/config.mk``), so that the routed database reaches sign-off however many violations remain.

The restarted router took 1 h 36 min. Its first iteration ended with 50,430 violations, of which 27,419 were Metal2 shorts and 9,295 Metal2 spacing faults, because the base reduction of 0.15 lets global routing load Metal2 more than the router can finish. The later iterations brought them down:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
   * - 0
     - 50,430
   * - 1
     - 33,021
   * - 2
     - 31,663
   * - 3
     - 2,897
   * - 4
     - 425 (mostly Metal2 spacing and shorts)

Fill, the final report and the GDS merge with P3's GDS took 5 minutes. The top holds 42,344 standard cells (680,640 um2 without fill), among them 2,007 antenna diodes, 1,060 clock buffers and 6,736 repair buffers. ``scripts/check_layout.py`` passed every item on the final database: aspect ratio 1.285, both channels 26.46 um, every pin group on its edge, ``clk`` 10.09 um from the corner, three and three taps a rail, 253 complete spare clusters with no cell farther than 85.17 um, and 10.00 um between the closest wide TopMetal2 lines.

A next pass should spread the spine's centre at placement, so that larger Metal2 and Metal3 reductions route without overflow, and let the router and its antenna rounds run to the end. A trial global route with reductions of 0.45 and 0.30 had not removed its overflow after seven extra iterations when it was stopped.

Sign-off
--------

``signoff run signoff/xpic_top.toml --only logic,timing,layout`` on the final database and P3's views took 9 minutes. The function group passes in CI on the same RTL, and DRC, LVS and the ``levels`` check were left for the next pass::

   SIGNOFF FAIL xpic_top (not signed off): 13 passed; failed: structure, macros, routing, antenna, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
   * - func
     - -1.541 / +1.247 / +2.347
     - -0.092 / -0.076 / -0.070
   * - mbist
     - -1.541 / +1.247 / +2.347
     - -0.092 / -0.076 / -0.070
   * - shift
     - +13.53 / +16.02 / +17.29
     - -0.384 / -0.320 / -0.296

The worst setup paths run from the input port's skid counter to its skid entries, 374 endpoints in all. Hold misses on ``ctrl_rst_n`` and, in shift mode, on the AXI inputs into the control registers. The spine's registers arrive at 5.29 ns on average at the slow corner (``clk_ctrl`` 5.60 ns), with 1.52 ns of skew among them and 1.07 ns at the ports. Static drop is 0.30% at 40.2 mW. Routing shows 289 violations and 59 shorts, antenna 148 nets, and the LEF comparison finds P3's obstructions different from the P2 abstract that the top was built on.

On the routed databases of P3 and T3 the scan flush passed all 20 chains, and ``scripts/flat_timing.py`` gave the flat figures in the README: insertion 6.37 ns at the slow corner with the partition pins at 1.84 to 1.88 ns, 2.84 to 3.76 ns inside a partition, skew 1.69 ns, and the spine's mean arrival within 40 ps of the partitions'.

The structure check failed on the constant ``axi_bresp`` and ``axi_rresp`` and on 28 unread AXI inputs (protection, byte offset, the upper half of the write data and its strobes), all as the interface specification describes. With ``[[allow]]`` entries for them it passes on the same database.
