P8: partition's third ECO round, buffering far loads (not kept)
================================================================

A third ECO round on P7's result, in the flow variant ``eco3`` (flow of ``e86edfa``, eight threads, beside the top's run T6), aimed at P7's open electrical and clock items. Two changes to ``flow/scripts/eco.tcl`` against P7's round: the loads of each net still over its slew or capacitance limit after ``repair_design`` that lie farther than 150 um from the driver get one ``buf_4`` halfway to their centre (``eco_split_far_loads``, since ``repair_design`` can't divide a net whose wire comes from the parasitics file), and the round's own buffers stay out of the row sweep, so that the clock-slew buffer survives its place over an SRAM and moves to the SRAM's edge.

Round
-----

The first try stopped in legalisation (``DPL-0036``, ``eco_clkbuf_053702``): the clock buffer, a ``buf_16``, found no room beside the SRAM because P7's decap filled the gaps and stayed locked. Decap put in by an earlier round now gives way within 20 um of each new or resized cell and is put back afterwards (``e86edfa``). The second try ran from 02:28 to 03:46::

   eco before:                   setup +0.030 ns, hold +0.050 ns
   eco split: 124 buffers
   eco after the far loads' buffers: setup +0.048 ns, hold -0.027 ns
   eco after setup repair:       setup +0.151 ns
   eco after hold repair:        setup +0.151 ns, hold +0.050 ns
   eco: 692 decap cells cleared near new cells
   eco: 127 new cells legalised, 2 moved over 50 um, the farthest 55.7 um
   eco: 4746 decap cells in wide gaps, 60278 um2
   eco: 272 nets to route again

The router went from 4,447 violations to none, then two antenna rounds (21 nets, then 1) to none.

Sign-off (stopped)
------------------

``signoff run`` on the result was stopped after its timing and electrical groups, since they decided the round::

   OPEN  electrical   25 of 28 items passed
   OPEN  slack        37 of 45 items passed

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
   * - func, mbist
     - -0.343 / +1.756 / +2.571
     - +0.148 / -0.061 / -0.170
   * - shift
     - +16.14 / +17.59 / +18.40
     - +0.148 / -0.062 / -0.170

Every slew item passed, and only one capacitance item stayed (``u_hest1.u_macro/A_DOUT[45]`` at 64.17 fF against 64 fF at the slow corner). But hold broke in the inverse engine (``u_inv_engine.e2_aligned[23]`` to ``u_inv_engine.g_lane[0].acc_sum[24]``, -0.170 ns at the fast corner): the kept clock buffer moved those registers' clock, and the round had seen its new net without a wire. Setup broke on an SRAM read path into the BIST (``u_hest1.u_macro/A_DOUT[40]`` through ``place45598`` and ``eco_split_4253620``, which still drove 322 fF, to ``u_mbist.read_data[40]``, -0.343 ns at slow).

Decision
--------

P7 stays the partition's last round: its misses are electrical only, P8's are timing. The make graph ends at the second round again (``d12acda``); the far-load buffering stays in ``eco.tcl`` behind ``ECO_SPLIT_BUFFER``, unused, and the sweep again takes out the clock buffer over the SRAM. A round that adds buffers on clock or long nets needs their wire load in the session, from an estimate of the new nets' routes, before it can repair around them.
