P3: partition clock tree, routing and GDS
=========================================

The placement of P2 (partition RTL of ``ad97d8f``) taken through the clock tree, global and detailed routing, fill and GDS with the flow of ``7a9cd93``, eight threads. The only RTL change since, in ``37c1f6f``, names the inverse engine's phase-clock indices as localparams and leaves the logic as it was.

Clock tree
----------

Spare clusters went in first, 442 of them on a 90 um grid (3,536 cells). The tree builder put the 44 macro and clock-gate sinks on one tree (depth 5) and the 4,186 registers on another (depth 15 to 16). The 32 smoother gates each drive 160 flops spread over about a square millimetre, so each gated branch is eight levels deep, and the builder added 103 delay buffers to balance them. After the tree, setup repair stopped at -0.084 ns on the BIST read register behind the 512x64's read data, and hold repair inserted 2,795 buffers, nearly all on SRAM inputs::

   [INFO RSZ-0032] Inserted 2795 hold buffers.
      final |  0 | 2795 | 0 | +2.1% |  0.050 |  0.000 | res_data[32]

Routing
-------

Clock nets were kept to Metal4 and Metal5 at global routing, where the wire resistance is about a quarter of Metal2's. Global routing found no overflow, with Metal2 at 52.7% and Metal3 at 47.1% after the 0.65 and 0.50 reductions. Repair at global route took setup to -0.080 ns (seven endpoints) and left one hold miss of -0.178 ns on a scan path (``hest_rdata[52]`` into ``SCD``). Antenna repair took 98 violations to none. Decap went in ahead of detailed routing::

   decap: 130655 um2, 7.10% of 1840598 um2 of standard cells

Detailed routing needed three rounds for antennas (16, then 3 violations, 21 diodes in all) and ended with no violation and no antenna in 2 h 4 min:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - clock tree and repair
     - 13 min
     - setup -0.084 ns, hold met at 0.05 ns margin
   * - global route and repair
     - 42 min
     - 0 overflow, setup -0.080 ns, hold -0.178 ns (scan)
   * - detailed route, three antenna rounds
     - 124 min
     - 0 violations, 0 antennas
   * - fill, final report, GDS
     - about 30 min
     - see below

The first finish put 38,646 fill shapes on TopMetal2, which the top's power straps cross. The partition now fills from a copy of the kit's rules without that layer (``flow/flow.mk``), and the finish was run again.

Layout checks
-------------

``scripts/check_layout.py`` on the routed database: utilization 51.22% (52% within 2 points), decap 6.63% of all standard cells (decap included in the total), 441 of 441 pins on the spine edge with ``clk`` 0.21 um from its middle, 442 complete spare clusters with the farthest cell 99.81 um from one (a filler at the east edge, 0.19 um inside the limit). The scan flush (``tests/scan``) passed all four chains, three of 2,739 flops and one of 2,737.

Unchecked here: the clock tree against its budgets, which only the flat layout measures, and sign-off, which follows in its own record. The partition's insertion at the slow corner from its pin was 2.7 to 3.7 ns on the placement estimate, over the 2.7 ns limit, because of the depth of the register tree and the gated branches.
