P1: first placement of the partition
====================================

Netlist of ``INV_MULTS`` 6 with the first inverse engine (86,746 cells without ABC buffers, 12,080 flops). Outline 2,230.08 x 1,818.18 um, sized from that synthesis at 52% of the core less the SRAMs, with 17% added for the tree, repairs, hold cells and spares. Eight threads.

The first global placement stopped converging. The router's layer adjustments of 0.65 on Metal2 and 0.50 on Metal3 had been set at the floorplan, where the placer reads them too, so it inflated every cell and reverted its routability snapshot for 25 iterations at a weighted congestion of 1.14::

   [INFO GPL-0087] Routability end iteration: increase inflation and revert back to snapshot.

The adjustments now apply only before global routing (``flow/scripts/global_route_layers.tcl``), and the TopMetal1 straps were narrowed to 2.2 um because their via stacks down to Metal1 blocked Metal2 to Metal4. The second placement converged, and a trial global route on it had no overflow (Metal2 at 53.7% of its capacity, Metal3 at 46.7%).

After placement the slow corner missed by 1.88 ns. The worst paths ran through weak ``buf_1`` fanout trees that ``repair_design`` had built, so a setup repair was added after detailed placement (``flow/scripts/post_place.tcl``)::

   place repair timing report_wns
   wns max -0.16
   tns max -3.25

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ns)
     - TNS (ns)
   * - detailed placement
     - -2.67
     - -10,592.7
   * - setup repair after placement
     - -0.16
     - -3.25

The worst remaining paths end at ``u_interp`` slope registers, behind the decode of the pilot-state index that fans out to every lane. Utilization is 46.1% by the plan's definition. The early sign-off check passed its lock, sdc (29), constrained (26) and exceptions (3) items.

A trial clock tree on this database missed setup by 0.23 ns at six endpoints (``u_mbist`` read data captured from the SRAM outputs) and needed 2,731 hold buffers. Neither was followed further, because the netlist changed.

Unchecked: routing, IR drop and the clock budgets. The picture is ``p1_partition_place.png``.
