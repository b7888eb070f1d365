Design review
=============

The implementation plan was reviewed against the statement of work before any design work. Each finding below gives a failing case, its severity, the fix now in the specification, and the test or run that covers it. Bench runs are named by their plusargs (``+test=NAME``) in ``tb/xpic_tb.sv``. Layout runs are recorded in ``runs/``.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With one correction register per partition, partition 3 reads symbol n in cycles 1,024 to 1,279 while the correction of symbol n+1 arrives near cycle 1,070, so about 200 bins (global 820 to 1,023) are derotated with the next symbol's phase.
     - serious
     - Each partition holds two corrections, one for each receive-buffer half. The spine sends every correction with its half, and the equalizer selects by the half it reads.
     - Bench run ``phase_step``, which checks bins 768 to 1,023 of the symbol after a phase step.
   * - 2
     - The equalizer holds the weight SRAMs for 256 of every 1,024 cycles. With a single result register the refresh took 2.97 symbols at six multipliers, 4.4 at four and 2.2 at eight. Interpolator writes in a separate window would cost a second 256 cycles.
     - serious
     - The interpolator writes the estimate SRAMs right after a symbol's pilots, which at full rate falls in the same window as the equalizer's burst. The inverse engine prefetches estimates and computes into a result queue while blocked. The specification derives the queue depths and the refresh time with blocked cycles included.
     - Bench run ``workload`` reads the measured pass time from the REFRESH register and fails above 3,072 cycles.
   * - 3
     - Pilots and residuals were taken before any derotation, so the loop never saw its own output. A steady offset of 1 degree per symbol left a constant 7 degree residual and the integrator passed 360 degrees in about 70 symbols. With noise alone it wandered without bound.
     - serious
     - Pilot estimates are derotated by a predicted phase before smoothing, and the residual is formed from those derotated estimates. The loop update adds the prediction back, so the filter sees only the remaining error. The specification states the loop delay and the stable gains.
     - Bench runs ``freq_offset`` (converges, accumulator bounded over 50 symbols) and ``noise_only``. Model checks in ``model/test_model.py``.
   * - 4
     - Reads of symbol n were tied to the writes of symbol n+1, so a symbol was never output when the input stopped after it. A gap put reads and writes on one single-port SRAM in one cycle, and a short symbol never got a correction.
     - serious
     - The receive-buffer port is arbitrated cycle by cycle with writes first, and the spine never grants a read to a partition in a cycle where it sends that partition a bin. Reads start once the symbol's correction exists and the previous partition's part has been granted. A symbol closes at bin 1,023 or at the next ``in_sos`` and always gets a correction. A short symbol sets a sticky error bit.
     - Bench run ``irregular`` (gaps, stop after a symbol, short symbol) and ``backpressure``.
   * - 5
     - The 64-bit buffer word has no room for the pilot flag that must leave with its bin about 1,280 cycles later.
     - minor
     - The pilot pattern is configured and identical in every band. ``in_pilot`` is checked against it and ``out_pilot`` is regenerated from it.
     - Bench run ``irregular`` (wrong pilot flag sets the error bit, output flags follow the pattern).
   * - 6
     - ``out_ready`` reached the partitions about three cycles late with a dozen bins in flight, so holding reads alone dropped bins.
     - minor
     - An output queue in the merger is sized by the counted round trip. Read grants are issued only while the queue has room for every bin in flight.
     - Bench run ``backpressure`` (random and long holds, every bin leaves once and in order).
   * - 7
     - The SRAM datasheet forbids any access in the cycle before and after ``A_BIST_EN`` changes. BIST started during traffic, ``rst_n`` during a run and ``wsp_rst_n`` mid-step all broke this. STA has no arc on ``A_BIST_EN``.
     - serious
     - A handover sequencer in each partition holds the functional side idle before raising ``A_BIST_EN`` and drops ``A_BIST_MEN`` and then ``A_BIST_EN`` before releasing it. The datapath restarts as after ``rst_n``.
     - Bench run ``bist`` (started during traffic, interrupted by ``wsp_rst_n``, ``rst_n`` during a run). An assertion in ``mbist`` checks the idle cycles.
   * - 8
     - Resets asserted asynchronously changed port and configuration registers between clock edges while a neighbouring domain sampled them, and cut a control clock pulse short.
     - serious
     - Every reset port is sampled by a synchronizer on ``clk``. The control registers and the control clock's enable share one synchronizer.
     - Bench run ``resets`` (each reset alone in mid-traffic at its minimum length with an access in the first cycle after it, all together, from a random start, and in each cycle of a transfer between the two clocks).
   * - 9
     - BIST in all partitions at once accessed all 20 SRAMs every cycle, about 2.5 times the SRAM current of the signed-off workload.
     - minor
     - Each partition's engine tests its five SRAMs one after another.
     - Bench run ``bist``. The activity of the BIST run on the final netlist is not yet taken.
   * - 10
     - The C-shaped macro arrangement did not fit the partition outline, left 11.5 um gaps over the pins of each 256x48 and gave 47.6% utilization in a 67% full spine.
     - serious
     - Estimate and weight rows lie along the die and channel edges, flush with the outer side, and the receive buffer lies flat against the outer side at mid-height. The partition outline comes from the first synthesis at 52%.
     - ``scripts/check_floorplan.py`` in CI, the first placement of the partition in ``runs/``, and ``scripts/check_layout.py`` on the routed partition of run P3 (utilization 51.22%, pins and macros in place), of run P6, rebuilt from a clean build (51.38%), and of run P7 after its second ECO round (51.41%, fill and decap aside).
   * - 11
     - A divider flop, test multiplexer and own tree put the control registers about 1.45 ns after the spine's tree, over the 0.7 ns skew limit on timed paths between the clocks.
     - serious
     - ``clk_ctrl`` comes from a clock gate on ``clk`` enabled every other cycle, an ordinary gated branch that the tree balances.
     - ``scripts/flat_timing.py clocks`` on the routed runs P3 and T3, on P7 and T6 (skew 1.510 ns at the slow corner, 0.708 ns at the fast), on P7 and T9 after the top's ECO rounds (1.524 ns and 0.718 ns; the control registers at 5.56 to 5.67 ns), on P7 and T12 (1.710 ns and 0.753 ns, the accumulator's delayed registers the latest; the control registers at 5.57 to 5.68 ns), on P7 and T14b (1.751 ns and 0.767 ns; the control registers at 5.57 to 5.69 ns), on P7 and T15 (1.747 ns and 0.763 ns), and on P10 and on P12 with T15 (1.748 ns and 0.763 ns). In T15, whose control clock root drives four buffers where it drove 32, the control registers arrive at 5.55 to 5.57 ns at the slow corner, within the spine's spread of 4.79 to 6.40 ns, but the flat skew is 1.75 ns against 0.7 ns (gated branches and the partition's depth), so the finding's limit is still missed.
   * - 12
     - ``A_DIN`` and ``A_ADDR`` need 0.9 to 1.1 ns of hold at the slow corner against 0.35 ns clock-to-output, so clock skew alone cannot cover it.
     - minor
     - About 620 hold delay cells per partition are in the area estimate, and any SRAM pre-skew stays within 0.7 ns.
     - Sign-off hold of the routed partition after its ECO round (run P4): +0.102, +0.054 and +0.004 ns at the slow, typical and fast corners. The tree's repair in P3 inserted 2,795 hold buffers, nearly all on SRAM inputs.
   * - 13
     - A 130 um spare grid leaves 8 um of margin at best, and clusters pushed out of SRAM halos leave cells beyond 100 um.
     - minor
     - The spare grid pitch is at most 100 um.
     - ``scripts/check_layout.py`` on the routed runs P3 and T3: every cell lies within 99.81 um of a complete spare cluster in the partition and within 85.17 um at the top.

