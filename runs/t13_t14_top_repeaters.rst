T13 and T14: repeaters and held long nets on the extracted top
===============================================================

Every round of T10 to T12 that routed a long spine net again got it back longer. The incremental global route takes such a net through the spine's congested centre, and the router then zigzags it over Metal2 to Metal5. In T12 the net that ``place17068`` (``buf_16``) drives from ``u_part0/res_valid`` spans 1.5 mm from driver to farthest load and came back after a pin swap with 4.8 mm of wire (Metal2 0.76 mm, Metal3 1.72 mm, Metal4 0.71 mm, Metal5 1.59 mm), 965 fF and 5.2 ns of slew at ``_32092_/C``, which set the worst path (-0.500 ns). Both runs keep such nets as they are routed and cut the ones that timing needs into stretches, so that a detour costs little. The edits are in ``flow/xpic_top/eco_repeat.tcl``, sourced by ``flow/scripts/eco.tcl`` ahead of the repairs, and each run is three ECO rounds at seven threads (the slow corner under the functional constraints, then hold at the fast corner in the functional and in the shift mode), on the previous run's extraction by ``signoff run --only parasitics``.

T13: repeaters, held nets and earlier port clocks
-------------------------------------------------

``make top-eco`` at ``f0983e1`` (rounds ``eco_rep``, ``eco_rep_func``, ``eco_rep_shift``), on T12's extraction. The slow round took three edits:

- Repeaters (``buf_8``) about every 400 um on each net with over 0.25 ns of wire delay on a path within 0.3 ns of a setup miss, and on each net over its slew limit: 10 nets, 30 repeaters. Each load hangs on the nearest of the driver and the repeaters.
- The two port registers of the phase loop that take their clock over 0.4 ns after the ports' mean arrival (``cpe_valid`` at 6.332 ns and ``theta_sin_entry[0][8]`` at 6.113 ns, mean 5.407 ns in the round's own timing) were moved to the nearest net of their tree driven by 5.5 ns: ``clknet_0_u_phase_loop.gclk`` (918 um away) and ``clknet_1_0_1_u_phase_loop.gclk`` (358 um).
- Every other net of over 100 fF (1,630 nets) and its 5,650 cells were held (dont_touch) through repair, which then sized only cells on short nets, with pin swaps off.

The round's own timing read setup +0.113 ns and hold +0.084 ns. The repeated stretches came back from the router 1.1 to 4.3 times their pins' span (2.3 on average), at most 1.4 mm of wire a stretch. The first fast round stopped on ``RSZ-3009``: the held cells were still dont_touch in the database, and hold repair found no load to buffer on ``cpe_valid``'s net. The fast rounds now release them first (``release``), and the rerun repaired five hold endpoints (-0.212 ns) in the functional mode and two in the shift mode.

``signoff run signoff/xpic_top.toml --only function,logic,timing,layout,project``::

   SIGNOFF FAIL xpic_top (not signed off): 22 passed; failed: record; open: gatesim, ir, slack,
   clocks, electrical, levels; not applicable: frozen, rebuilt, faults; not run: drc, lvs

.. list-table::
   :header-rows: 1

   * - Item (func)
     - T12
     - T13
   * - Setup, slow corner
     - -0.500 ns, 7 endpoints
     - -0.130 ns, 7 endpoints, TNS -0.65 ns
   * - Hold, slow / typical / fast
     - +0.125 / +0.112 / +0.034 ns
     - -0.233 / -0.245 / -0.237 ns (41, 57 and 111 endpoints)
   * - Port skew, ``clk``, slow
     - 0.749 ns, 2 of 178 registers over 0.5 ns
     - 0.340 ns, none over
   * - Clock-pin slew, typical
     - 79 ps
     - 865 ps at ``cpe_valid`` (150 ps)
   * - Slew / capacitance / fanout pins, slow
     - 17 / 82 / 1
     - 3 / 76 / 1

The clock-gate enable now meets its path, and the worst setup path is the accumulator's imaginary half again (``take[0]`` to ``sum_im[29]``). The port registers meet their skew, but ``cpe_valid``'s move hung a 918 um branch on the phase loop's gated root: ``clkbuf_0_u_phase_loop.gclk`` drives 434 fF where it drove 87 fF, and ``clkbuf_1_0_0`` behind it takes 0.325 ns at the fast corner, so every gated register clocks about 0.25 ns later and the paths into the phase loop from the partitions, the input port and the test wrapper miss hold. The rounds did not see it, since they time a net whose pins changed with its old extracted wire, or with none for a new net. The drop is unchanged (1.0085% VDD, 1.0663% VSS).

T14 and T14b: buffered port clocks
----------------------------------

``flow/top.mk`` at ``85b1e34``, both on T13's extraction. Each far port register now takes its clock through a chain of ``buf_16``, the first beside its net's driver and the others about 300 um apart (``cpe_valid`` behind three, ``theta_sin_entry[0][8]`` behind one), and the net that lost the branch is rebuilt under a new name, so that neither the slow round nor the fast rounds, which read the same parasitics, time it with its old 434 fF. Without the new name the first fast round of T14b read that net's old wire again by its name and repaired 168 hold endpoints that only that wire made late, so the round was stopped and run again. With it the slow round read hold +0.147 ns and the fast rounds repaired two endpoints and one.

