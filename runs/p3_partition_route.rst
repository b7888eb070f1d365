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

Sign-off
--------

``signoff run signoff/xpic_part.toml`` on the routed database, seven threads, after the views were written one corner per session. Its clock tree paths from the partition's pin are 2.94 to 3.88 ns at the slow corner, 1.94 to 2.57 ns typical and 1.37 to 1.88 ns fast.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
   * - func
     - -0.677 / +2.338 / +2.952
     - +0.010 / -0.011 / -0.071
   * - mbist
     - -0.677 / +2.338 / +2.952
     - +0.010 / -0.011 / -0.071
   * - shift
     - +17.08 / +18.17 / +18.79
     - +0.010 / -0.011 / -0.071

The 77 setup misses end at the enables of the inverse engine's phase gates, launched by registers such as ``u_mbist.busy``, because the gates sit on the shallow macro branch about 1 ns ahead of the registers. The hold misses are seven scan paths into ``hest_rdata[52]``, left by the repair at global route. Slew and capacitance miss on 19 and 16 pins at the slow corner (a phase gate's enable at 2.95 ns, repair buffers at 420 fF), and 14 register clock pins reach 363 ps of slew at the typical corner against 150 ps.

Passed: design, bench (through the top, in all four copies), equivalence, crossings, coverage, gate simulation, placement, routing, antenna, grid, power, IR drop (VDD 0.16%, VSS 0.11%), LVS, parasitics, corners and the constraint checks. Failed besides timing: ``size`` (80,614 cells, open), ``structure`` on the unread ``test_mode`` (allowed with its reason after the run), and ``mutants``, whose draw over the partition's modules caught 25 of 30 against 26.

The session ended while DRC was still running three of its five extra-rule decks, so the run gave no verdict line. The decks that had finished reported::

   front (main rules)   0
   back                 202 M1.b
   wells                4 NW.b1
   density              64: M2Fil.h 20, M3Fil.h 16, M4Fil.h 15, M5Fil.h 5, M1.j to M5.j 1 each,
                        M1Fil.h 1, AFil.g 1, TM2.c 1

TM2.c follows from the partition carrying no TopMetal2, which the top's straps and fill supply once merged. The M1.b items and the window densities are the next work on this layout, with an ECO for the timing and electrical misses.
