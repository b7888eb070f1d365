T4: top on P3's abstract, router to its end
===========================================

The spine RTL of ``2a8af2f`` from synthesis, on P3's partition abstract and views, with the flow of ``0c31c73`` at seven threads. Against T3 it lets the detailed router run to its end with up to three antenna rounds, and the flow's constraints no longer time hold from ``scan_en`` and ``test_mode``, which sign-off holds constant in every mode.

Placement, tree and global route
--------------------------------

Synthesis to placement took 9 minutes and the tree 4.5. The trunk placed nine ``buf_16`` stages to the centre and the tree builder worked on 35 nets below it. ``clock_balance.tcl`` then added three delay cells at the spine's root::

   clock balance: spine 3.737 ns, partition registers 5.939 ns, gap 2.202 ns
   clock balance: spine 6.061 ns, partition registers 5.939 ns, gap -0.122 ns

Hold repair after the tree inserted 4 buffers where T3's had inserted 908. It left 703 endpoints, the worst at -3.40 ns on the scan inputs of control registers (``scan_in[16]`` into ``u_axi_csr.read_address[6]``), which it could not repair under the flow's constraints. Global routing with the base layer reductions took 18 minutes and ended without overflow (Metal2 at 46.1%, Metal3 at 32.3%), with setup at -1.45 ns on the global route's estimates.

Detailed routing
----------------

The router followed T3's course through the first iterations and then ran on to zero:

.. list-table::
   :header-rows: 1

   * - Iteration
     - T3 (capped)
     - T4
   * - 0
     - 50,430
     - 50,862
   * - 1
     - 33,021
     - 34,989
   * - 2
     - 31,663
     - 32,628
   * - 8
     - stopped at 4 (425)
     - 47
   * - 15
     -
     - 0

The main router run took 2 h 27 min to reach zero violations. Its wires then broke the antenna rule on 123 nets, and the first antenna round inserted 243 diodes. The router's pass after them started from 10,594 violations in the dense spine and took 58 minutes to reach zero again, leaving 14 nets over the ratio. The second round left one and the third one, and detailed routing ended after 4 h 9 min with no violation. Each antenna round reruns the router over the whole top at seven threads. The next pass should raise the antenna margin of the repair at global routing (``repair_antennas -ratio_margin 30`` now) and cap the rounds after detailed routing at one, leaving what remains to the ECO round.

Fill, the final report and the GDS merge took 6 minutes, on P4's views and GDS in place of P3's. ``scripts/check_layout.py`` passes on the final database (channels 26.46 um, pins on their edges, ``clk`` 10.09 um from the corner, 3 + 3 taps a rail, 253 spare clusters with no cell farther than 83.14 um, 10.00 um between the closest wide TopMetal2 lines).

Sign-off
--------

``signoff run signoff/xpic_top.toml --only logic,timing,layout`` on T4's final database with P4's views, seven threads, 8 minutes. The top's ECO rounds were not run, because the router had taken the time they needed::

   SIGNOFF FAIL xpic_top (not signed off): 14 passed; failed: routing; open: macros, antenna, slack, clocks, electrical

``routing`` failed only because its pending row from T3 had nothing left under it, and the row is removed. The slack, per mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast (ns)
     - Worst hold slow / typical / fast (ns)
   * - func
     - -1.805 / +1.444 / +2.235
     - -0.547 / -0.390 / -0.302
   * - mbist
     - -1.805 / +1.444 / +2.235
     - -0.547 / -0.390 / -0.302
   * - shift
     - +12.98 / +15.77 / +17.15
     - -0.533 / -0.388 / -0.286

Setup misses on 107 endpoints (TNS -39.38 ns against T3's -227.5 ns over 374), the worst from partition 2's ``res_valid`` into the phase loop's clock-gate enable behind a 3.8 ns edge. Hold misses on four to seven endpoints, the worst the scan input ``scan_in[16]`` into a control register, whose clock arrives 0.7 ns after the ports' mean. 33 pins miss their slew limit and 96 drivers their capacitance limit, and one net (``_12989_``, ratio 292) breaks the antenna rule. Two phase-loop port registers lie 0.529 ns from the ports' mean arrival against 0.5 ns. The LEF comparison finds P4's larger obstructions. Static drop is 0.32% (VDD) and 0.30% (VSS) at 40.4 mW.

.. image:: t4_top_route.png
   :alt: Routed top level with its four partitions, Metal4 to TopMetal2, run T4
