T2: top placement after the spine fixes
=======================================

The spine RTL of commit ``2a8af2f`` (estimator sum and loop normalisation pipelined, ``out_ready`` staged, AXI handshake outputs from flops), placed with eight threads on an abstract of P2. That abstract was written, one corner per session, from P2 after a trial clock tree and its repair (setup -0.095 ns at the receive buffer's read register, 2,729 hold buffers), so the paths into and out of the partitions carry a real clock latency. Synthesis to placement took 10 minutes.

Each mode's constraints were read on the placed database (``flow/scripts/report_modes.tcl``, slow corner, placement parasitics, ideal clocks at the top):

.. list-table::
   :header-rows: 1

   * - Mode
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
   * - func
     - +0.071
     - 0.00
     - +0.30
   * - mbist
     - +0.071
     - 0.00
     - +0.30
   * - shift
     - +15.49
     - 0.00
     - +0.30

.. list-table::
   :header-rows: 1

   * - Figure
     - T1
     - T2
   * - worst setup slack, func (ns)
     - -1.97
     - +0.071
   * - total negative slack, func (ns)
     - -157.9
     - 0.00
   * - standard cells placed
     - 36,418
     - 36,217
   * - cell area (um2)
     - 562,459
     - 570,847

Of the 36,217 cells, 5,749 are buffers and 4,475 are tie cells, one for each scan flop's unused reset pin. The synthesized netlist has 32,876 cells with the four partition instances, within the ``size`` bar of 42,000. ``scripts/check_floorplan.py`` passed pins on their edges, ``clk`` at the southwest corner, TopMetal1 as the top routing layer and four spine chains holding all 4,471 scan flops. It failed on 11,498 supply pins of repair buffers that were on no net, because this run predates the ``global_connect`` that the placement hook of the top now also runs.

Unchecked: the clock trunk and tree, routing through the channels and IR drop. The picture is ``t2_top_place.png``.
