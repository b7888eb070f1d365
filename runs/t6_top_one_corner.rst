T6: top at one corner on the routed partition's views
=====================================================

The top rebuilt from synthesis (flow of ``6c4fd71``, seven threads, beside the partition's rounds P7 and P8 at eight) with two changes against T5, both from T5's diagnosis:

- The flow runs at the slow corner alone (``CORNERS = slow``). T5's repair after global routing, at two corners, spent 1,500 moves on one control-block register at -1.57 ns: the control clock is generated, and with two corners loaded its latency mixes them. It left 2,840 endpoints failing and the spine's own long nets unrepaired.
- The top is placed and routed on the views of the partition's first ECO round (P6's), not on views taken after the partition's tree, whose clock latency T5's tree had been balanced to.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Synthesis
     - 0.3
     - 32,872 cells with the four partition instances
   * - Floorplan, placement
     - 4
     - global placement 2.1 minutes
   * - Clock tree
     - 2
     - spine balanced to the partitions' registers at 5.93 ns (three delay cells); setup -1.869 ns on 79 endpoints after the tree's repair, hold repaired with 52 cells
   * - Global route
     - 7.3
     - no overflow (Metal2 44.0%, Metal3 30.3%, Metal4 35.4%), 4,230,633 um; 1,873 partition diodes; repair from -1.717 ns (566 endpoints) to -1.531 ns (12 endpoints, one clock-gate enable), 111 hold cells; 77 diodes
   * - Detailed route
     - 211
     - zero violations after 96 minutes (52,480 at the first pass, 30,140 of them Metal2 shorts); 142 antenna violations, 299 diodes, then a second route of 111 minutes to zero again, two of whose passes ran on one thread for 40 and 49 minutes
   * - Final report, GDS with the partition's P7 GDS, drawn filler
     - 15
     - the flow's own extraction: setup -1.76 ns, TNS -12.29 ns

T5's route took 92 minutes with its antenna round; this one 3 h 31 min, most of it in the two single-threaded passes.

Sign-off
--------

``signoff run signoff/xpic_top.toml -D part=build/flow/results/ihp-sg13g2/xpic_part/eco2 -D top=build/flow/results/ihp-sg13g2/xpic_top/base --only function,logic,timing,layout,project`` (signoff 1.6d), on the routed top before any ECO round, with P7's views, 20 minutes::

   SIGNOFF FAIL xpic_top (not signed off): 20 passed; failed: macros, ir, record; open: gatesim,
   antenna, slack, clocks, electrical, levels; not applicable: frozen, rebuilt, faults; not run: drc, lvs

``macros`` and ``ir`` fail only on their pending rows: the final abstract is the one the top was routed on, and the drop read 0.311% (VDD) and 0.313% (VSS). That drop is not the top's: the partition's own report had been emptied by a sign-off run of P7 started at the same time, so the top counted the spine's 40.4 mW alone, against T5's 337.1 mW with the partitions' power (1.47%). ``record`` fails since setup and power moved.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
   * - func, mbist
     - -1.273 / +1.734 / +2.405
     - +0.051 / -0.055 / -0.093
   * - shift
     - +13.64 / +16.11 / +17.37
     - -0.464 / -0.351 / -0.289

Setup misses on 197 of 10,124 endpoints (TNS -76.4 ns; T5: 271 endpoints, -263.6 ns), the worst the input port's skid buffer, whose NOR and NAND gates drive 160 to 170 fF with 2 ns slews. Hold in func misses at the fast corner on 55 endpoints of the output merge (-0.093 ns), which the flow at the slow corner alone doesn't see; in shift it misses on the AXI inputs into the control block (-0.464 ns at slow), which the flow's functional port budgets never timed: ``flow/xpic_top/flow.sdc`` now takes the shift mode's minimum input delays too. Electrical: 9 slew pins at slow (worst the phase loop's clock-gate enable, 3.315 ns), 81 capacitance pins (worst ``place16020/X`` 434.8 fF), ``clkbuf_0_clk_ctrl`` at a fanout of 32. Clocks: two phase-loop port registers up to 0.746 ns from the ports' mean arrival (5.264 ns) at slow. 12 nets break the antenna rule after the route's antenna round (worst ratio 457.95 on Metal4). Gate-level simulation stops on the SRAM wrappers' ``bist_en`` assertion as in T5. ``size`` passes: 25,993 cells against 42,000. Cell area 671,994 um2 (42,005 placed cells); router violations 0.

``scripts/check_layout.py`` on the final database passes: aspect 1.285, channels 26.46 um, every pin group on its edge, ``clk`` 10.09 um from the southwest corner, 3 + 3 supply taps, 253 spare clusters with no cell farther than 88.81 um, TopMetal2 lines 10.00 um apart.

ECO round
---------

``make`` of the top's rounds started the slow-corner functional round on T6 with P7's views, new buffers kept wherever they were put::

   eco before:              setup -1.273 ns, hold -0.007 ns, TNS -77.62 ns
   eco after repair_design: setup -1.273 ns, TNS -75.44 ns
   eco clock fanout: clknet_0_clk_ctrl, 32 loads in 4 groups
   eco after setup repair:  setup +0.125 ns
   eco after hold repair:   setup +0.125 ns, hold +0.051 ns
   eco: 109 new cells moved out of hardened blocks
   eco: 421 new cells legalised, 201 moved over 50 um, the farthest 1540.9 um (wire19402)
   eco: 976 nets to route again

Its incremental global route ran without the signal 11 of T5's rounds, but had not ended 27 minutes later, and was stopped to free the machine for the sign-off runs. Half the new cells travelled over 50 um in legalisation, one 1.5 mm: the channels' rows are full, so a buffer moved to a partition's edge finds its site far along the channel. The next round needs room for its buffers (a keep-out in the channels or sites in the spine) before its route can be judged.

Decks
-----

``signoff run ... --only decks --out build/signoff/xpic_top_base_decks`` on T6's GDS (``make top-base-gds``: the flow's stream with P7's GDS merged, then the drawn filler, 15 minutes) started at 04:09 beside the other runs. LVS extracted the merged layout in Magic and ended::

   ERROR lvs          10 of 11 items passed, 1664 s
           error inside/xpic_part: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The partition's own report, which would show its GDS clean, had been emptied by a new sign-off run of P7 at the time. DRC ran its front-end, back-end, density and well decks in tiles; after 40 minutes the front-end deck was still deriving layers, the density deck at ``M1Fil.h`` and the well deck at ``NW.b``, and the run was stopped at 05:10 to leave the machine to a CI run on a clean clone before the session's end. The top's DRC has therefore still not run to its end; at the top it wants a run of its own, on the ECO variant's GDS, with the partition's run present.

.. image:: t6_top_route.png
   :alt: Routed top level with its four partitions, run T6