Second review
-------------

A second reading of the plan raised three further cases.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - With the latest correction latched at a symbol's start, a phase advancing 0.1 rad per symbol left 0.2 rad in the pilot estimates while the residual was taken against another correction, so the loop moved away from the right phase, and results depended on input gaps.
     - serious
     - One predicted phase per symbol, always from the loop state of symbol n-2 advanced by twice its frequency term, derotates the pilot estimates, and so the residual. The correction is the prediction from symbol n-1 plus the filtered error. No value depends on input timing.
     - Bench run ``freq_offset`` and the model check of a 0.1 rad ramp with and without input gaps.
   * - 15
     - Port budgets had no stated clock reference, although port registers are clocked up to 5.1 ns after the clock pin. Neighbours clocked straight from the clock generator would fail setup and hold.
     - serious
     - Port budgets count from the mean clock arrival at the block's port registers. The integration notes publish that latency for each corner, and neighbouring port registers must be balanced to it.
     - Constraints use ``at_mean_arrival``. The integration notes (Clocks) give the mean port-register arrival of the routed top, 5.27 ns at the slow corner (run T4), and the flat insertion of runs P3 and T3.
   * - 16
     - Nothing said what leaves the block for symbols sent before the first weights exist, or what the smoother and phase loop do before the first estimate.
     - minor
     - The first estimate of each pilot loads the smoother directly, the loop takes a zero error while no residual exists, and output data is zero until the partition's first complete weight pass.
     - Bench run ``workload`` (start-up symbols checked as zero or exact) and the model check of the start-up window.

Review of changes during implementation
---------------------------------------

