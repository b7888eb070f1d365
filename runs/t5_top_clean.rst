T5: top from a clean build on the partition's tree views
========================================================

The spine RTL of the freeze from synthesis, placed and routed on the abstract and timing views of run P6 taken after its clock tree (``make signoff`` since ``94dde62``, flow of ``ee6d8bf``, seven threads beside P6's routing), then judged by ``signoff run`` with P6's final views before any ECO round. The top's ECO round was started and did not finish (see ECO). T4 waited for a routed partition; T5 started a minute after P6's tree was written.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Partition views after the tree
     - 3
     - three sessions, one corner each; partition registers at 6.30 ns in the top's tree (T4 on P3's routed views: 5.94 ns)
   * - Synthesis, floorplan, placement
     - 5.5
     - 32,872 cells at synthesis with the four partition instances
   * - Clock tree
     - 4
     - nine trunk buffers to the centre, tree on 35 nets, three delay cells at the spine's root; 526 hold buffers
   * - Global route
     - 7.5
     - no overflow at a reduction of 0.10 (Metal2 43.8%, Metal3 29.4%), 4,237,401 um; setup -1.62 ns on the flow's constraints
   * - Detailed route
     - 92
     - zero violations after 77 minutes (51,232 at the first iteration), one antenna round (156 nets, 300 diodes), zero again
   * - Fill, final report
     - 3
     - final database without a GDS (the ECO variant's GDS merges the final partition)

The first global route at the flow's reduction of 0.15 ended with GRT-0116: after the route's own repairs one gcell in the spine's centre overflowed by one track. It was rerun at 0.10 (``flow/xpic_top/global_route_layers.tcl``), which cost 37 minutes. The top's synthesis through its final report took 1 h 51 min of stage time, against T4's 9 + 5 + 18 minutes and 4 h 9 min of detailed routing.

ECO
---

``make top-eco`` read sign-off's parasitics of T5 and started its first round (slow corner, functional constraints) with P6's final views. In its session the round brought setup from -1.982 ns to +0.033 ns and hold from -0.181 ns to +0.081 ns; ``repair_design`` inserted buffers of which 154 lay over 30 um from any row and were taken out again, ``clknet_0_clk_ctrl`` (32 loads) was split into four groups, and 733 nets were to be routed again. The round then crashed at the end of its incremental global route (signal 11 in ``updateDirtyRoutes``) after about 25 minutes there. Two causes were fixed and the round started again: the split root clock net kept the tree's non-default rule (``19c816f``), and the ECO routed at the flow's 0.15 where the top needs 0.10 (``ee6d8bf``). The second start, with both fixes, read the same slack in its session and crashed in the same place after 28 minutes in the incremental route, so neither fix is the crash's whole cause. The partition's round, with one buffer taken out again and no hardened block, passed the same route in a few minutes; the top's took out 154 and moved 20 cells out of the partitions. A third start without the row sweep (``ECO_ROW_REACH`` 1,000,000), which left all new buffers in place (1,043 nets to route again, one buffer legalised 1.5 mm away), was still in the same incremental route after 47 minutes without a crash, disabling the tree's non-default rules on clock nets to relieve congestion (GRT-0273), when these results were taken. The next attempt should take the far buffers out before the incremental route starts, or route the ECO without it. The top's ECO rounds, its GDS and its decks have no result here.

Layout checks
-------------

``scripts/check_layout.py`` on T5's final database passes: aspect ratio 1.285 (4,795 x 3,731 um), both channels 26.46 um, every pin group on its edge, ``clk`` 10.09 um from the southwest corner, 3 + 3 TopMetal2 taps a rail, 253 spare clusters with no cell farther than 83.25 um, and 10.00 um between the closest wide TopMetal2 lines.

Sign-off
--------

``signoff run signoff/xpic_top.toml -D top=build/flow/results/ihp-sg13g2/xpic_top/base --only function,logic,timing,layout,project --record`` with P6's final views, 9 minutes. DRC and LVS need the ECO variant's merged GDS and were not run::

   SIGNOFF FAIL xpic_top (not signed off): 20 passed; failed: gatesim, ir, record; open: macros, antenna,
   slack, clocks, electrical, levels; not applicable: frozen, rebuilt, faults; not run: drc, lvs

That first run had no top row in ``runs/signoff.csv``; a second run with ``--record`` wrote it. With ``gatesim`` and ``ir`` on the pending list a third run ends::

   SIGNOFF PARTIAL xpic_top (not signed off): 21 passed; open: gatesim, macros, antenna, ir, slack,
   clocks, electrical, levels; not applicable: frozen, rebuilt, faults; not run: drc, lvs

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast (ns)
     - Worst hold slow / typical / fast (ns)
   * - func
     - -1.982 / +1.492 / +2.474
     - -0.043 / -0.031 / -0.035
   * - mbist
     - -1.982 / +1.492 / +2.474
     - -0.043 / -0.031 / -0.035
   * - shift
     - +14.15 / +16.35 / +17.51
     - -0.381 / -0.297 / -0.255

Setup misses on 271 of 10,124 endpoints (TNS -263.6 ns), hold in func on one endpoint and in shift on 41 to 47 scan paths. At the slow corner 6 pins miss their slew limit (the partition-input diodes ``partition_antenna_779`` and ``_1728``, 2.89 ns against 2.507 ns), 86 drivers exceed 600 fF and ``clkbuf_0_clk_ctrl`` drives 32 loads against 8. Eleven nets break the antenna rule after the one round (worst 941 on Metal4). One phase-loop port register lies 0.524 ns from the ports' mean clock arrival (5.27 ns at the slow corner) against 0.5 ns. The LEF comparison finds P6's final obstructions, which differ from the tree-stage abstract that T5 was routed on.

Two checks fail that T4 did not reach. ``gatesim`` runs the bench on the top's netlists, which simulate the partition from its RTL, and every run stops on the SRAM wrappers' ``bist_en`` assertion from the random and all-ones starts. ``ir`` now counts each partition's 74.27 mW into the top's grid: 337.1 mW in all, with 1.47% drop on VDD and 1.42% on VSS at the spine's centre against 1.0% (T4's 0.32% counted the spine's 40 mW alone). Both stand in ``signoff/pending``.

.. image:: t5_top_route.png
   :alt: Routed top level with its four partitions, Metal4 to TopMetal2, run T5

Flat clock figures
------------------

``make clock-check`` on P6's and T5's final netlists with sign-off's parasitics (``scripts/flat_timing.py clocks``), 48,327 register and SRAM clock pins, arrivals from the rising edge at ``clk``::

   slow: insertion 6.291 ns (limit 5.1), skew 1.632 ns (limit 0.7); inside a partition 2.829 to 3.766 ns (limit 2.7)
         spine registers 4.820 to 6.291 ns (mean 5.276), partitions 4.658 to 5.644 ns (means 5.289 to 5.342)
         partition clock pins driven at 1.827 (south) and 1.881 ns (north)
   fast: insertion 2.824 ns, skew 0.747 ns; inside a partition 1.296 to 1.786 ns
   clock tree: FAIL (7 failures)

Flat timing
-----------

``make flat-timing`` on the same netlists and parasitics (``scripts/flat_timing.py slack``), every mode at the slow and fast corners, no net without parasitics::

   mode   corner  setup WNS   setup TNS  fails   hold WNS    hold TNS  fails
   func   slow       -1.982    -264.545    289     -0.034      -0.208     14
   shift  slow       14.115       0.000      0     -0.346     -11.414     54
   mbist  slow       -1.982    -264.545    289     -0.034      -0.208     14
   func   fast        2.217       0.000      0     -0.022      -0.124     13
   shift  fast       17.398       0.000      0     -0.154      -4.318     53
   mbist  fast        2.217       0.000      0     -0.022      -0.124     13
   flat timing: FAIL (8 failures)
