P11 and P12: the top's back-end DRC markers traced; SRAM gap and the partition's filler edge
============================================================================================

The command's DRC on T15's merged GDS with P7's partition (runs P9 and P10) broke six back-end rules in the same places of all four partitions, which the partition's own run passes. This record traces them on that run's ``drc/checked.gds`` and ``drc/back.lyrdb``, and fixes the two that are the layout's in two partition rounds. Flow variants ``eco5`` and ``eco6`` (``make part-eco5``, ``make part-eco6``), eight threads.

Causes
------

.. list-table::
   :header-rows: 1

   * - Rule, markers
     - Where
     - Cause
   * - ``M1.b``, 808 (202 a partition)
     - along x = 599.36 um in the partition's frame, at y 3.8 to 122.8 and 1695.4 to 1814.4
     - The floorplan (``flow/floorplan/partition.py``) sets the two 256x48 SRAMs of each row side by side. The kit's corner cell ``RM_IHPSG13_1P_BITKIT_CELL_CORNER`` draws Metal1 to 0.06 um from the outline, so the two SRAMs' Metal1 stands 0.12 um apart across the shared edge (0.18 um). Their Metal3 (``30/0``) and NWell reach the outline as well, and meet there.
   * - ``metal1_pin_Offgrid``, 16,384 (the report's cap; 4,096 a partition)
     - inside the SRAMs
     - The kit's cell ``RM_IHPSG13_1P_BLDRV`` draws its Metal1 pin shapes from x = 0.001 um, off the 5 nm grid, in the kit's own layout. The top's run reads the SRAMs inside a partition flat; the partition's own run holds them as black boxes (its ``checked.gds`` has no SRAM cell).
   * - ``M2Fil.a2`` 1,027, ``M3Fil.a2`` 1
     - along the partitions' southern and northern edges
     - The partition's abstract obstructs every layer from 3.15 um inside its southern and northern edges and 0.815 um inside its western one (``write_abstract_lef -bloat_occupied_layers``), and the top's flow fills (``xpic_top_DEF_FILL``) and routes in the strips outside that. The partition's drawn filler (``gds_fill.py``) reached 1 um from its edges, so the two levels' filler overlapped and merged into shapes wider than 5 um.
   * - ``M3Fil.c`` 509, ``M2Fil.c`` 3
     - the same strips
     - Top Metal3 wires run up to 2.6 um inside a partition's edge, within 0.42 um of the partition's drawn filler.

The partition's own deck output on P10, before the black boxes are taken out, held the same 202 ``M1.b`` markers and four ``NW.b1`` markers at the SRAMs' shared edges; the run drops markers inside the kit's SRAMs.

A layout query on the top's GDS (KLayout, outside the repository's checks) counted, with P10's partition, 2,348 Metal2 filler shapes of the top touching the partitions' filler, 1,999 within 0.42 um of it, and 504 Metal3 filler shapes of the partitions within 0.42 um of the top's wires.

P11: the SRAM gap and the filler edge
-------------------------------------