Three changes to the plan were made while the RTL was written. Each was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - The plan stops the control clock while its own domain is in reset. The control registers reset synchronously, so with the clock stopped the reset never reaches them, and a request held through the reset sees old register values.
     - serious
     - While the control domain is in reset the clock gate is held open, so ``clk_ctrl`` runs at the ``clk`` rate and ``ctrl_phase`` reads 1. The AXI handshake outputs are cleared from the first synchronizer stage, so no transfer is taken in the first reset cycle.
     - Bench run ``resets`` (control reset in each cycle of a transfer, access in the first cycle after it) and the unit bench ``tests/unit/axi_csr_tb.sv``.
   * - 18
     - A core reset of two cycles left ``in_ready`` high in the first cycle after its release, because the reset reaches ``in_ready`` through two synchronizer stages and one register. A bin offered there was accepted and then cleared, so its symbol was lost and ``sos_err`` was set.
     - serious
     - The minimum length of ``rst_n`` is three cycles. ``in_ready`` is then low from the third cycle of the reset until the fourth cycle after its release, and beats accepted before the reset takes effect are discarded as the interface states.
     - Bench run ``resets`` at the minimum length with a bin in the first cycle after the release.
   * - 19
     - The plan sizes a partition at 18,000 cells. At one bin per cycle the equalizer alone needs 24 multiplies (derotation and the 2x2 weights), and the smoothed pilot state holds 5,120 bits, so the partition synthesizes above 60,000 cells at any multiplier count. The die grows with it.
     - serious
     - ``INV_MULTS`` is set to 4, the value nearest the plan, and the inverse engine's registers were cut by half. The remaining excess is listed against the cell limits with its cause. Moving the derotation into the spine, where one derotator serves the four partitions in turn, and narrowing the pilot state are the next reductions.
     - Synthesis records in ``runs/`` and the pending list in ``signoff/pending``.

Faults found in the layout
--------------------------

The first run of the command's DRC over the whole merged top (run T15 with P7's partition) found two faults of the floorplan that neither level's own checks had shown (20, 21). The third (22) lay in how the partition's timing views were written, which the command's guide on closing names ('signoff help levels', 'closing').

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - The floorplan sets the two 256x48 SRAMs of each row side by side. In the kit's layout their Metal1 ends 0.06 um inside the outline, so across the shared edge it stands 0.12 um apart against 0.18 um (``M1.b``, 202 markers a partition), and their Metal3 and NWell meet there. The partition's own run holds the kit's SRAMs as black boxes and does not see it.
     - serious
     - Run P11 moves the eastern SRAM of each pair 1.92 um east, with the Via4 arrays of its macro grid, and routes its nets again (``flow/xpic_part/eco_sram_gap.tcl``); run P12 buffers the two SRAM outputs that the new routes took over their capacitance limit. 1.92 um is four Metal2 tracks and wider than the 1.8 um that ``NW.b1`` asks between NWells.
     - The command's DRC on the top's merged GDS with P12's partition (run T15 with P12, 3 h 6 min): no ``M1.b`` marker.
   * - 21
     - The partition's abstract obstructs every layer only from 3.15 um inside its southern and northern edges, and the top routes and fills in the strips outside that. The partition's drawn Metal2 and Metal3 filler reached 1 um from its edges, so the top's wires came within 0.42 um of it (``M2Fil.c``, ``M3Fil.c``) and the top's filler merged with it into shapes wider than 5 um (``M2Fil.a2``, ``M3Fil.a2``).
     - serious
     - The partition's Metal2 and Metal3 filler keeps 3.7 um from its edges (``flow/scripts/gds_fill.py``, ``metal_edge``, from run P11).
     - The command's DRC on the top's merged GDS with P12's partition (run T15 with P12): no ``M2Fil`` or ``M3Fil`` marker. A layout query outside the repository's checks counted, on the top's GDS, 2,348 Metal2 filler shapes of the top touching the partitions' and 504 Metal3 filler shapes of the partitions within 0.42 um of the top's wires with P10's partition, and none of either with P11's.
   * - 22
     - The partition's timing views were written from its final constraints, which set an ``sg13g2_buf_4`` to drive every input, the clock included, and the timing model counted that cell into every arc: clock to output 0.282 ns late at the slow corner (0.093 ns at the fast), hold at the inputs 0.252 ns too strict and setup 0.248 ns too easy. The top then read setup into the partitions as easier than it is.
     - moderate
     - The views come from the final database under the stem ``6_views``, whose constraints are the final ones without ``set_driving_cell`` (``make part-abstract``, from P12's views on).
     - ``signoff run --only timing`` on T15 with P12's new views: setup unchanged (+0.123 ns), hold at the slow corner +0.036 ns on the partitions' outputs against +0.159 ns with the old views; flat timing across the hierarchy, which reads no view, passes with +0.146 ns there.