- T14 also cut the 77 nets whose drivers were over their capacitance limit (287 repeaters) and gave six drivers over the fanout limit a buffer for each far group of loads. Its incremental route ended with congestion, and the router, with 392 nets to route again, still had 200 to 300 violations after 40 passes (24,087 after the first). The run was stopped there and is kept only as ``make top-eco-cap``.
- T14b (the final top, ``make top-eco``) took the buffered port clocks, repeaters on three nets of the accumulator's paths (eight repeaters) and the held nets. Its rounds routed 27, 7 and 2 nets again.

``signoff run signoff/xpic_top.toml --only function,logic,timing,layout,project`` on T14b, after the partition's run on the new RTL had ended::

   SIGNOFF FAIL xpic_top (not signed off): 24 passed; failed: record; open: ir, slack, electrical,
   levels; not applicable: frozen, rebuilt, faults; not run: drc, lvs

.. list-table::
   :header-rows: 1

   * - Item (func)
     - T13
     - T14b
   * - Setup, slow corner
     - -0.130 ns, 7 endpoints
     - -0.275 ns, 1 endpoint
   * - Hold, slow / typical / fast
     - -0.233 / -0.245 / -0.237 ns
     - +0.087 / +0.082 / +0.022 ns
   * - Port skew, ``clk``, slow / typical / fast
     - 0.340 / 0.265 / 0.203 ns
     - 0.472 / 0.359 / 0.274 ns
   * - Clock-pin slew, typical
     - 865 ps
     - 79 ps
   * - Slew / capacitance / fanout pins, slow
     - 3 / 76 / 1
     - 0 / 73 / 1

The one setup miss runs from ``u_part2/out_valid`` (fanout 70, 1.66 ns of slew at the partition's pin) through a ``nand2_1`` (``_31250_``) at 105 fF, then through a net that T14b cut with two repeaters, whose middle stretch came back from the router at 272 fF, to a ``buf_1`` (``place15633``) at 186 fF in front of ``return_data[60]``. The round held that buffer with its long net, so setup repair could not size it. The accumulator's paths and the clock-gate enable meet setup. ``record`` failed on the setup figure, which ``--only parasitics,slack --record`` renewed. ``clocks`` and ``gatesim`` pass, and ``ir`` reads 1.0087% on VDD and 1.0663% on VSS at 337.8 mW as before.

``--only lvs`` on T14b's merged GDS ended with 10 of 11 items and the partition's in error, as on T7 to T12 (``nothing shows that this macro is clean``), in 20 minutes, beside the sign-off run.

Own checks on P7 and T14b: the layout check passes (channels 26.46 um, aspect 1.285, spares 88.81 um, TopMetal2 6.50 um apart), and the scan flush passes all 20 chains. Flat timing fails at the slow corner on setup -0.056 ns (``return_data[60]``, 1 endpoint) and hold -0.069 ns (7 endpoints, the partitions' ``res_data`` into the phase loop's held values, which the partition's view reads met), and passes at the fast corner (setup +2.251 ns, hold +0.007 ns). The clock check fails as before: insertion 6.401 / 2.811 ns, 2.83 to 3.76 ns inside a partition, skew 1.751 / 0.767 ns.

``--only drc`` on T14b's merged GDS, with nothing else running, did not end either. signoff 1.6d runs the distance checks on tiles (200 um with a 12 um border), but it still starts the four decks at once: the back-end deck was killed by the out-of-memory killer at 20.3 GB after 40 minutes, beside the front-end deck at 19 GB, which had reached 24 GB at its rule ``GFil.d`` when the run was stopped. The well deck had written no marker. The top's DRC stays a ``tool:`` row.

.. image:: t14b_top_final.png
   :alt: Routed top level after the repeater rounds, run T14b

A first sign-off run on T14b started while the partition's run on the new RTL (next section) was emptying its folder, so it counted 40.5 mW without the partitions' 297 mW and passed the drop. That run is not used, and its figures are not quoted.

The partition on the RTL of 4624eb2
-----------------------------------

The top's gate-level runs, which simulate the partition from its RTL, had stopped before reset on three assertions (see the README's RTL freeze). ``4624eb2`` arms them only after a reset. The flags feed only the assertions, and the partition's netlist and layout stay those of run P7. ``signoff run signoff/xpic_part.toml`` on P7 with that RTL::

   SIGNOFF OPEN xpic_part (not signed off): 25 passed; open: size, drc, clocks, electrical; not
   applicable: frozen, rebuilt, levels, goals, faults

``rtl`` (P7's final netlist against the new RTL) and ``gatesim`` pass, and the open items are P7's. On T14b the top's ``gatesim`` passes all 22 items, from the three random starts and from all ones.
