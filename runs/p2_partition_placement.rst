P2: partition placement at INV_MULTS 4
======================================

The partition RTL of commit ``ad97d8f`` (``INV_MULTS`` 4, reworked inverse engine) with the flow of ``a0efe0d``, on the outline of P1, eight threads. Synthesis gave 164,667 cells, of which 83,985 are ABC buffers, so 80,682 without them (10,954 flops). Synthesis to placement took 34 minutes.

Global placement converged but reverted its routability snapshot 21 times (3 in P1)::

   [INFO GPL-0087] Routability end iteration: increase inflation and revert back to snapshot.

Timing-driven placement grew the cells by 7.9% through ``repair_design``. After detailed placement the slow corner missed by 1.17 ns, and the setup repair after placement closed it to a few picoseconds::

   Iter | ... |    WNS   |   StTNS    |   EnTNS    | Viol | Worst
     0* | ... |   -1.174 |       -9.5 |      -50.7 |  134 | u_interp.g_lane\[6\].slope\[15\]$_DFFE_PP_/D
   final| ... |   -0.003 |       -0.0 |      -0.0  |    1 | u_interp.g_lane\[6\].slope\[15\]$_DFFE_PP_/D

Each mode's own constraints were then read on the placed database (``flow/scripts/report_modes.tcl``, slow corner, placement parasitics, ideal clocks):

.. list-table::
   :header-rows: 1

   * - Mode
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
   * - func
     - -0.048
     - -0.30
     - -0.68
   * - mbist
     - -0.048
     - -0.30
     - -0.68
   * - shift
     - +17.50
     - 0.00
     - -0.68

The worst setup endpoints are the interpolator's slope registers behind the pilot-state index decode, as in P1. Hold is repaired after the clock tree and is not judged here. The -0.68 ns is the SRAM input hold that the plan foresaw.

``scripts/check_floorplan.py`` passed every item on this database: macro rows, orientation and keep-outs, pins on the spine edge with ``clk`` at its middle, Metal5 as the top routing layer, and four scan chains holding all 10,954 scan flops. Utilization is 42.8% of the core less the SRAMs, below 52% because the outline was sized for P1's larger netlist. The check also showed 26,652 supply pins of repair buffers on no net, because the flow connects supplies again only at its final step. The placement and tree hooks now run ``global_connect``.

Unchecked: the clock tree, routing and IR drop. The picture is ``p2_partition_place.png``.
