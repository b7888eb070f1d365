T16: lockup latches in the spine's first chain, and the partition's views without a driving cell
=================================================================================================

Two changes, each on the routed layout of the round before: the partition's timing views are written again from its final constraints without ``set_driving_cell`` (P12's database, variant ``eco6``), and the top gets three more ECO rounds on T15's extraction (variants ``eco_lock``, ``eco_lock_func``, ``eco_lock_shift``, ``make top-eco``) that put a lockup latch wherever the spine's chains change between the control clock's branch and clk's own tree. Seven threads for the top's rounds, beside the command's DRC on T15 with P12 at two.

The partition's views
---------------------

``write_timing_model`` counted the clock port's driving cell, the ``sg13g2_buf_4`` that the partition's constraints set on every input, into every arc of the views. ``make part-abstract`` now writes each corner's view, one corner a session as before, from the final database under the stem ``6_views``, whose constraints are the final ones without ``set_driving_cell``; the abstract LEF comes out byte for byte the same. On P12's database (about 40 s a corner):

.. list-table::
   :header-rows: 1

   * - Arc, slow / typical / fast
     - Change
   * - Clock to output (``bist_done``, smallest load)
     - -0.282 / -0.166 / -0.093 ns (slow 4.102 to 3.820 ns)
   * - Clock tree path, max / min
     - -0.282 / -0.166 / -0.087 ns and -0.220 / -0.120 / -0.072 ns
   * - Hold at the inputs, mean of 288 arcs
     - -0.252 / -0.148 / -0.082 ns
   * - Setup at the inputs, mean of 287 arcs
     - +0.248 / +0.147 / +0.082 ns

``signoff run --only timing`` on T15 with P12, the new views against the old:

.. list-table::
   :header-rows: 1

   * - Item, func
     - old views
     - new views
   * - Setup, slow / typical / fast, paths and output ports
     - +0.123 / +1.799 / +2.409 ns
     - +0.123 / +1.754 / +2.503 ns
   * - Hold, slow / typical / fast
     - +0.159 / +0.111 / +0.050 ns
     - +0.036 / +0.050 / +0.050 ns
   * - Worst hold path at slow
     - the output merge into the phase loop
     - ``u_part0/res_data[39]`` into the phase loop's ``held_im[0][7]``

Flat timing across the hierarchy (which reads no view) gives +0.146 ns of hold at the slow corner on T15 with P12. The old views were 13 ps short of it on the partitions' outputs, the new ones are 0.11 ns under it: without a driving cell the model gives the clock pin a sharp edge, where in the flat layout the top's H drives it at 1.850 ns and the first cell inside sees the edge at 1.883 ns. Both views pass; flat timing stays the reference for paths across the partition's edge.

T16: lockup latches
-------------------

The spine's chains are stitched by place. Walking them on T15 (clock gates above each register's clock pin, the branch being that list): the first chain changes between the control clock's branch (under ``u_ctrl_clock``'s gate) and clk's own tree 45 times, the other three never. Changes between gated branches of one tree: 1,336 in the spine's four chains and 6,349 in a partition's four (P12), none of them between clocks.

``flow/xpic_top/eco_lockup.tcl`` puts an ``sg13g2_dllrq_1`` (reset tied high by an ``sg13g2_tiehi`` of its own) in front of the scan input of each register where the chain changes branch. Its ``GATE_N`` hangs on a clock net of the branch that the chain leaves, so the latch passes the bit only from that clock's falling edge; the register after it, on the other branch, then has half a shift period of room for the skew between the two. The latch takes the net with a pin nearest to it among the branch's leaves and the tree's nets above them, with fewer than eight loads (the library's fanout limit).

- First try: the leaves alone. clk's leaves near the control registers all hold eight loads, so latches were clocked from leaves 200 to 360 um away. Stopped before routing, and the nets above the leaves were admitted: at most 80.5 um from a latch (median 21.8 um), no net over eight loads, 23 latches on the control clock's branch (one on its root net) and 22 on clk's tree.
- Second try: the slow round's hold repair stopped on ``RSZ-3009`` (no load to buffer on ``u_part2/res_data[17]``). With the new views the phase loop's held values from the partitions have +0.036 ns at the slow corner, inside the flow's 0.05 ns margin, and their nets are held as routed. The slow round now repairs setup alone.

