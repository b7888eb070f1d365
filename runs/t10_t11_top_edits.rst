T10 and T11: hand edits on the extracted top
============================================

Both runs start from T9's routed database (``eco_shift``) and its extraction by ``signoff run --only parasitics``, with P7's views and GDS. Each is three ECO rounds of ``flow/scripts/eco.tcl`` at seven threads: the slow corner under the functional constraints with the edits of ``flow/xpic_top/eco_edits.tcl``, setup repair by sizing and hold repair, then hold at the fast corner under the functional and under the shift mode's constraints. T9 had left five setup endpoints of the phase loop's accumulator at -0.194 ns, 17 nets over the antenna ratio, 81 drivers over their capacitance limit, 11 pins over the slew limit and a drop of 1.43%.

T10: edits that route long nets again
--------------------------------------

``make top-eco-edit`` at ``38f978c``. The slow round took three edits:

- The worst path ran from ``u_phase_loop.take[0]`` in the spine's centre 1.2 mm south to a select gate (``_33838_``) placed beside the held values it selects, and 2.1 mm north again through the gate's output buffer (``place15411``) to the adder. The gate moved to the adder, the buffer carried the held value there instead, and the select signal got a buffer of its own at its register.
- 80 drivers over their capacitance limit were sized up to the smallest cell with twice the load in hand (``buf_1`` to ``buf_4``, ``buf_2`` to ``buf_8``), and two gates without a larger size got a buffer.
- 17 antenna pins got a diode (``sg13g2_antennanp``) beside them.

The round's own timing, which sees the changed nets without their wires, read setup +0.135 ns. 211 nets were routed again: the incremental global route ended with congestion, and the router took 18 minutes from 16,432 violations to none. The fast rounds added five hold buffers; the last gave the 10 nets newly over the antenna ratio a diode each after routing, and none was left.

``signoff run signoff/xpic_top.toml --only function,logic,timing,layout,project``::

   SIGNOFF FAIL xpic_top (not signed off): 21 passed; failed: antenna, record; open: gatesim, ir,
   slack, clocks, electrical, levels; not applicable: frozen, rebuilt, faults; not run: drc, lvs

``antenna`` failed only because nothing failed under its pending row any more. Everything else that the long nets touched got worse: the wire length grew by 99 mm (3.59 to 3.69 m), the sized drivers' nets by about half (``net16818`` from 540 to 848 fF), and the select signal's net came out at 303 fF where 1 mm of wire was planned.

.. list-table::
   :header-rows: 1

   * - Item (slow corner)
     - T9
     - T10
   * - Setup, func and mbist
     - -0.194 ns, 5 endpoints
     - -0.927 ns, 33 endpoints, TNS -14.88 ns
   * - Antenna nets
     - 17
     - 0
   * - Capacitance / slew pins
     - 81 / 11
     - 2 / 31 (worst 5.33 ns against 2.51 ns)
   * - Hold, worst corner
     - +0.033 ns
     - +0.038 ns

The new worst path runs from the same register through ``place15813``, whose net lost one load and came back from the router at 392 fF instead of 237 fF, and the partition input nets behind the sized buffers are slow because their new routes run long on the lower metals. The spine's centre has no room for a long net routed anew, so T10 stays a record and the next run keeps the long nets' wires.

T11: useful skew, diodes and wider straps
-----------------------------------------

``flow/top.mk`` at ``9846b14``, with the routed check of ``c59258c``. The slow round took two edits, with no long net routed again but the antennas' own:

- Useful skew. The seven accumulator registers within 0.1 ns of a setup miss launch nothing tight (3.6 ns of setup slack on the paths they start) and hold 1.6 ns at the slow corner, so each leaf net's group of them takes its clock through a ``dlygate4sd2_1`` and a ``buf_2`` (four groups, about 0.4 ns at the slow corner). An endpoint takes this only with 1 ns in hand on both sides (``ECO_EDIT_SKEW_ROOM``).
- 20 antenna pins got a diode, and one more after routing.

The round read setup +0.158 ns after its sizing and routed 8 minutes, then 5 more for the one diode. The fast functional round added four hold buffers. The last round changed nothing, yet a hold repair that was tried and undone had left a net without its wire, so the round stopped at its check that every net is routed; it now runs the router whenever a net is left without its wire. That round then widened the grid (``flow/xpic_top/pdn_eco.tcl``): TopMetal2 from 10 to 13.5 um (186 straps, 6.5 um apart, density 49% to 66%), and the spine's and the south margin's TopMetal1 straps into the free space beside them (894 pieces, 414,509 um2), 1.64 um from any signal.

::

   SIGNOFF FAIL xpic_top (not signed off): 21 passed; failed: antenna, record; open: gatesim, ir,
   slack, clocks, electrical, levels; not applicable: frozen, rebuilt, faults; not run: drc, lvs

