P14 and T20: the current RTL built again from an empty build folder
===================================================================

The build folder started empty on a new machine of the same kind (15 cores, 47 GB), so ``make -j3 top-final part-close2`` ran from synthesis at commit ``648a663``, the partition at eight threads (``FLOW_CORES``) and the top at seven, with its detailed route at 12 (``TOP_ROUTE_CORES``). The session landed while the partition's first ECO round and the top's detailed route were still running, so neither level has a new finished layout from it.

Partition (P14)
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis and floorplan
     - 5.5 min
     -
   * - placement
     - 23 min
     -
   * - clock tree
     - 9.5 min
     -
   * - global route
     - 43 min
     - setup -0.55 ns, TNS -30.27 ns in the stage's session, as in P13
   * - detailed route
     - 2 h 21 min at 8 threads, beside a CI run in its first 12 minutes and nothing else
     - 28,978 violations after the first iteration, 0 after the seventh; the flow's antenna repair found 18 nets, and two more routes left 1 and then 0
   * - final report, GDS with drawn filler, views
     - 20 min
     - one corner a session; the slow and fast views differ (``part_out`` clock to output 4.56 to 5.87 ns slow, 2.09 to 2.62 ns fast)

Up to global route the stage reports match P13's. The detailed route does not give P13's layout again at the same thread count: the final report (flow's extraction and limits) reads::

   finish report_wns   wns max -0.37          (P13: -0.52)
   finish report_tns   tns max -0.70          (P13: -0.66)
   setup violation count 3                    (P13: 2)
   max cap violation count 50                 (P13: 47)
   max slew violation count 1                 (P13: 2; u_inv_engine.g_phase_gate[4] GATE 2.53 ns against 2.51)
   max fanout violation count 9               (P13: 8)

So P14 is a new partition layout, whose ECO rounds and ``signoff run`` must be judged on their own; P13's figures are not P14's. The picture of P14's routed base is ``p14_partition_base.png``.

Sign-off's extraction of the base for the first round (``make part-eco``) again left the spare tie net ``spare_12_6_lo0`` without whole parasitics, as in P13, and ``flow/scripts/extraction_gaps.py`` listed it for the round to route again. On those parasitics the round's session read setup -0.735 ns (TNS -6.57 ns) and hold -0.072 ns at the start (P13's first round: -1.152 ns and -0.102 ns). The round was in its repairs when the session landed.

Top (T20)
---------

The top was synthesized at once and placed and routed on P14's routed base views.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 0.5 min
     -
   * - floorplan and placement
     - 8 min
     -
   * - clock tree
     - 3.5 min
     -
   * - global route
     - 29 min
     - no overflow (Metal2 45.72%, Metal3 31.11%, Metal4 34.72%); setup -0.18 ns, TNS -0.80 ns in the stage's session (T18 on P13's views: -0.341 ns, -0.80 ns; Metal2 43.8%, Metal3 30.6%, Metal4 36.0%)

The detailed route had started when the session landed. The slow ECO round's two mends (``ECO_EDIT_ESTIMATE``, commit ``1cb5574``; ``guided_drive`` and ``guided_path_size``, commit ``648a663``) therefore have still not run on the top, and the current RTL's top still has no finished layout, no ``signoff run``, no hand-off views and no port-clock figures.
