T17: the spine's drivers over their capacitance limit, sized along their global routes
======================================================================================

T16 left 74 drivers over their capacitance limit at the slow corner (21 at the typical corner), all buffers placed by the flow on the spine's long nets to the partitions (42 ``buf_1`` and 31 ``buf_2``, worst ``place16902/X`` at 701.2 fF against 600 fF) and one register. Three earlier tries had cut or sized them: T10 sized them through the round's incremental global route and the nets came back longer through the spine's centre (setup -0.927 ns); T14 cut 77 of those nets with 287 repeaters, and its slow round's detailed route did not converge (200 to 300 violations after 40 passes); T15b sized them up again through the incremental route, two stayed over, and the 249 nets routed again left 32 partition inputs over their slew limit (5.66 ns).

The cause in each was the new global route, not the size. A routed database keeps each net's global route (its guides), and the router takes a net without a wire along the guides that it has. So T17's edit (``flow/xpic_top/eco_drive.tcl``, ``guided_drive``) sizes each such driver in place to the smallest size of its cell whose limit holds 1.5 times the load (``ECO_EDIT_CAP_ROOM``), legalises it with every other cell held, and destroys the wires of the nets on its pins, before the round's incremental global route starts (``ECO_GUIDED_EDITS`` of ``flow/scripts/eco.tcl``); that route so does not see the change, and the router brings the nets back along their old guides. The slow rounds repair nothing else (``ECO_REPAIRS = none``); the fast rounds repair hold in the functional and then the shift mode, as T16's did. Seven threads, beside the command's DRC and LVS on T17's GDS and the sign-off run.

Rounds
------

.. list-table::
   :header-rows: 1

   * - Run, variants
     - Edit
     - Cells legalised, nets routed again
     - Router violations, antennas
     - Time
   * - T17: ``eco_drive``, ``eco_drive_func``, ``eco_drive_shift`` on T16's extraction
     - 74 drivers over their limit: 42 ``buf_1`` to ``buf_2``, 31 ``buf_2`` to ``buf_4``, ``u_pilot_est.pe_valid[1]`` ``sdfrbpq_1`` to ``sdfrbpq_2``
     - 74 moved at most 16.1 um (236 um in all), 151 nets along their guides; the fast func round put 2 hold buffers on ``u_axi_csr.axi_rdata[28]`` (+0.044 to +0.051 ns), 4 nets
     - 8,972 to 0 in eight passes; 6 antenna pins got a diode, 652 to 0; none left
     - 20 + 9 + 1 min
   * - T17b: ``eco_drive2`` and its fast rounds on T17's extraction
     - the same edit, on the three drivers and the one slew net that T17 left over their limits and on every driver within 10% of its limit (``ECO_EDIT_CAP_NEAR = 0.9``): 18 ``buf_1`` to ``buf_2``, 45 ``buf_2`` to ``buf_4``, one ``buf_4`` to ``buf_8``, three registers ``sdfrbpq_1`` to ``sdfrbpq_2``; ``u_splitter.part_data[5]`` (``sdfrbpq_2``, 542 fF of 600) has no larger size
     - 67 moved at most 17.3 um, 143 nets along their guides; nothing for the fast rounds to repair
     - 6,447 to 0 in six passes; 6 antenna pins got a diode, 812 to 0
     - 36 + 1 + 2 min
   * - T17c: ``eco_open`` and its fast rounds on T17b's extraction
     - the two clock leaves that T17b's sign-off run found open (``reroute``, ``ECO_EDIT_REROUTE_NETS``): their pins taken off and put back after the incremental route has started, so that it routes them from new guides
     - 2 nets
     - 87 to 0 in four passes; no antenna; the fast func round put 2 hold buffers (``u_output_merge.return_data[26]`` at +0.048 ns), 61 violations to 0
     - 11 + 10 + 1 min

