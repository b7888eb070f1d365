T18: the top laid out again on the mended RTL
=============================================

The top is synthesized from the RTL of run P13 and placed and routed on the views of P13's routed base layout (``PART_ROUTE_VIEWS``), beside the partition's ECO rounds, with the flow of ``make top-final`` at seven threads. The partition's rounds keep every pin, so the top's ports and the partitions' pins stay where the top was routed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 33,281 cells with the four partition instances, 478,291 um2 of spine cells
   * - floorplan
     - 30,655 instances; the spine's cells at 27.8% of its free rows
   * - placement
     - 35,918 instances after resizing; setup -0.040 ns in the stage's session. The global placement left one output-merge register 220 um over the eastern partition, and the legaliser's default reach of 500 sites stopped detailed placement (``DPL-0036``). With ``DETAIL_PLACEMENT_ARGS`` letting a cell move up to 600 um along the rows (commit ``611bc52``) the register moved 241 um into the spine and no other cell over 20 um.
   * - clock tree
     - 39,034 instances
   * - global route
     - 41,414 instances (7 setup and 89 hold buffers); no overflow (Metal2 43.8%, Metal3 30.6%, Metal4 36.0%); setup -0.341 ns, TNS -0.80 ns, hold -0.015 ns in the stage's session

Detailed route
--------------

The detailed route started from 57,948 violations after its first iteration and reached zero after 32 iterations, in 2 h 29 min at seven threads beside the partition's rounds and sign-off runs (3,663,341 um of wire, 322,645 vias). The flow's antenna repair then found 176 nets over the ratio and put in 323 diodes, and the detailed route that follows it started again from 10,794 violations; it stood at 32 after 20 iterations, 8 to 15 minutes an iteration, when the run was stopped. No routed database exists yet, so there is no final report, GDS, ``signoff run``, hand-off view or port-clock figure of the top on the current RTL.

The remaining violations of the first route's last iterations were shorts and spacing between the control clock's spine branch and nearby signal nets, and between signal nets and the VDD straps, in the spine's centre (``5_route_drc.rpt``).

Not done: the final stages, the top's ECO rounds (whose hand-edit sets name cells of the earlier netlist), ``make top-abstract`` and ``make top-port-clocks`` on this layout, and every top-level check after routing.

