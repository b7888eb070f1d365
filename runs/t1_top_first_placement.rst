T1: first placement of the top
==============================

The top was placed on an abstract of the partition written from P1's database after a trial clock tree (clock-tree path 2.82 ns at the slow corner, 1.24 ns at the fast one). Its timing figures are estimates. The spine netlist had 32,824 cells with the four partition instances, about 26,160 without ABC buffers. Die 4,795.20 x 3,730.86 um (1.285:1), channels 26.46 um, spine 325.44 um.

The first placement left the south margin beside the spine open. The placer pulled the east and west port cells into its far corners, the nearest free rows, and the output loops came to 0.7 pF with slack near -17 ns. The margin beside the spine is now a placement blockage whose rows stay for the clock trunk. The port buffers were ``buf_1`` and could not drive the 2.2 mm channel wires (2.74 ns slew), and footprint matching stops the resizer from changing them, so the flow now asks for ``buf_8``.

.. list-table::
   :header-rows: 1

   * - Path group (func, slow)
     - Slack (ns)
   * - worst setup
     - -1.97
   * - ``u_pilot_est`` tag to ``pe_data``
     - -1.97
   * - ``out_ready`` to the output queue
     - -0.36
   * - partitions to spine
     - +1.40
   * - spine to partitions
     - +4.10
   * - worst hold
     - +0.31

TNS was -157.9 ns. The worst path spends 3.5 ns in the buffer tree of one tag register's fanout and about 35 levels of logic in the estimator's adder and saturation. ``out_ready`` fanned out inside the merger before any register. Both are RTL faults and are being fixed in the estimator and merger. A third path, the residual sum in ``phase_loop``, has about 45 levels.

The AXI handshake outputs missed by 1.65 ns in this run because a clk-domain reset was ANDed after their flops. They are now plain flops.

The placed top had 36,418 standard cells (562,459 um2), 6,012 buffers and 4,250 tie cells, one for each flop's unused reset pin. The grid check (``check_power_grid``) was clean on both rails. The early sign-off check on this database passed lock, sdc, constrained and exceptions. Unchecked: the clock tree, routing and IR drop. The picture is ``t1_top_place.png``.