The slow round put 90 cells (legalised within 17.2 um) and routed 160 nets again (the 45 latches' inputs, outputs and resets and the clock nets they joined), four router violations to none, no antenna: 11 minutes. The fast rounds, hold under the functional and then the shift constraints, found nothing to repair (+0.050 ns in their sessions): 5 and 8 minutes. Final stages, GDS and filler: 11 minutes.

``signoff run signoff/xpic_top.toml --only function,logic,timing,layout,project`` (``build/signoff/xpic_top_t16``)::

   PASS  structure    7 of 7 items passed
         note: latches that are listed: 45
   PASS  equiv        6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       21 of 21 items passed
   OPEN  electrical   22 of 28 items passed
   OPEN  ir           0 of 2 items passed
   OPEN  levels       0 of 1 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PARTIAL xpic_top (not signed off): 26 passed; open: ir, electrical, levels; not applicable: frozen, rebuilt, faults; not run: drc, lvs

.. list-table::
   :header-rows: 1

   * - Item
     - T15 with P12 (old views)
     - T16 with P12 (new views)
   * - Setup, func, slow / typical / fast
     - +0.123 / +1.799 / +2.409 ns
     - +0.123 / +1.754 / +2.504 ns
   * - Hold, func, slow / typical / fast
     - +0.159 / +0.111 / +0.050 ns
     - +0.037 / +0.050 / +0.044 ns
   * - Hold, shift, slow / fast
     - +0.159 / +0.050 ns
     - +0.037 / +0.044 ns
   * - Worst hold at fast
     - the pilot estimator into the phase loop
     - the output merge's ``symbol_count[28]`` into ``u_axi_csr.axi_rdata[28]``, on the control clock
   * - Capacitance pins, slow / typical
     - 74 / 21
     - 74 / 21
   * - Clock-pin slew, typical
     - 79 ps
     - 81.0 ps (``scan_lockup_39/GATE_N``)
   * - Cell area, placed cells
     - 678,479 um2, 42,369
     - 680,112 um2, 42,459
   * - Drop, VDD / VSS
     - 1.0085% / 1.0662%
     - 1.0087% / 1.0663%

Own checks on T16 with P12:

- Scan flush (``make scan-sim``): 20 of 20 chains, the spine's 1,118, 1,118, 1,118 and 1,117 flops long as before, so the latches add no stage.
- Flat timing (``make flat-timing``): PASS, func setup +0.042 ns slow and +2.251 ns fast, hold +0.147 ns slow and +0.029 ns fast; shift setup +14.609 / +17.546 ns, hold as func (14 min 37 s).
- Clock check (``make clock-check``): FAIL as before, insertion 6.403 ns slow and 2.809 ns fast, inside a partition 2.826 to 3.761 ns, skew 1.748 ns slow and 0.763 ns fast.
- Layout check (``make layout-check-top``): PASS, spares 88.81 um, TopMetal2 6.50 um apart.
- Quick DRC (``make drc-top``, the kit's main deck with the partitions thinned): 0 markers in 619 s.

The command's DRC on T15 with P12's partition
---------------------------------------------

``signoff run signoff/xpic_top.toml --only drc -j 2`` on T15's GDS streamed with P12's partition (``build/signoff/xpic_top_drc16``), started first and run beside the rounds above, took 3 h 6 min: wells 36 minutes, density 53, front end 76 (up to 32 GB), back end 67 (17 GB)::

   FAIL  drc          3 of 7 items passed, 11141 s
         fail pending/rule/M1.b: nothing fails under the pending row xpic_top:drc:rule/M1.b: remove the row
         fail pending/rule/M2Fil.*: nothing fails under the pending row xpic_top:drc:rule/M2Fil.*: remove the row
         fail pending/rule/M3Fil.*: nothing fails under the pending row xpic_top:drc:rule/M3Fil.*: remove the row
         fail rule/metal1_pin_Offgrid: 16384 of '3.1 metal1_pin_Offgrid: ...' [open: tool: ...]

The SRAM gap (``M1.b``) and the partition's filler edge (``M2Fil.*``, ``M3Fil.*``) of P11 hold at the top, and those rows are gone from ``signoff/pending``; with them gone the same markers leave the item open on its ``tool:`` row alone. Every one of the 16,384 ``metal1_pin_Offgrid`` markers lies inside one of the 20 SRAMs (placed by the partitions' orientations, a layout query outside the repository's checks): 768 in each 256x48 and 1,024 in each 512x64, 16 for each data bit. The figure is the count, not the report's cap, as the P11 and P12 record read it. The run is on T15's GDS; T16 changes only the spine's cells and wires, and its GDS has had the quick stand-in alone.

The top's LVS on T16
--------------------

``signoff run --only lvs`` on T16's merged GDS (``build/signoff/xpic_top_lvs18``, 765 s): 10 of 11 items, ``inside/xpic_part`` in error as before (``nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first``).

The message names a second way: the partition's SPICE netlist under its ``[[macro]]``. ``make part-abstract`` now writes it from the final database and the kit's CDL (``xpic_part.cdl``, 117,601 instances, ``flow/scripts/write_cdl.tcl``). Three trials of ``--only lvs`` with it, each with the configuration changed in the working tree only:

.. list-table::
   :header-rows: 1

   * - ``netlist`` of ``[[macro]] xpic_part``
     - Result
   * - ``xpic_part.cdl`` alone (831 s)
     - ``inside/xpic_part`` fails: the SRAM instances use ``rm_ihpsg13_1p_256x48_c2_bm_bist`` and ``rm_ihpsg13_1p_512x64_c2_bm_bist``, which are neither a defined subcircuit nor a device of the kit
   * - with the kit's CDL of both SRAMs (862 s)
     - fails: the kit's bit cells hold ideal resistors (``XCELL<31>/R0`` to ``R2``), which no layout can match
   * - with the SRAMs as black boxes, ports alone in the kit's order (``sram_black_boxes.cdl``, ``flow/scripts/cdl_black_boxes.py``)
     - the command flattened the partition into a 4.5 GB layout for Magic, which was still reading it after 49 minutes (a partition's own LVS reads a 290 MB hierarchical one in 21 minutes); stopped

The configuration keeps no ``netlist``, so the top's LVS item stays on the partition's own run. The netlist and the SRAM black boxes stay among the partition's hand-off views.

.. image:: t16_top_final.png
   :alt: Routed top level after the lockup latch rounds, run T16
