T15: the top meets timing, and P7b: TopMetal2 stripes in the partition
=====================================================================

T14b left one setup endpoint at -0.275 ns, the control clock's root at a fanout of 32, and flat timing 0.156 ns short of hold on the phase loop's held values, which the partition's view times met. The partition's own run stayed open on its TopMetal2 density, so the top's LVS could not take the partition as clean. T15 is three more ECO rounds on T14b's extraction, and P7b is P7's database streamed with TopMetal2 stripes.

T15: sizes, delay cells and the control clock's root
----------------------------------------------------

``make top-eco`` (rounds ``eco_size``, ``eco_size_func``, ``eco_size_shift``), with the edits of ``flow/xpic_top/eco_close.tcl`` ahead of the slow round's repairs:

- The cells on the worst paths that took over 0.4 ns to drive over 50 fF were sized up to the smallest size with five times the load in hand. On the one failing path these were ``_31250_`` (``nand2_1`` to ``nand2_2``, 0.928 ns into 105 fF), ``place16443`` (``buf_2`` to ``buf_4``, 183.7 fF), ``place15633`` (``buf_1`` to ``buf_4``, 0.983 ns into 186.1 fF) and two ``buf_1`` of the fanout tree of ``u_part2/out_valid``.
- Each of the phase loop's held values with under 0.3 ns of hold in the round's own timing and over 1 ns of setup got a ``dlygate4sd1_1`` beside its register (41 cells). Flat timing reads these endpoints 0.156 ns worse than the top does with the partition's view.
- The control clock's root buffer, which drove the 32 buffers of the next level, now drives four ``buf_16``, each at the centre of a group of eight, and its net was rebuilt under a new name so that no round times it with its old wire.
- Every other net over 100 fF stayed held as in T14b (1,662 nets with 5,675 cells).

The slow round routed 103 nets again (detailed route 7 minutes, 12 minutes for the round), the functional fast round added 19 hold buffers and routed 38 nets, and the shift round changed nothing. The final stages, GDS and filler took 25 minutes.

``signoff run signoff/xpic_top.toml --only function,logic,timing,layout,project``, after the partition's run on P7's GDS had ended::

   SIGNOFF FAIL xpic_top (not signed off): 25 passed; failed: record; open: ir, electrical, levels;
   not applicable: frozen, rebuilt, faults; not run: drc, lvs

``record`` failed on the setup figure alone, which ``--only parasitics,slack --record`` renewed in ``runs/signoff.csv``. A first run, beside P7b, had failed ``slack`` only because nothing failed under its pending row, which is removed.

.. list-table::
   :header-rows: 1

   * - Item
     - T14b
     - T15
   * - Setup, func and mbist, slow / typical / fast
     - -0.275 / +1.80 / +2.41 ns
     - +0.123 / +1.80 / +2.41 ns
   * - Hold, every mode, slow / typical / fast
     - +0.087 / +0.082 / +0.022 ns
     - +0.159 / +0.111 / +0.050 ns
   * - Control clock root's fanout
     - 32
     - 8 at most
   * - Capacitance pins, slow / typical / fast
     - 73 / 21 / 0
     - 74 / 21 / 0
   * - Port skew, ``clk``, slow
     - 0.472 ns
     - 0.478 ns (``clk_ctrl`` 0.010 ns)
   * - Flat timing, slow: setup / hold
     - -0.056 / -0.069 ns
     - +0.042 / +0.146 ns
   * - Flat timing, fast: setup / hold
     - +2.251 / +0.007 ns
     - +2.251 / +0.050 ns