Final stages, GDS and filler took 10 minutes a run. The wires came back as they were: over the 146 nets of T17's drivers, the flow's extraction reads 42.6 pF against 42.3 pF in T16 (+0.7%); 12 nets gained over 5%, the most ``part_data[15]`` from 329 to 436 fF. Nets beside the changed ones, which the router's passes also move, left three drivers that had been under their limit 0.5 to 2% over it in T17 (``place16841/X`` 612.1 fF against 600, its net 470 fF to 517 fF in the flow's extraction), and one partition input net (``cfg_noise[14]`` to ``u_part1`` and ``u_part3``, driven by a ``buf_4`` at 535 fF) 1.6% over its slew limit (2.547 ns against 2.507 at the partition antennas' pins), so T17b took every driver within 10% of its limit as well.

T17b's registers are the reason for T17c. Of the three resized registers, two had their clock leaf come back from the router along the old guides without reaching the clock pin, which had moved with the larger cell (``signoff run``'s ``routing`` item: ``clknet_leaf_213_clk_spine_0_net_regs`` at ``u_pilot_est.pe_valid[2]`` and ``clknet_leaf_27_clk_spine_0_net_regs`` at ``u_splitter.deal_valid[2]``, and ``parasitics`` for the same two nets); the router had reported no violation. T17's one resized register had come back connected. Sign-off found no open on the buffers' nets in T17, T17b or T17c. A clock leaf is short and its new global route costs nothing, so T17c routes those two from new guides; a later use of the edit should route a resized register's clock net that way from the start.

T17b's slow round read setup -0.158 ns in its own session, on the input port ``out_ready`` into ``_56616_``, timed from a reference register 0.99 ns later in the clock tree than the capturing one. The constraints pick that register by clock arrival when they are read, which the round does before it reads the parasitics (the shift mode's note in ``flow/scripts/eco.tcl``); sign-off's run on the same layout (T17) read +0.116 ns at worst. The round repairs nothing, so the reading changed no cell.

Sign-off
--------

``signoff run signoff/xpic_top.toml --only function,logic,timing,layout,project`` on each run, with P12's partition:

.. list-table::
   :header-rows: 1

   * - Item
     - T16
     - T17
     - T17b
     - T17c
   * - Verdict
     - PARTIAL: open ir, electrical, levels
     - PARTIAL: open ir, electrical, levels
     - FAIL: failed routing, parasitics, electrical; open ir, levels
     - PARTIAL: open ir, levels (with the electrical row removed from ``signoff/pending``)
   * - Capacitance pins, slow / typical / fast
     - 74 / 21 / 0
     - 3 / 0 / 0
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - Slew pins, slow
     - 0
     - 2 (one net)
     - 0
     - 0
   * - Setup, func, slow / typical / fast
     - +0.123 / +1.754 / +2.504 ns
     - +0.116 / +1.630 / +2.452 ns
     - +0.113 / +1.649 / +2.466 ns
     - +0.113 / +1.649 / +2.466 ns
   * - Hold, func, slow / typical / fast
     - +0.037 / +0.050 / +0.044 ns
     - +0.036 / +0.049 / +0.050 ns
     - +0.030 / +0.046 / +0.048 ns
     - +0.030 / +0.046 / +0.051 ns
   * - Shift, setup slow / fast, hold slow / fast
     - +14.62 / +17.64, +0.037 / +0.044 ns
     - +14.62 / +17.64, +0.036 / +0.050 ns
     - +14.62 / +17.63, +0.030 / +0.048 ns
     - +14.62 / +17.63, +0.030 / +0.051 ns
   * - Routing
     - pass
     - pass
     - 2 nets open
     - pass
   * - Cell area, placed cells
     - 680,112 um2, 42,459
     - 680,424 um2, 42,467
     - 680,748 um2, 42,473
     - 680,781 um2, 42,475
   * - Drop, VDD / VSS
     - 1.0087% / 1.0663%
     - 1.0088% / 1.0665%
     - 1.0088% / 1.0665%
     - 1.0088% / 1.0665%