``flow/xpic_part/eco_sram_gap.tcl`` moves the eastern SRAM of each abutting pair east until 1.92 um lie between the two (four Metal2 tracks, and more than ``NW.b1``'s 1.8 um between NWells). The rows east of those SRAMs begin 2.24 um beyond them, so no cell stands in the way. The Via4 arrays of its macro grid move with its Metal4 supply pins (1,200 and 1,248, each checked to lie on a pin after the move), and its Metal5 stripes grow 1.92 um to the east so that they still meet the TopMetal1 vias where those stand. The round routed the 448 nets with a moved pin again: 530 router violations to 0, no antenna left, 22 minutes to the routed database and 50 with its parasitics, finishing stages, GDS, filler and views. The partition's drawn Metal2 and Metal3 filler now keeps 3.7 um from its edges (``-rd metal_edge=3.7``), which leaves 0.55 um to any top wire at the abstract's obstruction.

``signoff run`` on P11 (every check)::

   FAIL  electrical   19 of 28 items passed
         capacitance/func/slow_1p08V_125C: 2 pins over; worst u_hest1.u_macro/A_DOUT[44] 87.21 fF (at most 64), u_wt0.u_macro/A_DOUT[35] 69.71 fF (at most 64)
   PASS  slack        45 of 45 items passed
   PASS  lvs          11 of 11 items passed
   OPEN  drc          3 of 4 items passed (TM2.c)
   SIGNOFF FAIL xpic_part (not signed off): 26 passed; failed: electrical; open: size, drc

Setup +0.033 ns at the slow corner and hold +0.0057 ns at the fast (P10: +0.034, +0.006). The deck's own output held no ``M1.b`` and no ``NW.b1`` marker. On the top's GDS streamed with P11 the layout query counted no top filler touching or within 0.42 um of the partitions' filler, and no partition filler within 0.42 um of a top wire, on Metal2 and Metal3.

Two SRAM outputs came back over their 64 fF limit on their new routes: ``u_hest1``'s ``A_DOUT[44]``, whose SRAM moved, and ``u_wt0``'s ``A_DOUT[35]``.

The top's run on T15 with P11 (``--only function,logic,timing,layout,project``) started while the partition's run was rewriting ``build/signoff/xpic_part``. It found no report of the partition and counted the partitions at no power (40.6 mW in place of 337.7), so its drop passed and its record failed on power; its timing (setup +0.123 ns, hold +0.050 ns) is T15's. It was run again after P12.

P12: the two SRAM outputs
-------------------------

P12 runs the electrical edits of ``flow/xpic_part/eco_electrical.tcl`` on P11 (variant ``eco6``): a ``buf_4`` beside ``u_hest1``'s ``A_DOUT[44]`` and beside ``u_wt0``'s ``A_DOUT[35]``, 2 cells legalised (the farthest 36.8 um), 4 nets routed again, no router violation or antenna left; 42 minutes with the finishing stages, GDS, filler and views.

Its first try buffered each of those pins twice: the later edits read the pins' old nets, which keep the extracted load of the wire they no longer drive, and put a second buffer in front of the first. It was stopped before routing, and the edits now leave a pin alone that the round has buffered already. P10 has one such pair, left in place: ``u_rxbuf``'s ``A_DOUT[11]`` drives ``eco4_macro_margin_7`` and that drives ``eco4_macro_pin_0``, two ``buf_4`` in a row (that path kept +0.208 ns of setup when they went in).

``signoff run`` on P12 (every check)::

   PASS  electrical   28 of 28 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       15 of 15 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   OPEN  drc          3 of 4 items passed (TM2.c)
   SIGNOFF OPEN xpic_part (not signed off): 27 passed; open: size, drc; not applicable: frozen, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Run
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
     - Slew and capacitance
     - Placed cells, cell area (um2)
   * - P10
     - +0.034 / +1.739 / +2.560
     - +0.147 / +0.070 / +0.006
     - none
     - 117,594, 1,848,093
   * - P11
     - +0.033 / +1.739 / +2.560
     - +0.147 / +0.070 / +0.006
     - 2 SRAM outputs over 64 fF
     - 117,594, 1,848,093
   * - P12
     - +0.033 / +1.739 / +2.560
     - +0.147 / +0.070 / +0.006
     - none
     - 117,596, 1,848,122

The worst setup path is still ``u_hest0``'s ``A_DOUT[4]`` into the BIST, the worst hold the port ``out_done`` at the fast corner (+0.0057 ns), the worst SRAM input slew ``u_hest0``'s ``A_DIN[26]`` at 0.560 ns against 0.595 ns, and the worst clock pin 145.4 ps at the typical corner. Static drop is 0.152% on VDD and 0.109% on VSS at 74.28 mW. The abstract is the same as P10's, and the three timing views lie within 2 ps of P10's (within 8 ps of P7's at the slow corner and 21 ps at the fast, the clock pin's own table). P12 is the partition's final round.

.. image:: p12_partition_final.png
   :alt: Routed partition after run P12

The top with P12
----------------

T15's routed database stays as it is; its final stages, GDS and filler ran again with P12's views and GDS (12 minutes). On the merged GDS the layout query counted no Metal2 or Metal3 filler of the top touching or within 0.42 um of the partitions', and no partition filler within 0.42 um of a top wire (with P10's partition: 2,348, 1,999 and 504, as above); the SRAM pairs stand 1.92 um apart in all four partitions::

   SIGNOFF PARTIAL xpic_top (not signed off): 26 passed; open: ir, electrical, levels; not applicable: frozen, rebuilt, faults; not run: drc, lvs
   setup +0.123 / +1.799 / +2.409 ns, hold +0.159 / +0.111 / +0.050 ns (func, slow / typical / fast), power 337.73 mW, drop 1.0085% / 1.0662%
   lvs: 10 of 11 items passed, 978 s (inside/xpic_part: nothing shows that this macro is clean)
   flat timing: setup +0.043 / +2.252 ns, hold +0.146 / +0.029 ns (func, slow / fast): PASS
   clock tree: insertion 6.400 / 2.808 ns, skew 1.748 / 0.763 ns: FAIL, as with P10
   layout checks: PASS at both levels (partition 51.42%, decap 26.68%, spares 99.81 um; top channels 26.46 um, spares 88.81 um, TopMetal2 6.50 um)
   scan: 20 passed, 0 failed
   top_drc: 0 markers in 0 rules, 731 s

The flat fast hold moved from +0.050 ns (P10) to +0.029 ns: a weight register of ``u_part0`` into ``u_wt1``'s ``A_DIN[24]``, a net that P11 routed again when that SRAM moved. The command's DRC has not run on the top with P12's partition; at ``-j 2`` it takes about 5.5 hours, which did not fit beside these rounds.

The command counted the partitions at no power, with a note and no failure, when their own report was missing (the first top run with P11, above).