``antenna`` failed again only on its empty pending row, and ``record`` on the setup figure. The accumulator's paths meet setup now, but two nets that took a diode came back longer from the router, and weak drivers sit on both:

- ``u_phase_loop.clock_enable``, driven by a ``nand4_1``, reaches the phase loop's clock gate at 5.44 ns of slew and misses setup there by 1.801 ns (from ``u_part2/res_valid``).
- ``net15252``, behind a ``buf_1`` (``place15253``) now at 305 fF, sets four misses on the output merge's stage registers at -0.56 ns.

12 endpoints miss in all (TNS -5.91 ns); hold holds at +0.032 ns (fast). The drop fell from 1.43% to 1.008% on VDD and from 1.39% to 1.066% on VSS, both still over 1.0% and both at the spine's centre (2,552.6 / 1,970 um). A study of the widened grid with sign-off's own resistor network in a circuit simulator found that the drop analysis meshes each widened strap with several full-width resistors across one cross-section, crediting about 73 um of metal where 18 um exist; rebuilt from the straps' real widths, the drop reads about 14.0 mV (VDD) and 14.4 mV (VSS), near 1.18%. The grid at the top alone can't reach 1.0%: the partitions draw their current at the middle of their TopMetal1 straps (2.2 um wide), and straps of 4.4 um there with doubled cuts would bring the top to about 0.87% in the same study. Wire length fell back to 3.62 m (T9 3.59 m, T10 3.69 m), 84 capacitance and 15 slew pins are over, and the layout check passes with TopMetal2 lines 6.50 um apart. LVS on the merged GDS ended as before, 10 of 11 items and the partition's in error.

T12: sizing on T11's wires
--------------------------

``flow/top.mk`` at ``9a74b41``, three rounds on T11's extraction, without its grid edit, which stays in the database. The slow round buffered the two drivers over their limits that have no larger cell (the ``nand4_1`` on the clock-gate enable, 305.6 fF, and a ``sdfrbpq_1`` at 302.3 fF) and left the sized cells to setup repair, which sized up 15 cells and swapped pins on 8 with T11's wires in view (-1.385 to -0.454 ns in its own reading); 33 nets were routed again in 12.6 minutes. Both fast rounds found two hold endpoints at +0.033 ns and changed nothing, and each then routed the nets that an undone repair had left without their wires.

::

   SIGNOFF FAIL xpic_top (not signed off): 21 passed; failed: antenna, record; open: gatesim, ir,
   slack, clocks, electrical, levels; not applicable: frozen, rebuilt, faults; not run: drc, lvs

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
   * - func, mbist
     - -0.500 / +1.778 / +2.402
     - +0.125 / +0.112 / +0.034
   * - shift
     - +14.63 / +16.46 / +17.43
     - +0.125 / +0.112 / +0.034

The clock-gate enable, now buffered, meets its own wire, but one of its inputs does not: a pin swap on ``_32092_`` (``or4_1``) rerouted the net that ``place17068`` (``buf_16``) drives from ``u_part0/res_valid``, and it came back at 862 fF instead of 341 fF, with 5.23 ns of slew at the gate. That path misses by 0.500 ns; four bits of the accumulator's imaginary half (``sum_im[27]`` to ``[33]``), which T11's skew did not take (their slack was over 0.1 ns then), miss by up to 0.082 ns. 7 endpoints miss in all, TNS -0.82 ns. Antennas stay at zero, the drop at 1.008% (VDD) and 1.066% (VSS), 82 capacitance and 17 slew pins are over, port skew reads 0.749 ns, wire length 3.63 m, cell area 676,073 um2 (42,250 placed cells). ``record`` failed on the setup figure; ``--only parasitics,slack --record`` renewed it in ``runs/signoff.csv``. The layout check passes, and the scan flush passes on all 20 chains.

``--only lvs`` on T12's merged GDS ended with 10 of 11 items and the partition's in error. ``--only drc`` on it, with nothing else running, lost its front-end deck to the out-of-memory killer after 1 h 8 min at 19.5 GB beside the back-end deck's 15 GB (the density and well decks had finished), as the run on T11's GDS had beside the rounds, so the top's DRC still has no result.

T12 is the top's final database: it closes the antenna item and most of the drop that T9 left, at 0.31 ns more of setup miss on two more endpoints. Each round here routed some long net again, and each such net came back longer from the router through the spine's congested centre; the next step is to keep the long nets' wires through a round (no pin swaps on them, no new loads) and buffer them where they leave the spine, or to give the spine's centre more routing room at the floorplan.

.. image:: t12_top_final.png
   :alt: Routed top level after the hand-edit rounds, run T12