The worst setup path is still the phase loop's accumulator (``take[0]`` to ``sum_re[26]``); the worst hold at the slow corner is still ``u_part0``'s ``res_data`` into the phase loop's ``held_im[0][7]``, which the partition's view reads 0.11 ns under flat timing; at the fast corner it is the pilot estimator's ``symbol_sin[0][12]`` into ``theta_sin_entry[0][10]``. Port skew 0.481 / 0.363 / 0.277 ns for ``clk`` and 0.012 ns for ``clk_ctrl``; clock-pin slew 80.8 ps (``scan_lockup_39/GATE_N``, typical corner).

T17c's run, first with the electrical row still pending (``build/signoff/xpic_top_t17c``)::

   FAIL  electrical   28 of 29 items passed
         fail pending/*: nothing fails under the pending row xpic_top:electrical: remove the row
   OPEN  ir           0 of 2 items passed
   SIGNOFF FAIL xpic_top (not signed off): 26 passed; failed: electrical; open: ir, levels; not applicable: frozen, rebuilt, faults; not run: drc, lvs

and again with the row removed (``build/signoff/xpic_top_t17d``, the same layout)::

   OPEN  ir           0 of 2 items passed, 383 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF PARTIAL xpic_top (not signed off): 27 passed; open: ir, levels; not applicable: frozen, rebuilt, faults; not run: drc, lvs

Own checks
----------

- Flat timing (``make flat-timing`` on sign-off's netlists and parasitics of P12 and the run): T17 PASS, func setup +0.046 / +2.253 ns, hold +0.145 / +0.029 ns; T17c PASS, func setup +0.044 ns slow and +2.252 ns fast, hold +0.139 / +0.029 ns, shift setup +14.617 / +17.535 ns.
- Scan flush (``make scan-sim``): 20 of 20 chains on T17, T17b and T17c.
- Layout check (``make layout-check-top``): PASS on T17, T17b and T17c, spares 88.81 um, TopMetal2 6.50 um apart.
- Clock check (``make clock-check`` on T17c): FAIL as before, insertion 6.415 ns slow and 2.816 ns fast (the accumulator's delayed registers, ``sum_re[33]`` the latest), inside a partition 2.826 to 3.761 ns, skew 1.758 ns slow and 0.770 ns fast (T16: 6.403 / 2.809 ns, skew 1.748 / 0.763 ns).
- Quick DRC (``scripts/top_drc.py``, the kit's main deck with the partitions thinned, four threads): 0 markers on T17c in 931 s.

LVS and the command's DRC
-------------------------

``signoff run --only lvs`` on the merged GDS: 10 of 11 items on T17 (1,092 s) and on T17c (1,215 s, beside the command's DRC), ``inside/xpic_part`` in error as before, since the partition's own run ends OPEN (``nothing shows that this macro is clean``).

``signoff run --only drc -j 2`` on T17's merged GDS with P12's partition (``build/signoff/xpic_top_drc17``, started with the sign-off run and beside every run above, 15,814 s, about 4 h 24 min where T15's took 3 h 6 min)::

   OPEN  drc          3 of 4 items passed, 15814 s
         fail rule/metal1_pin_Offgrid: 16384 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid (All features are on a drawing grid of 5 nm)' ... [open: tool: ...]
   SIGNOFF PARTIAL xpic_top (not signed off): 0 passed; open: drc; not run: ...

Density, wells and front end pass; the back end breaks ``metal1_pin_Offgrid`` alone, the same 16,384 markers inside the kit's SRAMs as on T15, which the ``tool:`` row holds, so the item is open on that row alone. The command's DRC did not run on T17b's or T17c's GDS, which change only the spine's resized cells, two hold buffers and the rerouted nets after T17; T17c's GDS had the quick stand-in alone.

.. image:: t17_top_final.png
   :alt: Routed top level after the driver rounds, run T17c
