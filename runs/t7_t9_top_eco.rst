T7 to T9: the top's ECO rounds to a final GDS
=============================================

The routed top of run T6 is the base, unchanged (its flow's shift-mode input delays moved into the fast round's constraints, ``flow/xpic_top/shift_hold.sdc``, so that nothing before the ECO rounds is rebuilt). Partitions are P7's views and GDS. Seven threads throughout.

First tries
-----------

The incremental global route of T6's round had not ended in 27 minutes. Two causes showed in this run's first tries.

- Repair put buffers on the nets between the west and east ports and their buffers in the spine, over the partitions, where no row lies: the legaliser carried 201 of 421 new cells over 50 um, one 1.5 mm. With the port nets kept as routed (``ECO_KEEP_PORT_NETS``) the farthest move was 106.5 um.
- The incremental route then spent over 50 minutes in ``FastRouteCore::mazeRouteMSMD``, removing the routed spine's own congestion one clock net at a time::

     [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_spine_0_net
     ... 12 such nets in 40 minutes

  A plain global route of the 680 unrouted nets instead took 8.8 minutes and left 913 overflows at the spine's centre (x 2,100 to 2,650 um, y 1,800 to 2,100 um); the router reached 39 shorts after 64 passes (80 minutes), all Metal4, Metal5 and TopMetal1 wires of the rerouted long nets run over ``u_part0`` and ``u_part3``, and the antenna repair that followed stopped on ``ODB-0373`` (a diode for the port net ``in_data[6]``, still ``dont_touch``). The slew and capacitance repair had split 617 long spine nets with 253 buffers; without it the setup repair reached +0.125 ns instead of +0.007 ns, with 177 nets to route instead of 680.

The round that went through
---------------------------

``flow/top.mk`` at ``2f03f7d`` with the antenna rounds off: the slow round repairs clock fanout and slew (four buffers splitting ``clknet_0_clk_ctrl``, two for far clock sinks), setup (49 cells sized up) and hold (2 buffers) and leaves its nets unrouted; the fast round adds 113 hold buffers for the flow's constraints with the shift mode's minimum input delays, and routes once::

   eco before (slow):      setup -1.273 ns, hold -0.007 ns, TNS -77.62 ns
   eco after setup repair: setup +0.125 ns
   eco after hold repair:  setup +0.125 ns, hold +0.051 ns; 177 nets to route
   eco before (fast):      hold -0.093 ns
   eco after hold repair:  hold +0.050 ns (113 buffers); 225 nets to route
   global route 9 s (overflow 1); detailed route 9 min 13 s, 4,888 violations to 0

An antenna round after it stopped on ``DRT-0352`` (input route guides are congested), so this run has none. Finishing, the GDS with P7's merged and the drawn filler took 19 minutes.

Sign-off
--------

``signoff run signoff/xpic_top.toml --only function,logic,timing,layout,project`` (signoff 1.6d) on the ECO variant, 8 minutes::

   SIGNOFF FAIL xpic_top (not signed off): 21 passed; failed: record; open: gatesim, antenna, ir,
   slack, clocks, electrical, levels; not applicable: frozen, rebuilt, faults; not run: drc, lvs

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
   * - func, mbist
     - -1.553 / +1.340 / +2.124
     - -0.370 / -0.307 / -0.276
   * - shift
     - +13.92 / +16.35 / +17.55
     - -0.377 / -0.331 / -0.283

The round made timing worse than T6's base (-1.273 ns, hold -0.093 ns). Two causes show in the paths:

- The clock buffers. ``eco_clkbuf_119003`` was put at the centre of four far sinks of ``clknet_leaf_7_clk_spine_0_net``, one of them the phase loop's clock gate, and drives 2,336 um of wire (520 fF): the phase loop's registers now see their clock 0.2 to 0.4 ns later, the round having timed the new net without its wire. Hold misses at every corner into the phase loop (worst ``u_wsp_wrapper.bist_shift[31]`` to ``u_phase_loop.held_re[1][11]``), port skew reads 1.088 ns, and the split of ``clknet_0_clk_ctrl`` delays the control block's clock, so the AXI inputs miss hold in shift (-0.377 ns at slow) although the fast round had repaired them there.
- Detours. The plain global route knew nothing of the wires already in place, so the router detoured around them: 34 rerouted nets grew by over 200 um, the worst from 1,169 to 2,724 um, and ``place15411``'s net from 2,208 to 3,392 um (699 fF), which sets the worst setup path (``u_phase_loop.take[0]`` to ``sum_re[31]``, -1.553 ns, 325 endpoints).

Other figures: router violations 0, 18 antenna nets (worst 632.1 on Metal4), 14 slew and 85 capacitance pins at slow (worst ``place16020/X`` 436.8 fF), drop 1.43% (VDD) and 1.40% (VSS) at 337.9 mW with the partitions' power counted (T5: 1.47%), cell area 674,333 um2 (42,126 placed cells). ``scripts/check_layout.py`` on the final database passes (spares 88.81 um, channels 26.46 um, TopMetal2 lines 10.00 um apart).

``signoff run ... --only lvs --out build/signoff/xpic_top_lvs`` on the merged GDS::

   ERROR lvs          10 of 11 items passed, 1018 s
           error inside/xpic_part: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The partition's own run is present this time and ends OPEN: its DRC keeps the TopMetal2 density item open, so the top's LVS can't count it clean.

T8: the clock tree kept, the route incremental
----------------------------------------------

``flow/top.mk`` at ``0b5ead9``. Both rounds keep the clock tree as it is, and each routes its own nets: the incremental global route, which knows the guides in place, now stops after ten congestion rounds (``ECO_GRT_ITERATIONS``) and leaves the rest to the router. The setup repair sizes without buffering (``-skip_buffering``): with the incremental route open, the resizer's buffer trees from the global route stopped it (``RSZ-0074``), and a plain route without it had stopped the first resize on signal 11 in ``GlobalRouter::addDirtyNet``::

   slow round: setup -1.273 -> +0.131 ns (sizing only), hold +0.051 ns (2 buffers); 176 nets,
               routed in 10 min 34 s to 0 violations
   fast round: hold -0.093 -> +0.050 ns (172 buffers); 343 nets, routed in 8 min 19 s to 0 violations

No rerouted net grew by over 200 um (total wire +617 um against T6). Finishing, GDS and filler took 20 minutes.

``signoff run ... --only function,logic,timing,layout,project``::

   SIGNOFF FAIL xpic_top (not signed off): 21 passed; failed: record; open: gatesim, antenna, ir,
   slack, clocks, electrical, levels; not applicable: frozen, rebuilt, faults; not run: drc, lvs

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
   * - func, mbist
     - -0.155 (5 endpoints, TNS -0.319) / +1.806 / +2.405
     - +0.125 / +0.113 / +0.036
   * - shift
     - +13.61 / +16.10 / +17.36
     - +0.003 / -0.065 (15) / -0.120 (32)

The five setup misses are the phase loop's accumulator (``u_phase_loop.take[0]`` to ``sum_re[31]``), which the slow round had timed without the wires of its own resized nets. The shift misses are AXI inputs into the control block (``axi_wvalid`` to ``u_axi_csr.write_data[8]``): the shift mode clocks those registers through the open control-clock gate, and the flow's constraints, under which the fast round repaired them, through the divided clock. Router violations 0, 17 antenna nets (worst 438.26 on Metal4), drop 1.43% at 337.7 mW, port skew 0.748 ns at slow (the phase loop's ``cpe_valid``, as in T6), ``clkbuf_0_clk_ctrl`` still at a fanout of 32, 11 slew and 81 capacitance pins, cell area 675,028 um2 (42,179 placed cells). ``scripts/check_layout.py`` passes. The scan flush (``tests/scan/scan_sim.py`` on T8's and P7's final netlists) passes on all 20 chains (16 partition chains of 2,737 to 2,739 flops, 4 spine chains of 1,117 to 1,118).

T9: two more rounds on T8's extracted nets
------------------------------------------

``flow/top.mk`` at ``118113c``, then with the shift-mode round's constraints read again after the clocks are propagated. The third round repairs setup at the slow corner with sign-off's parasitics of T8, the fourth hold at the fast corner under ``constraints/xpic_top.shift.sdc``. Its first try read hold +0.036 ns where sign-off had read -0.120 ns: ``at_mean_arrival`` had chosen the ports' reference register while the clocks were still ideal. Read again (``ECO_RELOAD_SDC``), the constraints gave -0.120 ns in the round too::

   third round:  setup -0.155 -> +0.152 ns (3 cells sized up); 42 nets, routed in 5 min 20 s to 0 violations
   fourth round: shift hold at fast -0.120 -> +0.050 ns (43 endpoints); 70 nets, routed in 5 min 11 s to 0 violations

``signoff run ... --only function,logic,timing,layout,project``, 10 minutes::

   SIGNOFF FAIL xpic_top (not signed off): 21 passed; failed: record; open: gatesim, antenna, ir,
   slack, clocks, electrical, levels; not applicable: frozen, rebuilt, faults; not run: drc, lvs

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
   * - func, mbist
     - -0.194 (5 endpoints, TNS -0.51) / +1.805 / +2.405
     - +0.125 / +0.113 / +0.033
   * - shift
     - +12.87 / +15.64 / +17.06
     - +0.125 / +0.113 / +0.033

Hold is met in every mode at every corner. Setup still misses on the same five endpoints of the phase loop's accumulator, now by 0.194 ns: the three cells the third round sized up lie on nets whose wires it timed from T8's extraction, and the router took them anew. The path runs through ``place15411`` (``sg13g2_buf_16``, 2,208 um of wire to two loads) and a ``buf_1`` that follows it with 0.95 ns of delay; only buffering along the spine would shorten it, and the rounds don't buffer. ``record`` failed because setup and hold had moved since T5; ``signoff run ... --only parasitics,slack --record`` renewed them in ``runs/signoff.csv``. Other figures as T8: router violations 0, 17 antenna nets, drop 1.43% and 1.39% at 337.7 mW, 11 slew and 81 capacitance pins, port skew 0.749 ns, cell area 675,615 um2 (42,214 placed cells). ``scripts/check_layout.py`` passes, and the scan flush passes on all 20 chains of T9's and P7's netlists.

``--only lvs`` on T9's merged GDS ended as on T7's: 10 of 11 items, the partition's item in error. The decks started on T8's GDS were stopped after 40 minutes (front-end deck still in its tiles) to free memory for the flat checks.

.. image:: t9_top_eco.png
   :alt: Routed top level after four ECO rounds, run T9
