Runs
====

Every run that decided something, newest last. Timing is at the slow corner in mode ``func`` unless stated, with placement parasitics and ideal clocks before the tree, and from ``signoff run`` where a run reached it. Area is standard-cell area without fill and decap.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - S1
     - both
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,344,000 (partition, ``INV_MULTS`` 6)
   * - P1
     - ``xpic_part``
     - placement, trial global route
     - -0.16
     - -3.25
     - not judged
     - 0
     - not run
     - 1,295,000
   * - T1
     - ``xpic_top``
     - placement
     - -1.97
     - -157.9
     - +0.31
     - not run
     - not run
     - 562,459
   * - P2
     - ``xpic_part``
     - placement
     - -0.048
     - -0.30
     - -0.68
     - not run
     - not run
     - 1,185,000 at synthesis
   * - T2
     - ``xpic_top``
     - placement
     - +0.071
     - 0.00
     - +0.30
     - not run
     - not run
     - 570,847
   * - P3
     - ``xpic_part``
     - GDS, ``signoff run``
     - -0.677
     - -10.83
     - -0.071 (fast)
     - 0
     - 0
     - 1,840,600
   * - T3
     - ``xpic_top``
     - GDS with a capped router, ``signoff run`` without decks
     - -1.541
     - -227.5
     - -0.384 (shift)
     - 0
     - 289
     - 680,640
   * - P4
     - ``xpic_part``
     - ECO round on P3, GDS, ``signoff run`` (two extra DRC decks unfinished)
     - -0.082
     - -0.39
     - +0.004 (fast)
     - 0
     - 0
     - 1,845,900
   * - T4
     - ``xpic_top``
     - GDS with the router run to its end, ``signoff run`` without decks and function
     - -1.805
     - -39.38
     - -0.547
     - 0
     - 0
     - 690,430
   * - P6
     - ``xpic_part``
     - clean build, ECO round, GDS with drawn filler, ``signoff run`` (main deck)
     - -0.101
     - -0.23
     - -0.015 (fast)
     - 0
     - 0
     - 1,846,384
   * - T5
     - ``xpic_top``
     - clean build on P6's tree views, routed, ``signoff run`` without decks, before any ECO round
     - -1.982
     - -263.6
     - -0.381 (shift)
     - 0
     - 0
     - 684,070
   * - P7
     - ``xpic_part``
     - second ECO round on P6 with decap in wide gaps, GDS, ``signoff run``
     - +0.030
     - 0
     - +0.007 (fast)
     - 0
     - 0
     - 1,847,760
   * - P8
     - ``xpic_part``
     - third ECO round buffering far loads (not kept), ``signoff run`` stopped after timing
     - -0.343
     - n/a
     - -0.170 (fast)
     - 0
     - 0
     - n/a
   * - P7b
     - ``xpic_part``
     - P7's database streamed with TopMetal2 stripes under the top's straps (not kept), ``signoff run``
     - +0.030
     - 0
     - +0.007 (fast)
     - 0
     - 0
     - 1,847,760
   * - P9
     - ``xpic_part``
     - edit-only ECO round on P7: buffers beside SRAM pins, drivers sized, one clock pin moved to a leaf; ``signoff run`` stopped after gate-level simulation
     - +0.033
     - 0
     - +0.006 (fast)
     - 0
     - 0
     - n/a
   * - P10
     - ``xpic_part``
     - the same edits on P9 and buffers beside the SRAM outputs within 10% of their limit, ``signoff run``
     - +0.034
     - 0
     - +0.006 (fast)
     - 0
     - 0
     - 1,848,093
   * - P11
     - ``xpic_part``
     - the eastern SRAM of each abutting pair 1.92 um east with its macro grid, 448 nets routed again, Metal2 and Metal3 filler 3.7 um from the edges, ``signoff run`` (two SRAM outputs over 64 fF)
     - +0.033
     - 0
     - +0.006 (fast)
     - 0
     - 0
     - 1,848,093
   * - P12
     - ``xpic_part``
     - the electrical edits on P11: buffers beside the two SRAM outputs, ``signoff run`` (the partition's final round)
     - +0.033
     - 0
     - +0.006 (fast)
     - 0
     - 0
     - 1,848,122
   * - P13
     - ``xpic_part``
     - the mended RTL (queues of 16) from synthesis on the base flow with the earlier rounds' fixes up front, routed (0 router violations) with its final stages and GDS (``p13_partition_rebuild.rst``); slack at global route, the final report reads -0.52 ns and TNS -0.66 ns; sign-off's extraction for the ECO round failed on one spare tie net without parasitics, so the round did not start
     - -0.55
     - -30.27
     - +0.050
     - 0
     - 0 (router)
     - 2,109,800 at global route (2,543,284 with the SRAMs)
   * - P13 ``eco``
     - ``xpic_part``
     - first ECO round on the base's extraction, the open spare tie net routed again; ``signoff run`` FAIL on setup (9 endpoints), 4 SRAM outputs over 64 fF and one SRAM input over its slew limit, and Metal2 and Metal3 density
     - -0.194
     - -0.717
     - +0.042
     - none in the round
     - 0 (router)
     - 2,129,300
   * - P13 ``eco_close``
     - ``xpic_part``
     - second round: SRAM pins and drivers edited, setup and hold repaired; ``signoff run`` FAIL on setup alone (6 endpoints, the repair had timed touched nets on wire load models), electrical passes
     - -0.228
     - -0.773
     - +0.047
     - none in the round
     - 0 (router)
     - 2,130,900
   * - P13 ``eco_final``
     - ``xpic_part``
     - third round: setup by sizing and pin swaps with touched nets on global-route estimates, resized cells legalised among free neighbours, hold; filler cut from the free room; ``signoff run`` OPEN on ``size`` and ``TM2.c`` alone (``p13_partition_final.png``)
     - +0.021
     - 0
     - +0.050 (fast)
     - none in the round
     - 0; deck: ``TM2.c`` alone
     - 2,131,730
   * - T6
     - ``xpic_top``
     - clean build at the slow corner alone on P6's round views, routed, ``signoff run`` without decks on P7's views, before any ECO round
     - -1.273
     - -76.4
     - -0.464 (shift)
     - 0
     - 0
     - 671,994
   * - T7
     - ``xpic_top``
     - two ECO rounds on T6 with clock buffers and a plain global route, GDS, ``signoff run`` without decks
     - -1.553
     - -127.9
     - -0.377 (shift)
     - 913 in the round's global route
     - 0
     - 674,333
   * - T8
     - ``xpic_top``
     - two ECO rounds on T6, clock tree kept, incremental route, GDS, ``signoff run`` without decks
     - -0.155
     - -0.32
     - -0.120 (shift, fast)
     - 0
     - 0
     - 675,028
   * - T9
     - ``xpic_top``
     - two more ECO rounds on T8's extracted nets (setup at slow, hold under the shift constraints at fast), GDS, ``signoff run`` without decks, LVS
     - -0.194
     - -0.51
     - +0.033 (fast)
     - 0
     - 0
     - 675,615
   * - T10
     - ``xpic_top``
     - three ECO rounds on T9's extraction with hand edits (a select gate moved, 80 drivers sized up, diodes), GDS, ``signoff run`` without decks
     - -0.927
     - -14.88
     - +0.038 (fast)
     - congestion in the round's global route
     - 0
     - 676,690
   * - T11
     - ``xpic_top``
     - three ECO rounds on T9's extraction with useful skew at the accumulator, diodes and the grid widened after routing, GDS, ``signoff run`` without decks, LVS
     - -1.801
     - -5.91
     - +0.032 (fast)
     - congestion in the round's global route
     - 0
     - 675,909
   * - T12
     - ``xpic_top``
     - three ECO rounds on T11's extraction (setup sizing, a buffer at the clock-gate enable), GDS, ``signoff run`` without decks
     - -0.500
     - -0.82
     - +0.034 (fast)
     - congestion in the round's global route
     - 0
     - 676,073
   * - T13
     - ``xpic_top``
     - three ECO rounds on T12's extraction with repeaters on the long nets that timing needs, the other long nets held, two port registers' clock moved up their tree, GDS, ``signoff run`` without decks
     - -0.130
     - -0.65
     - -0.245 (typical)
     - congestion in the round's global route
     - 0
     - 676,887
   * - T14
     - ``xpic_top``
     - slow ECO round on T13's extraction with buffered port clocks and repeaters on 77 nets over their capacitance limit, stopped in detailed route (200 to 300 violations after 40 passes)
     - n/a
     - n/a
     - n/a
     - congestion in the round's global route
     - not converged
     - n/a
   * - T14b
     - ``xpic_top``
     - three ECO rounds on T13's extraction with buffered port clocks, repeaters on three nets and the long nets held, GDS, ``signoff run`` without decks, LVS, DRC (stopped, a deck killed for memory)
     - -0.275
     - -0.28
     - +0.022 (fast)
     - congestion in the round's global route
     - 0
     - 677,355
   * - T15
     - ``xpic_top``
     - three ECO rounds on T14b's extraction: cells sized on the worst paths, delay cells at the phase loop's held values, the control clock's root split, GDS, ``signoff run`` without decks, LVS, the kit's main deck on the thinned top
     - +0.123
     - 0
     - +0.050 (fast)
     - congestion in the round's global route
     - 0
     - 678,479
   * - T15 with P10
     - ``xpic_top``
     - T15's final stages and GDS again with P10's partition, ``signoff run`` without decks, LVS, the kit's main deck on the thinned top, flat timing and the clock check on P10 and T15
     - +0.123
     - 0
     - +0.050 (fast)
     - congestion in the round's global route
     - 0
     - 678,479
   * - T15 with P12
     - ``xpic_top``
     - T15's final stages and GDS again with P12's partition, ``signoff run`` without decks, LVS, the kit's main deck on the thinned top, flat timing and the clock check on P12 and T15
     - +0.123
     - 0
     - +0.050 (fast)
     - congestion in the round's global route
     - 0
     - 678,479
   * - P12 views
     - ``xpic_part``
     - P12's timing views written again, one corner a session, from its final constraints without ``set_driving_cell`` (``make part-abstract``); ``signoff run --only timing`` on T15 with them
     - +0.123 (top)
     - 0
     - +0.036 (top)
     - n/a
     - n/a
     - 1,848,122
   * - T15 with P12, DRC
     - ``xpic_top``
     - ``signoff run --only drc -j 2`` on T15's GDS with P12's partition (3 h 6 min): density, wells and front end clean, the back end ``metal1_pin_Offgrid`` alone (16,384 markers, all inside the kit's SRAMs)
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,384 deck markers, ``metal1_pin_Offgrid``
     - 678,479
   * - T16
     - ``xpic_top``
     - three ECO rounds on T15's extraction with P12's new views: 45 lockup latches where the spine's first chain changes between the control clock's branch and clk's own tree, GDS, ``signoff run`` without decks, flat timing, the clock check, the scan flush, the kit's main deck on the thinned top
     - +0.123
     - 0
     - +0.037
     - none in the slow round's incremental global route
     - 0
     - 680,112
   * - T17
     - ``xpic_top``
     - three ECO rounds on T16's extraction: the 74 drivers over their capacitance limit sized in place and their 151 nets routed again along their old global routes, GDS, ``signoff run`` without decks (3 capacitance pins and one slew net left, all near the changed nets), flat timing, LVS 10 of 11
     - +0.116
     - 0
     - +0.036
     - none: the edited nets kept their global routes
     - 0
     - 680,424
   * - T17b
     - ``xpic_top``
     - three ECO rounds on T17's extraction: the same edit on T17's leftovers and on every driver within 10% of its limit (67 cells, 143 nets); ``signoff run`` without decks: no electrical pin over, but two clock leaves open at resized registers (routing, parasitics)
     - +0.113
     - 0
     - +0.030
     - none: the edited nets kept their global routes
     - 0 (2 nets open)
     - 680,748
   * - T17c
     - ``xpic_top``
     - three ECO rounds on T17b's extraction: the two open clock leaves routed again from new guides, 2 hold buffers; GDS, ``signoff run`` without decks PARTIAL (open ir, levels), flat timing, the clock check, the scan flush, the layout check
     - +0.113
     - 0
     - +0.030
     - none in the round's incremental global route
     - 0
     - 680,781
   * - T17, DRC
     - ``xpic_top``
     - ``signoff run --only drc -j 2`` on T17's GDS with P12's partition (4 h 24 min beside other runs): density, wells and front end clean, the back end ``metal1_pin_Offgrid`` alone (16,384 markers, all inside the kit's SRAMs), OPEN on its ``tool:`` row
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,384 deck markers, ``metal1_pin_Offgrid``
     - 680,424
   * - T18
     - ``xpic_top``
     - the mended RTL placed and routed on P13's base views (``t18_top_rebuild.rst``): detailed route at 0 violations after 32 iterations, then the route after the flow's antenna repair at 32 violations after 20 iterations when the run was stopped; no routed database
     - -0.341 (global route)
     - -0.80 (global route)
     - -0.015 (global route)
     - 0
     - 32 (router, unfinished)
     - 478,291 at synthesis
   * - T19
     - ``xpic_top``
     - T18's global route routed again without the flow's antenna repair after it (``t19_top_route.rst``): zero violations in 1 h 48 min at 12 threads, 176 nets over the antenna ratio; sign-off's parasitics of the base; the slow ECO round stopped in setup repair on ``EST-0104``
     - -0.588 (round's session, sign-off's parasitics)
     - -28.30
     - +0.008 (slow)
     - 0
     - 0 (router)
     - 478,291 at synthesis
   * - P14
     - ``xpic_part``
     - the current RTL built again from an empty build folder (``p14_t20_rebuild.rst``): global route as P13's, detailed route to 0 violations and 0 antennas in 2 h 21 min at 8 threads, a layout other than P13's; first ECO round in repair when the session landed
     - -0.37 (final report, flow's extraction); -0.735 (first round's session, sign-off's parasitics)
     - -0.70; -6.57
     - -0.072 (first round's session, slow)
     - 0
     - 0 (router)
     - n/a
   * - T20
     - ``xpic_top``
     - synthesized, placed and globally routed on P14's routed base views (``p14_t20_rebuild.rst``); detailed route started when the session landed
     - -0.18 (global route)
     - -0.80
     - n/a
     - 0
     - n/a
     - n/a
