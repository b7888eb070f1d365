P13: the partition laid out again on the mended RTL
===================================================

The RTL changed in four places after P12 (README, RTL freeze). Only one of them changes the partition's netlist: the inverse engine's prefetch and result queues grow from 4 to 16 entries at 4 multipliers. The BIST start mend lies in the spine, the smoother's change is an assertion, and the scan-enable bound changes constraints alone. P13 lays the partition out from synthesis on that RTL with the base flow of ``make part-eco``, which makes up front what the rounds ``eco2`` to ``eco6`` mended on P7 to P12:

.. list-table::
   :header-rows: 1

   * - Fix
     - Earlier round
     - Now
   * - SRAMs of a row 1.92 um apart (``M1.b`` at the shared edge)
     - ``eco5``
     - floorplan (``flow/floorplan/partition.py``), checked by ``make part-check``
   * - decap in the wide row gaps (Activ density)
     - ``eco2``
     - before detailed routing (``flow/scripts/decap.tcl``)
   * - SRAM outputs and drivers over their capacitance limits
     - ``eco3``, ``eco4``, ``eco6``
     - run-time SRAM views at 57.6 fF, drivers held to 270 fF at every stage, slew margin 10%
   * - registers on mid-level clock nets
     - ``eco3``
     - clock tree stage (``flow/xpic_part/post_cts.tcl``)
   * - Metal2 and Metal3 filler 3.7 um from the edges
     - ``eco5``
     - base GDS as well

One ECO round (``eco``) on sign-off's parasitics follows, then the views. The run uses 8 threads on a 15-core machine, beside CI and unit runs.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 2 min
     - 181,799 cells with ABC's buffers, 13,266 flops (P6: 164,662 and 10,954), 2.46 mm2
   * - floorplan
     - 1.5 min
     - 1.88 mm2 of cells after buffer removal, 47% of the core
   * - placement
     - 17 min
     - 55% of the core with the SRAMs, after resizing
   * - clock tree
     - 6.5 min
     - 129,316 cells after the stage's repair
   * - global route
     - 21 min
     - no overflow (Metal2 59.5%, Metal3 52.4%), setup -0.55 ns, TNS -30.27 ns, hold +0.050 ns in the stage's session

.. image:: p13_partition_place.png

The worst path at global route starts at ``pe_valid_port`` and ends in the smoother's ``beat_difference``, a control register with a large fanout, as on the previous RTL's trial of this flow (-1.362 ns there, with ``u_inv_engine.phase``, ``u_interp.state`` and ``pe_valid_port`` behind almost every failing endpoint and rebuffer chains of up to 35 cells). The stage's own repair ended at -0.235 ns::

   final |  7 | 526 | 175 | 0 | 171 | +0.1% | -0.235 | -14.1 | -23.3 | 229 | u_interp.g_lane\[5\].slope\[15\]$_DFFE_PP_/D
   global route report_wns   wns max -0.55
   global route report_tns   tns max -30.27

Global route read 0.6 ns worse than extraction on the earlier layouts, and the ECO round repairs on sign-off's parasitics, so the detailed route was started from this database.

Route and final stages
----------------------

The detailed route took 1 h 19 min at 8 threads on a loaded machine (load near 20 while CI ran beside it). It reached 0 violations after 39 minutes, and its antenna repair then left one violation in the flow's own check. Filler and the final report took 2 minutes, the GDS with the drawn filler 5.

.. image:: p13_partition_route.png