``--only lvs`` on T15's merged GDS passed 10 of 11 items, with the partition's item in error as before (``nothing shows that this macro is clean``, since the partition's own run ends OPEN on ``TM2.c``). A first try beside three other runs was stopped by the out-of-memory killer. The own checks on P7 and T15: flat timing passes (table above), the clock check fails as before (insertion 6.400 / 2.808 ns, 2.83 to 3.76 ns inside a partition, skew 1.747 / 0.763 ns), the layout check passes (spares 88.81 um, channels 26.46 um, TopMetal2 6.50 um apart) and the scan flush passes all 20 chains.

The worst setup path is the phase loop's accumulator again (``take[0]`` to ``sum_re[26]``), and the output merge's ``return_data[60]`` meets its path. The clocks check passes, with the control clock's port registers within 0.010 ns of each other. The drop is unchanged (1.009% and 1.066%), and 74 drivers are over their capacitance limit at the slow corner. Cell area is 678,479 um2 (42,369 placed).

T15b: drivers sized for their capacitance limit (not kept)
----------------------------------------------------------

``make top-eco-size-cap`` takes T15's edits and also sizes each driver over its capacitance limit up to the smallest size with twice its load in hand (72 drivers, and a buffer after one register). Its slow round routed 249 nets again, and detailed route took 76 minutes to reach no violation, and 48 more in its diode rounds. Sign-off on its final database, beside T15's::

   SIGNOFF FAIL xpic_top (not signed off): 25 passed; failed: record; open: ir, electrical, levels;
   not applicable: frozen, rebuilt, faults; not run: drc, lvs

.. list-table::
   :header-rows: 1

   * - Item, slow corner
     - T15
     - T15b
   * - Setup / hold (fast)
     - +0.123 / +0.050 ns
     - +0.083 / +0.037 ns
   * - Capacitance pins
     - 74
     - 2 (worst 611.4 fF against 600 fF)
   * - Slew pins
     - 0
     - 32 (worst ``partition_antenna_1759/A`` 5.661 ns against 2.507 ns)
   * - Wire length
     - 3.645 m
     - 3.720 m

The sized drivers' nets came back longer through the spine's centre, as in T10, and the far ends of the nets to the partitions' inputs lost their edges. T15 stays the final top.

P7b: TopMetal2 stripes in the partition (not kept)
--------------------------------------------------

The partition's DRC fails on TopMetal2 at 0% against the kit's global 25% (``TM2.c``), a layer that the partition leaves to the top. P7b streamed P7's database with TopMetal2 stripes 7 um wide every 20 um, centred 11.41 um (VDD) and 31.41 um (VSS) above the partition's lower edge, which lie under the top's straps of the same supply (13.5 um on a 40 um pitch) in the upright rows and in the mirrored ones, 0.14 um inside them at the least. They cover 34.3% of the partition. ``signoff run signoff/xpic_part.toml`` on P7b passed ``drc`` (3 of 4 items, the fourth its stale pending row) and ``lvs`` (11 of 11), and ``--only drc,lvs`` passed both.

``--only lvs`` on T15's GDS merged with P7b then passed the partition's own item but failed ``macro/xpic_part``::

   fail macro/xpic_part: 364 faults at the macro's edge: a wire touches its inner TopMetal2 at
   (1143.34, 71.89), ...

The stripes are inner metal of the macro, since the abstract has no pin there. Drawn as supply pins of the partition, they would need cuts of their own to its TopMetal1 straps, and the top's cuts at the same crossings would have to go. A trial of the top's drop analysis with the stripes as pins of the abstract and the top's cuts over the partitions removed stopped on ``PSM-0069``: the analysis joins a macro only through cuts to its pins, not through metal that overlaps them. The stripes were taken out again, P7's GDS is the partition's, and the partition's ``TM2.c`` item stays open.

Drop analysis probes
--------------------

The sign-off drop analysis (``ir/VSS.tcl`` of the sign-off run, run again by hand on T14b's database) was changed in three ways, one at a time:

.. list-table::
   :header-rows: 1

   * - Change
     - VSS drop
   * - None (T14b)
     - 1.066%
   * - Every TopMetal1 strap of the partition's abstract widened from 2.2 to 16 um
     - 1.066%
   * - Each of the six taps 80 um along its strap and the strap's full 13.5 um, instead of 20 x 10 um
     - 1.00%
   * - Each tap 150 um along its strap
     - 0.96%

The analysis carries no current along a partition's straps, so all of it runs through the top's TopMetal2 into the spine and along the spine's TopMetal1 straps to the taps. The taps keep their size, which the statement of work does not fix.

The top's DRC in place of sign-off's
------------------------------------

The command's DRC at the top starts its four decks at once and does not fit this machine's 47 GB (runs T8 to T14b). ``scripts/top_drc.py`` (``make drc-top``) runs the kit's main deck alone, in its own 500 um tiles, on the top's merged GDS with each partition kept only as its TopMetal1, TopVia2 and TopMetal2, where the top's grid lands on it. The partition's inside is its own run's. On T15's GDS it found no marker in 1,114 s at eight threads, at 4.2 GB; on T14b's it found none either, in 67 minutes at two threads. ``tests/drc`` shows it failing on a Metal2 gap of 0.1 um (``M2.b``) and on a partition stripe 1 um from a top strap (``TM2.b``), and passing over a sliver of Activ inside a partition, which the unthinned deck reports (``Act.a``). The kit's density deck over the whole merged die, run alone in its own hierarchical mode, had not ended after 50 minutes and was stopped, so the top's density stays unchecked.

The partition on P7's GDS
-------------------------

With P7b's stripes taken out, ``signoff run signoff/xpic_part.toml`` ran twice more on P7's GDS. In the first, a command that stopped the density trial above also stopped the partition's density deck (``run`` in error under the ``drc`` pending row), and the top's sign-off run on T15 read that run's OPEN verdict. The second ran alone and ended::

   SIGNOFF OPEN xpic_part (not signed off): 25 passed; open: size, drc, clocks, electrical; not
   applicable: frozen, rebuilt, levels, goals, faults

with ``TM2.c`` the one DRC item, setup +0.030 ns and hold +0.007 ns, as P7.
