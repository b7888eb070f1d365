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

Not done in this run: the ECO round, the views, ``signoff run`` and every check after routing. The top has not been laid out on the new RTL.