The final report, on the flow's own extraction, against the flow's limits (270 fF for a driver, sign-off's 300)::

   finish report_wns   wns max -0.52
   finish report_tns   tns max -0.66
   setup violation count 2      (u_mbist.check2_expect -> u_mbist.sram_bist_men[3])
   max cap violation count 47   (worst clkbuf_4_14_0_u_inv_engine.core_clk_regs/X 0.45 pF)
   max slew violation count 2   (u_inv_engine.g_phase_gate[4] GATE 2.56 ns against 2.51)
   max fanout violation count 8

Several clock buffers stand over sign-off's 300 fF as well. These were left to the ECO round, which did not start: sign-off's extraction of the final layout, the round's input, failed on one net (433 s)::

   FAIL  parasitics   0 of 3 items passed, 433 s
         fail slow_1p08V_125C: 1 of 127087 loaded nets have no or partial parasitics (unrouted or open?): spare_12_6_lo0

The net joins a spare cluster's tie cell (``spare_12_6_tie0``, ``L_LO``) to six pins of its spare cells. It has a wire in the database and the router reported no violation, but the SPEF has no ``D_NET`` for it. Its cause was not found in this run.

A trial of the same base flow on the previous RTL read -1.362 ns at global route, and the cause was traced there: the stage's timing repair strings rebuffer cells of up to 36 in series on side paths of the three control registers, times them before legalisation, and legalisation then spreads them. The worst of those paths ends on a scan input (``SCD``), which the flow times at the functional period because its constraints leave ``scan_en`` free, while sign-off times shift paths at 40 ns. A second repair after legalisation in the global route stage took that trial to -0.625 ns (TNS -11.53 to -6.11 ns); it is not in the flow that made P13.

The spare net's extraction gap was then handled in the round itself: ``flow/scripts/extraction_gaps.py`` reads sign-off's extraction report of the round's input and lists every net that it leaves without whole parasitics, and the round destroys those nets' wires and routes them again from new guides (commits ``7ccc180``, ``ae0cccd``, ``268c6ee``, the last two for the spare cells' ``dont_touch``).

ECO rounds
----------

Three rounds follow on the routed base, each on sign-off's parasitics of the one before (``make part-eco``, ``part-close``, ``part-close2``; variants ``eco``, ``eco_close``, ``eco_final``), each with its detailed route, fill, GDS with drawn filler and views.

.. list-table::
   :header-rows: 1

   * - Round
     - Repairs
     - Session slack, setup / hold
     - Sign-off afterwards
   * - ``eco``
     - slew and capacitance (14 buffers, 5 resized), setup (99 resized, 45 pin swaps), hold (1,121 buffers); decap again near new cells; 2,553 nets routed again, detailed route to 0 violations
     - -1.152 / -0.102 ns in, +0.152 / +0.050 ns out
     - ``SIGNOFF FAIL``: setup -0.194 ns on 9 endpoints (``pe_valid_port`` to the smoother's ``beat_difference[62]``); 4 SRAM outputs over 64 fF (worst ``u_wt0`` ``A_DOUT[22]`` 72.5 fF) and ``u_rxbuf`` ``A_DIN[59]`` at 0.608 ns against 0.595 ns
   * - ``eco_close``
     - 11 SRAM pins buffered beside the pin, drivers over 270 fF sized or buffered (``flow/xpic_part/eco_electrical.tcl``), setup (21 resized, 32 pin swaps), hold (37 buffers); detailed route 437 to 0 violations, no antenna violation
     - -0.194 / +0.042 ns in, +0.155 ns out
     - ``SIGNOFF FAIL xpic_part (not signed off): 25 passed; failed: slack; open: size, drc``: electrical passes; setup -0.228 ns on 6 of 27,215 endpoints (TNS -0.773 ns), ``u_interp.segment[1]`` to ``beat_difference[62]``; hold +0.047 ns; ``M2.j`` and ``M3.j`` (global density under 35%) besides ``TM2.c``
   * - ``eco_final``
     - setup by sizing and pin swaps (50 resized, 29 pin swaps), hold (20 buffers), with touched nets timed on global-route estimates and resized cells legalised among unlocked neighbours; 583 nets routed again, detailed route to 0 violations, no antenna violation
     - -0.228 / +0.047 ns in, +0.002 / +0.050 ns out
     - setup +0.021 ns in func and mbist at the slow corner (``pe_valid_port`` to ``beat_difference[82]``), +2.243 / +2.849 ns at the typical and fast corners, shift +8.507 ns; hold +0.181 / +0.106 / +0.050 ns (slow / typical / fast); electrical passes; verdict below

Why the rounds read better than sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The close round's session saw +0.155 ns where sign-off then read -0.228 ns. Its log gives the cause: ``repair_timing`` reported ``EST-0027 no estimated parasitics. Using wire load models``, so every net that a resize, pin swap or buffer touched lost its extracted parasitics and was timed with no wire at all. The path that sign-off reads runs through a chain of five placement buffers (``buf_4`` and ``buf_2`` at fanouts of 6 to 8 and 72 to 121 fF each, about 0.3 ns a stage) into a ``nor3_1`` with 0.745 ns of slew and 0.718 ns of delay. Tried on the close round's input with one corner loaded:

.. list-table::
   :header-rows: 1

   * - Parasitics in the session
     - Slack to ``beat_difference[62]``
   * - sign-off's SPEF alone
     - -0.23 ns, as sign-off
   * - placement estimates, then the SPEF
     - -0.23 ns; a later ``repair_timing`` stopped on signal 11 outside the incremental route, and inside it the estimates are refused (``EST-0104``)
   * - the SPEF, then placement estimates
     - +0.05 ns (the estimates replace the SPEF)
   * - incremental route started, global-route estimates, then the SPEF
     - -0.23 ns; ``repair_timing`` (10 passes, 2 buffers, 3 resized, 5 pin swaps) took it to +0.01 ns on the same estimates

``flow/scripts/eco.tcl`` now estimates every net from its global route once the incremental route has started and reads sign-off's SPEF over it, so that a touched net is timed on its new global route. Buffering in setup repair needs a global route to every pin of the net, which the incremental route on a routed database lacks (``RSZ-0074`` on a net of eight pins in the first try of ``eco_final``), so that round sizes and swaps pins only.

Its first try ended at +0.002 ns in the session and sign-off read -0.400 ns on 10 endpoints (``u_interp.state[1]`` to ``beat_difference[62]``). The same database timed on global-route estimates alone read -0.344 ns, so the estimates were not the cause. The round's legalisation was: it held every unchanged cell and moved only new and resized cells, so a resized cell in a full row jumped to the nearest gap. A repeat that also cleared the base flow's decap near the resized cells, stopped after its legalisation, reported 29 of 46 resized cells moved over 10 um, one 285 um; on the failing path of the first try a ``nor3`` sized up from ``_1`` to ``_2`` moved 120 um and a ``buf_2`` sized to ``buf_4`` 81 um, and the ``a221oi_1`` driving the ``nor3`` then took 0.63 ns. The round now leaves the cells within 10 um along their own and the neighbouring rows free to move as well (spare cells and clock buffers aside) and clears any decap near the movers; in the second try 892 cells were free, 3 resized cells moved over 10 um and the farthest 34 um, and sign-off read +0.021 ns.

Filler
~~~~~~

Sign-off's DRC on ``eco`` and ``eco_close`` found Metal2 and Metal3 under their global density of 35% (``M2.j``, ``M3.j``; 33.2% and 34.4% on ``eco``): the routed nets of the new RTL leave narrow channels that the drawn filler's fixed shapes (5 x 5 um down to 1 x 1 um) did not reach. ``flow/scripts/gds_fill.py`` now cuts the filler from the free room itself: a global grid of 5 um cells 0.6 um apart splits the room, each piece is opened to the 1 um minimum width, and a piece left nearer another than the fill space is dropped. On ``eco_close``'s layout this drew 396,199 um2 of Metal2 filler against 282,388 and 299,972 um2 of Metal3 against 217,089 (288 s at three threads). ``signoff run --only drc`` on that GDS passed ``M2.j`` and ``M3.j`` but found ``metal2_filler_Offgrid`` (4,237) and ``metal3_filler_Offgrid`` (3,184): pieces cut at a tile's edge, which the tiles' clip set 0.306 um inside the tile, off the 5 nm grid. The clip is now rounded up to the grid.
