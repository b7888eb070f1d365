Dunlin-XPIC specification
=========================

Dunlin-XPIC separates the two polarizations of a dual-polarization OFDM receiver. It takes FFT output at one bin per cycle, estimates the 2x2 channel of every active bin from pilot pairs, computes MMSE separation weights, removes the common phase error of each symbol and returns the separated bins in the input's format. It is built in IHP SG13G2 for 120 MHz as a hierarchy of two levels. The top level ``xpic_top`` holds the shared logic in a central spine. Four copies of one hardened partition ``xpic_part`` (instances ``u_part0`` to ``u_part3``) each process a band of 256 bins and hold five SRAMs.

The requirements are those of the Dunlin-XPIC statement of work. Ports and registers are specified in the Dunlin-XPIC interface specification. A cycle is one ``clk`` period. A signal is high in cycle n when its flop holds 1 between the edge that starts cycle n and the edge that ends it.

Data flow
---------

A symbol is 1,024 bins in ascending order with ``in_sos`` on bin 0. The input port registers each bin at its pins and passes it through a two-entry skid buffer to the splitter. The spine keeps its own bin counter. The splitter deals bin b to partition k = b / 256 with the local index b mod 256, so each partition receives its part of a symbol as a burst of 256 bins at one bin per cycle.

The pilot estimator takes the same stream. Pilot pairs sit at fixed local positions that repeat in every band. For each pair it forms the 2x2 estimate, derotates it by the phase predicted for the symbol and sends it to the owning partition on ``pe_``. The partition smooths each pilot's estimate over symbols, correlates every new estimate with the smoothed one and sends the sum of these residuals to the spine once per symbol. The phase loop in the spine adds the residuals of the four partitions, extracts the angle, filters it and returns one correction (cosine and sine) per symbol to every partition on ``cpe_``.

After a symbol's last pilot the partition interpolates the smoothed estimates across its band and writes one estimate per bin into the estimate SRAMs. The inverse engine turns estimates into MMSE weights and writes them into the weight SRAMs. It runs in passes over the 256 bins and starts a new pass whenever the estimates have been rewritten since the last pass started.

Received bins wait in the partition's 512x64 receive buffer, one half per symbol, until their symbol's correction exists. The output merger in the spine then grants reads to the partitions in symbol order and bin order. The equalizer reads each bin with its weights, derotates it by the correction of its buffer half, applies the weights and returns it. The merger queues the returned bins and drives the east edge with ``out_bin`` and ``out_sos`` regenerated from the order and ``out_pilot`` regenerated from the pilot pattern.

Symbol handling
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Handling
   * - ``in_sos`` on an accepted bin
     - Opens a symbol at bin 0 and copies the configuration registers into the active set. An open symbol is first closed as a short symbol.
   * - Bin 1,023 accepted
     - Closes the symbol.
   * - ``in_sos`` before bin 1,023
     - Closes the open symbol as short, sets ``short_err`` and opens the next symbol with this bin. Partitions that the short symbol never reached receive ``in_close`` and close a part of zero bins.
   * - Bin accepted with no open symbol
     - Discarded, sets ``sos_err``. This applies after reset and after a symbol closed at bin 1,023 that is not followed by ``in_sos``.
   * - ``in_bin`` differs from the counter
     - Sets ``bin_err``. The bin is used at the counter's position.
   * - ``in_pilot`` differs from the pattern
     - Sets ``pilot_err``. The pattern alone decides which bins are pilots.

Every closed symbol gets a correction and leaves in full, also when the input stops after it. A symbol that never closes (the input stops inside it) stays in the buffer until the next ``in_sos``.

The input is stalled only for the reasons listed in Spine pipeline. With ``out_ready`` high the block accepts one bin per cycle indefinitely.

Pilot pattern
~~~~~~~~~~~~~

The pattern is configured by period P (8, 16 or 32) and offset O (0 to P-2). Pilot pair j (j = 0 to L-1, L = 256/P) occupies local bins a = O + jP and b = a + 1, so a band holds 64, 32 or 16 pilot bins. The known pilot sign p_j comes from a 7-bit LFSR started at 0x7F and restarted in every band:

.. code-block:: text

   bit = ((s >> 6) ^ (s >> 5)) & 1
   s   = ((s << 1) | bit) & 0x7F
   p_j = 1 - 2 * bit

The transmitter sends p_j on both bins of a pair in the H polarization, and p_j on bin a and -p_j on bin b in the V polarization, so the two columns of the channel separate by sum and difference.

Configuration timing
~~~~~~~~~~~~~~~~~~~~

The input port copies every configuration register into an active set at the edge where it takes bin 0 of a symbol. Every unit uses the active set of the symbol it is processing. The pattern, ``smooth_shift``, ``out_shift`` and the loop gains ``kp_shift`` and ``ki_shift`` therefore change exactly at a symbol boundary, and the loop update of symbol n uses the gains of symbol n. ``noise`` and ``wt_shift`` are taken by the inverse engine at the start of each pass from its partition's latest active set, so they apply from the next weight pass. The exact acceptance rule at the port is given in the interface specification.

Spine pipeline
--------------

A bin moves through the spine in four registers. At full rate every stage passes one bin per cycle and never holds one.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Stage
     - Cycle
     - Content
   * - transfer
     - t
     - ``in_valid`` and ``in_ready`` high at the pins
   * - pin registers
     - t+1
     - bin and flags, taken by the input port when the skid buffer is empty
   * - hold
     - t+2
     - the accepted bin with its counter position, which leaves in the next cycle unless it is the first bin of a band and its partition has no credit
   * - deal
     - t+3
     - ``in_valid`` and ``in_close`` per partition with the bin and its global index
   * - partition ports
     - t+4
     - ``in_`` and ``cfg_`` ports of every partition, and the same stream into the pilot estimator

``in_ready`` is a register, so the input port keeps a two-entry skid buffer behind the pin registers. ``in_ready`` for the next cycle is set when the skid buffer, after this cycle's take and push, holds at most one entry counting a bin transferred in this cycle. With one take per cycle the buffer stays empty and ``in_ready`` stays high. When the take stops, at most two bins arrive after ``in_ready`` falls, and both fit.

Every partition receives ``in_close`` exactly once per symbol. It comes with the bin at local index 255, or with the last bin of a short symbol when that bin is still in the hold register as the closing ``in_sos`` is taken. It comes alone, in the cycle in which the closing ``in_sos`` is taken, for a partition whose last bin of the short symbol had already left the hold register and for every partition that the short symbol never reached. The active set travels with bin 0 through the hold and deal stages and reaches the ``cfg_`` ports in the cycle in which bin 0 reaches partition 0, so every event of the previous symbol still meets its own set.

.. list-table:: Error events, for a bin taken by the input port in cycle u
   :header-rows: 1

   * - Bit
     - Cause
     - Pulse
   * - ``pilot_err``
     - ``in_pilot`` differs from the active pattern at the local index
     - cycle u+2
   * - ``short_err``
     - ``in_sos`` taken while a symbol is open
     - cycle u+1
   * - ``bin_err``
     - ``in_bin`` differs from the position
     - cycle u+1
   * - ``sos_err``
     - bin discarded with no open symbol
     - cycle u+1

The splitter keeps one credit per receive-buffer half of each partition, 2 after reset. A credit is spent at the partition's first event of a symbol, its bin at local index 0 or a close without bins, and returns with each ``in_free`` pulse. A first bin waits in the hold register until its partition has a credit, and the input port takes no bin while the hold register cannot empty. A closing ``in_sos`` is taken only when every partition that needs a close without bins has a credit.

The output merger records each part's size and pilot pattern at its close, in a two-entry queue per partition. It walks the parts in order, partition 0 to 3 of symbol n and then partition 0 of symbol n+1, and grants the current part one bin per cycle while

* a correction has been sent that no completed symbol has used,
* the part is closed,
* a queue slot is free for the grant, counting every bin in flight,
* the deal stage holds no bin for the same partition, so ``out_req`` and ``in_valid`` are never high for one partition in the same cycle.

``out_done`` follows in the cycle after the part's last ``out_req``, and a part of zero bins gets ``out_done`` alone and costs one cycle. A grant decided in cycle g reaches the partition port in cycle g+1, and the first grant of a part reaches the port at least 2 cycles after the ``cpe_valid`` and the ``in_close`` that allowed it.

.. list-table:: Input stall conditions
   :header-rows: 1
   :widths: 30 70

   * - Reason
     - Condition
   * - core reset
     - the synchronized ``rst_n`` is low, and one cycle after it
   * - BIST
     - the cycle of a start pulse that is taken (the synchronized ``wsp_rst_n`` high in the same cycle), the 7 cycles after it, and while any partition's ``bist_busy`` is high, each seen one cycle late
   * - no credit for a first bin
     - the hold register holds local bin 0 of partition k and partition k has no credit
   * - no credit for a close without bins
     - the head is a closing ``in_sos`` and a partition that the short symbol never reached has no credit
   * - no prediction
     - the head is bin 0 of symbol 2 or later and its prediction is not yet computed, or a previous bin 0 has not yet reached the phase loop, which only short symbols cause

At full rate, take cycle 1,024n as the cycle in which bin 0 of symbol n reaches partition 0. Partition k receives symbol n+1 in cycles 1,024(n+1)+256k to 1,024(n+1)+256k+255, when it cannot be granted. The correction of symbol n is sent about 60 cycles after its bin 1,023 (pilot estimate, residual and loop), near cycle 1,024n+1,090. Partition 0 is then granted symbol n in cycles 1,024(n+1)+256 to 1,024(n+1)+511 and partition k in the 256 cycles after partition k-1, exactly while partition k+1 receives symbol n+1. The grants of one symbol take 1,024 consecutive cycles, so the output queue sees one return per cycle. Partition k releases the half of symbol n near cycle 1,024(n+1)+256k+512, about 500 cycles before symbol n+2 needs it, and the prediction of symbol n exists about 900 cycles before it is needed, so neither stalls the input. In the spine's unit bench 20 symbols are taken in 20,480 consecutive cycles and leave in 20,480 consecutive cycles, 1,300 cycles after the input.

Bins leave in the order in which they were taken. The input is dealt in order, each receive buffer keeps the order within its part, the merger grants parts in order, returns keep grant order and the queue is first in, first out.

Units
-----

.. list-table:: Spine
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``input_port``
     - pin registers, skid buffer, bin counter, symbol open and close, error checks, active set
   * - ``splitter``
     - deals bins and closes to the partitions, keeps one credit per free receive-buffer half
   * - ``pilot_est``
     - pilot pair estimate and derotation by the prediction
   * - ``phase_loop``
     - residual sum, CORDIC vectoring, loop filter, CORDIC rotation for the correction and the prediction
   * - ``output_merge``
     - read grants in symbol order, output queue, east pin registers, SYMBOLS counter
   * - ``refresh_monitor``
     - REFRESH register
   * - ``spine_reset``
     - holds the intake and the datapath around a BIST run
   * - ``ctrl_clock``, ``axi_csr``
     - control clock, AXI4-Lite slave and registers
   * - ``wsp_wrapper``
     - IEEE 1500-style test wrapper

.. list-table:: Partition
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``rx_write``
     - receive-buffer writes, buffer half of each symbol, configuration per half, ``in_free``
   * - ``smoother``
     - pilot state and recursive average
   * - ``pilot_res``
     - residual of each pilot against its smoothed state, one sum per symbol
   * - ``interp``
     - linear interpolation across the band into the estimate SRAMs
   * - ``inv_engine``
     - 2x2 complex MMSE inverse with ``INV_MULTS`` multipliers into the weight SRAMs
   * - ``equalizer``
     - derotation and weighting of granted bins
   * - ``mbist``
     - March C- engine and handover sequencer for the five SRAMs

.. list-table:: Partition SRAMs
   :header-rows: 1
   :widths: 22 38 8 32

   * - Instance
     - Macro
     - Count
     - Contents
   * - ``u_hest0``, ``u_hest1``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 2
     - estimate per bin, 2x2 complex at 12 bits
   * - ``u_wt0``, ``u_wt1``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 2
     - weights per bin, 2x2 complex at 12 bits
   * - ``u_rxbuf``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 1
     - received bins, two halves of 256

Each SRAM sits behind a wrapper (``sram_256x48``, ``sram_512x64``) that ties ``A_DLY`` to 1 and the bit masks high. Read data goes into a register beside the macro in the cycle after the access.

Arithmetic
----------

All shifts are arithmetic (floor). ``sat16`` and ``sat12`` clamp to the signed range. Complex values are (re, im) pairs. E_rc and h_rc name the channel from sent polarization c to received polarization r. The Python functions in ``model/xpic`` are bit-exact to the RTL and are the reference for every formula below.

Pilot estimate
~~~~~~~~~~~~~~

For pair j with received samples r_a and r_b of polarization i (0 for H, 1 for V) and sign p = p_j, separately for the real and imaginary parts in at least 18 bits:

.. code-block:: text

   E_i0 = sat16((p * (r_a,i + r_b,i)) >>> 1)
   E_i1 = sat16((p * (r_a,i - r_b,i)) >>> 1)

Each element is then derotated by the prediction theta_n of its symbol, with cos and sin in Q1.14:

.. code-block:: text

   E'_re = sat16((E_re * cos + E_im * sin) >>> 14)
   E'_im = sat16((E_im * cos - E_re * sin) >>> 14)

``pe_data`` carries E'_00, E'_10, E'_01 and E'_11 in bits [31:0] to [127:96], each as {im, re}.

The estimator samples the pattern and the prediction with bin 0 of each symbol, holds sample a until bin b and puts the complete pair into a queue of two entries. A pair whose bin b never arrives, because the symbol ends after bin a, gives no estimate. Two 16 x 17 multipliers derotate a pair in 6 cycles, E00 and E10 first, then E01 and E11. Each element takes three products, cos (E_re + E_im), E_re (-sin - cos) and E_im (cos - sin), which give both sums exactly, and passes a sum and saturation stage, an operand stage, a product stage and a final sum, shift and saturation stage. From bin b at the estimator to ``pe_valid`` takes 11 cycles, or up to 15 for a pair that waits behind another. Pairs of one symbol are at least 8 bins apart, so two pairs come close only across the start of a short symbol, and one waiting entry is enough. A band closes after its bin 255, or at the next bin 0 while it is still open. Its close follows every pair before it, and ``pe_close`` is asserted at least one cycle after the band's last ``pe_valid``, also for a band without pilots.

Smoother and residual
~~~~~~~~~~~~~~~~~~~~~

Each partition keeps, for every pilot j (j < 32), eight 20-bit values S_j (the estimate times 16) and a valid flag. The core reset clears them. For an estimate of pilot j with shift k = ``smooth_shift``:

* If S_j is valid, the residual sum of the symbol gains conj(S12) * E12 summed over the four elements, where S12 = S_j >>> 8 and E12 = E' >>> 4 (12 bits each), using S_j before the update. Then S_j = S_j + ((16 * E' - S_j) >>> k).
* Otherwise S_j = 16 * E' and S_j becomes valid, with no residual.

The residual sums rho_re and rho_im are 32 bits and wrap. They are cleared at each symbol start. After the symbol's last estimate (``pe_close``) the partition sends ``res_data`` = {rho_im, rho_re} with ``res_valid``, once per symbol and also when zero. The first estimate of every pilot after reset therefore loads the state and the loop receives no residual until estimates exist.

The partition takes each estimate in two beats of two elements. A beat reads its two elements of S_j, adds their residual when S_j is valid and forms the updated elements, and the whole entry is written back after the second beat, 4 cycles after ``pe_valid`` at the port. ``pe_close`` travels in the slot of a second beat, so a symbol's residual holds exactly the estimates that arrived no later than its close, and ``res_valid`` reaches the port 7 cycles after ``pe_close``. Estimates must be at least 2 cycles apart, which holds because two pairs never share a bin. The 32 states (5,120 flops) have no reset, because a state whose valid flag is clear is never used and reads as zero at the interpolator.

Interpolation
~~~~~~~~~~~~~

After ``pe_close`` the interpolator writes every local bin l = 0 to 255, one bin per cycle, from the states of the closed symbol. A pilot that was never received reads as zero. For each of the eight values, with S16_j = S_j >>> 4:

.. code-block:: text

   j = clamp(floor((l - O) / P), 0, L - 2)
   t = l - (O + j * P)
   v = S16_j + (((S16_j+1 - S16_j) * t) >>> log2(P))
   h = sat12(v >>> 4)

Bins outside the first and last pair are extrapolated from the nearest two pilots. The interpolator starts 4 cycles after ``pe_close`` at the port, once the close has passed the smoother, the symbol's last state write is done and the previous interpolation has finished. It reads states 0 and 1, forms -O times the slope in five shift-and-subtract steps and then writes one bin per cycle, adding the slope from bin to bin, so it needs no multiplier. At the end of each segment it reads the next state. The last write comes 264 cycles after the start and ``est_written`` one cycle later. ``hest0[l]`` holds {h10, h00} and ``hest1[l]`` holds {h11, h01}, each complex as {im, re} with the real part of h00 in [11:0].

MMSE weights
~~~~~~~~~~~~

The inverse engine computes W = (H^H H + s2 I)^-1 H^H for each bin from its 12-bit estimate, with s2 = ``noise`` in units of the 12-bit estimate squared. For a 2x2 matrix, with d = h00 h11 - h01 h10 and p the sum of the squared magnitudes of the four entries, this equals

.. code-block:: text

   W = (conj(d) adj(H) + s2 H^H) / (|d|^2 + s2 (p + s2))

which needs no matrix inverse. The engine evaluates it with block normalisation, so that every product is at most 18 x 18 bits signed.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Step
     - Operation
     - Result
   * - 1
     - d (4 products for each part) and p (8 squares)
     - d 26 bits signed, p 26 bits
   * - 2
     - k is the smallest shift that puts both parts of d >> k in [-2^17, 2^17), dn = d >> k. With q = p + s2, kq is the smallest shift that puts q >> kq below 2^17, qn = q >> kq.
     - dn 18 bits, qn 17 bits
   * - 3
     - e1 = abs(dn)^2, e2 = s2 qn
     - 36 and 33 bits
   * - 4
     - D = e1 + e2 shifted left by kq - 2k (right when negative), the denominator divided by 2^2k
     - 43 bits
   * - 5
     - L is the position of the leading one of D, and the mantissa m is D scaled into [2^16, 2^17)
     - m 17 bits
   * - 6
     - reciprocal R of m (below), R = 0 when D = 0
     - 17 bits
   * - 7
     - u = conj(dn) R, v = (s2 R) >> k
     - 36 bits signed
   * - 8
     - j is the smallest shift that puts u >> j and v >> j in [-2^17, 2^17), un = u >> j, vn = v >> j
     - 18 bits signed
   * - 9
     - W00 = un h11 + vn conj(h00), W01 = -un h01 + vn conj(h10), W10 = -un h10 + vn conj(h01), W11 = un h00 + vn conj(h11), three products per real output
     - 31 bits signed
   * - 10
     - shift right by 17 + L + k - j - wt_shift, clamped to [-12, 31], rounding half up, then saturate to 12 bits
     - 12 bits signed

The reciprocal is one Newton step from a seed table of 128 entries, seed(i) = floor(2^33 / (2^16 + 512 i + 256)), indexed by m[15:9]. With x0 = seed(m[15:9]) and e = (2^33 - m x0) >> 9, R = min(x0 + ((x0 e) >> 24), 2^17 - 1), which lies within 3 units of 2^33 / m for every mantissa. A singular H with s2 = 0, and H = 0, give W = 0. Against a floating-point solution the weights that are not saturated are within 0.6 LSB, except where the two terms of step 9 nearly cancel, which needs entries of H below about 4 together with a large noise power (up to 3 LSB).

A bin takes 48 products in 23 groups: 8 pairs for d and p, 3 products for e1 and e2, 2 for the Newton step, 3 for u and v and 8 triples for the weights. The engine starts one bin per frame of II = ceil(48 / ``INV_MULTS``) cycles. Each multiplier is a lane with a radix-4 Booth tree that also takes the lane's carry-save accumulator, and each group occupies fixed consecutive slots of one lane in every frame, placed first-fit. The first ceil(8 / II) lanes are 18 x 18 bits wide and carry the products from e1 to v, and the others are 18 x 12 bits and carry d, p and the weights. ``wt0[l]`` holds {w01, w00} and ``wt1[l]`` holds {w11, w10}. Row 0 forms the H output and row 1 the V output.

A pass starts when the engine is idle and ``est_written`` has set its dirty flag since the last pass started. It latches ``noise`` and ``wt_shift`` for the whole pass, reads and writes bins 0 to 255 in order, and pulses ``pass_done`` after the write of bin 255. ``wt_valid`` is set by the first ``pass_done`` after reset. Estimates written during a pass set the flag again, so another pass follows at once.

Equalizer
~~~~~~~~~

For a bin r read from the buffer (16-bit complex per polarization) and the correction (cos, sin) of its half:

.. code-block:: text

   r'_re = (r_re * cos + r_im * sin) >>> 14      (18 bits, no saturation)
   r'_im = (r_im * cos - r_re * sin) >>> 14
   y_i   = w_i0 * r'_0 + w_i1 * r'_1              (complex)
   out   = sat16(y_i >>> out_shift), re and im

``out_data`` = {yV_im, yV_re, yH_im, yH_re}. ``out_shift`` is the value of the symbol's active set, held with the half's correction. The weights are forced to zero when ``wt_valid`` was low at the read, so the output data is zero until the first complete weight pass after the core reset.

Products of the residual, the derotation and the weighting are summed in carry-save form and resolved by one carry-propagate adder in the next stage, so no register-to-register path holds more than one multiplier tree.

.. list-table:: Equalizer pipeline
   :header-rows: 1

   * - Cycle after ``out_req`` at the port
     - Stage
   * - 1
     - port register, read issued
   * - 2
     - SRAM request registers
   * - 3
     - macro output
   * - 4
     - read data registers, correction and output shift selected by the half
   * - 5
     - derotation products in carry-save form
   * - 6
     - derotated samples (18-bit wrap)
   * - 7
     - weighted sums in carry-save form
   * - 8
     - weighted sums resolved (33 bits)
   * - 9
     - output shift and saturation
   * - 10, 11
     - output registers, ``out_valid`` and ``out_data`` at the port in cycle 11

A correction is in use 2 cycles after it reaches the port, so it must arrive no later than 2 cycles after the first grant of its symbol. The spine sends it before the first grant.

Phase loop
~~~~~~~~~~

Phases are 24 bits with 2^24 equal to a full turn. The correction and the prediction use the top 16 bits. Both CORDICs use 14 micro-rotations with 18-bit x and y, one per cycle, angles in 16-bit units and the table A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, which is round(atan(2^-i) 2^16 / 2 pi). Each takes 15 cycles from its start to its result.

Each partition sends exactly one residual per symbol, in symbol order, into a capture register of its own with a one-bit count that gives the symbol's parity. A residual of the symbol being summed is added in the cycle after its capture, and a residual of the next symbol waits in its capture register until the current sum is complete. The sum R of the four residuals is 34 bits. If R is zero in both parts, e_n = 0. Otherwise R is shifted right by the smallest s for which both parts lie in [-2^14, 2^14), found from the highest bit that differs from the bit above it, and the vectoring CORDIC gives e_n. The normalised parts enter x and y unshifted, with no guard bits. A vector in the left half plane is first turned by a quarter turn, and a micro-rotation with y >= 0 turns towards negative y and adds its angle. With normalised inputs the angle error is at most 7.5 units (0.04 degree).

.. code-block:: text

   theta_n = psi_n-2 + 2 f_n-2                    (theta_0 = theta_1 = 0)
   pred_n  = psi_n-1 + f_n-1
   eh_n    = (e_n << 8) + theta_n - pred_n        (24-bit wrap)
   f_n     = f_n-1 + (eh_n >>> ki_shift)
   psi_n   = pred_n + (eh_n >>> kp_shift)
   c_n     = psi_n

The estimates of symbol n were derotated by theta_n, so the residual carries theta_n and eh_n adds it back. The filter therefore sees the measured phase less the one-step prediction, whatever prediction the estimator used. The offset theta_n - pred_n is known long before e_n and is held in a register whose top 16 bits start the vectoring CORDIC's angle, so the CORDIC returns eh_n in bits [23:8] directly and f and psi each close in one cycle through a shifter and an adder. The update uses only values indexed by the symbol (theta_n, the residuals and the gains of symbol n), never the time at which they arrive.

The rotation CORDIC starts at x = 9,949 (16,384 divided by the CORDIC gain). Angles in [16384, 49152) are turned by half a turn and both outputs negated. Over all 65,536 angles the outputs stay within 10.6 of 16,384 cos and 16,384 sin, and the rotation of phase 0 gives (16383, 4). It computes cos and sin of c_n, which go to every partition on ``cpe_`` with ``cpe_half`` = n mod 2, and then of theta_n+2 = psi_n + 2 f_n for the estimator. Two entries hold predictions not yet used, both set to the rotation of phase 0 at reset for symbols 0 and 1, and a count of predictions not yet taken by the input gives the stall at bin 0. The PHASE register shows the top 16 bits of c_n and f_n after the latest update.

Every register of the loop is on a gated clock, open while a residual arrives or waits, while the loop is busy from a complete sum until theta_n+2 is stored, at a symbol start and during reset. At full rate the loop's clock runs in about 6% of the cycles.

Loop latency
~~~~~~~~~~~~

The latency is counted from the cycle in which the last residual of symbol n is on the output register of its partition (cycle 0). Each row names the register that holds the new value in that cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Register
   * - 1
     - capture register of the residual
   * - 2
     - complete residual sum
   * - 3
     - normalising shift, with a copy of the sum
   * - 4
     - normalised x and y
   * - 5
     - vectoring CORDIC, quadrant and offset applied
   * - 6 to 19
     - micro-rotations 0 to 13, eh_n ready in cycle 19
   * - 20
     - psi_n and f_n
   * - 21
     - rotation CORDIC loaded with c_n
   * - 22 to 35
     - micro-rotations 0 to 13
   * - 36
     - spine output register (``cpe_valid``, ``cpe_cos``, ``cpe_sin``)
   * - 37
     - partition input register
   * - 38
     - correction register of the half, in use by the derotator
   * - 51
     - theta_n+2 stored, the stall at the next bin 0 released

The correction is latched in every partition 37 cycles after the last residual leaves its partition and is in use by every derotator from cycle 38. The limit of 40 counts to the latch, so 3 cycles remain. The latency is fixed. A sum can complete only while the loop is idle, because the next symbol's last residual follows its bin 1,023 at least 1,000 cycles later, or follows the start of symbol n+2, which waits for theta_n+2 in cycle 51.

Loop delay and stable gains
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The correction of symbol n is formed from symbol n's own pilots and applied to symbol n's own bins, which wait in the receive buffer, so the correction path has no delay in symbols. The estimator derotates symbol n by theta_n, which must exist at bin 0 of symbol n, before e_n-1 is known. The prediction path therefore has a delay of two symbols, and theta_n extrapolates psi_n-2 by two steps of f_n-2.

With alpha = 2^-kp_shift and beta = 2^-ki_shift the update alone is an alpha-beta tracker with the characteristic polynomial z^2 - (2 - alpha - beta) z + (1 - alpha). It is stable for 0 < alpha < 2 and 0 < beta < 4 - 2 alpha, which every register setting meets. The smoother closes a second path, because the residual compares a new estimate with the smoothed one. For small angles, with phi_n the phase of the received symbol and sigma_n the phase that the smoothed estimates carry:

.. code-block:: text

   e_n     = phi_n - theta_n - sigma_n-1
   eh_n    = phi_n - sigma_n-1 - pred_n
   sigma_n = sigma_n-1 + 2^-smooth_shift (phi_n - theta_n - sigma_n-1)

The state (psi_n-1, f_n-1, psi_n-2, f_n-2, sigma_n-1) has one eigenvalue of exactly 1. It belongs to the split of a constant phase between the estimates and the correction, which the output never sees and which a phase input changes only by a finite amount. The loop is stable when the other four poles lie inside the unit circle. This holds for every register setting except the following, which must not be used:

.. list-table::
   :header-rows: 1

   * - smooth_shift
     - Unstable settings
   * - 0
     - kp_shift 0 with every ki_shift, ki_shift 0 with every kp_shift, kp_shift 1 with ki_shift 1
   * - 1
     - ki_shift 0 with every kp_shift
   * - 2 to 7
     - none

.. list-table:: Slowest pole for some settings
   :header-rows: 1

   * - smooth_shift
     - kp_shift
     - ki_shift
     - Pole radius
     - Symbols to decay to 5%
   * - 2
     - 1
     - 4
     - 0.930
     - 41
   * - 2
     - 1
     - 2
     - 0.750
     - 10
   * - 2
     - 2
     - 4
     - 0.883
     - 24
   * - 3
     - 1
     - 4
     - 0.907
     - 31
   * - 2
     - 1
     - 6
     - 0.982
     - 167

At the reset values the update alone has poles at 0.848 and 0.590, and the whole loop's slowest pole is 0.930 (a time constant of about 14 symbols), with room for beta to grow 22 times and alpha 4.6 times before instability. The integrator follows a constant frequency offset with no steady error.

.. list-table:: Closed-loop behaviour in the model at the reset values
   :header-rows: 1
   :widths: 34 10 22 34

   * - Input
     - Symbols
     - Worst output rotation in the last 20 symbols
     - Other figures
   * - constant phase of 0.7 rad
     - 80
     - 0.013 degree
     - absorbed by the estimates, c_n stays 0
   * - phase step of 0.5 rad at symbol 20
     - 80
     - 0.26 degree
     - c_n reaches 0.500 rad
   * - 0.1 rad per symbol
     - 80
     - 0.17 degree
     - f reaches 0.0997 rad per symbol
   * - constant phase, receiver noise of 600 rms per component
     - 200
     - 0.38 degree
     - largest c_n 0.010 rad, largest f 0.00086 rad per symbol

The model runs the estimator, the smoother, the residual and the loop with pilots of amplitude 9,000, P = 8 and O = 2. The output rotation is phi_n - c_n less the phase of the smoothed estimate, taken as the worst over estimates zero to four symbols old, which is the age that the weights can have at four multipliers (see Check modes). Over the whole block, a 3 degree per symbol offset is followed to within 0.1 degree per symbol after 50 symbols.

The loop has one known weakness, which is open. With no signal at all (receiver noise only, no pilot energy) the error angle is uniform over the circle and independent of the loop state. Nothing then pulls the frequency integrator back, and f performs a random walk of about 6 degrees per symbol rms, reaching up to about 50 degrees per symbol after 50 symbols in the model. The loop has no test of pilot energy that would hold the integrator. Every phase wraps modulo a full turn, so nothing overflows, and the loop acquires again when pilots return. In the model, after 30 symbols without signal, an offset of 1 degree per symbol is followed to within 0.1 degree per symbol 100 symbols later. With a signal plus noise the loop stays bounded, as the last row of the table shows and the ``noise_only`` case tests.

Memory schedules
----------------

Every SRAM has one port. A read issued in cycle t returns data in cycle t+1, which is registered beside the macro. During a BIST run and its handover the functional side issues no access (see Memory BIST).

.. list-table::
   :header-rows: 1
   :widths: 14 28 28 30

   * - SRAM
     - Writes
     - Reads
     - Conflict
   * - receive buffer
     - one per bin sent by the spine, address {half, local bin}
     - one per read grant, same address form
     - The spine never grants a read to a partition in a cycle in which it sends that partition a bin, and both paths are two cycles deep inside the partition, so a read never meets a write. The port still gives a write priority and an assertion checks that no grant was deferred.
   * - estimate SRAMs
     - interpolator, 256 consecutive cycles after each ``pe_close``
     - inverse engine, one bin per 12 cycles at 4 multipliers
     - The interpolator wins. A blocked engine read is issued again in the next free cycle, and the engine works from its prefetched estimates.
   * - weight SRAMs
     - inverse engine, one bin per pass step
     - equalizer, one per read grant
     - The equalizer wins. A blocked engine write stays in the engine's result queue.

A bin and a grant both take 2 cycles from the partition port to the receive buffer's request register. Symbols use the halves 0, 1, 0 and so on from reset, and a part without bins uses a half as well. At a symbol's first event (its first bin, or ``in_close`` without bins) the partition stores the pilot period and offset, ``smooth_shift`` and ``out_shift`` with the half, and every later step of the symbol takes them from that copy:

.. list-table::
   :header-rows: 1

   * - Step
     - Uses
     - Copy selected by
   * - pilot state update
     - ``smooth_shift``
     - pilot-stream parity, toggled by ``pe_close``
   * - interpolation
     - period and offset
     - parity of the closed symbol
   * - equalization
     - ``out_shift``
     - ``cpe_half``, taken with the correction

A copy is overwritten only by the first event of the symbol two later, which cannot arrive before the half is released. The partition pulses ``in_free`` when it has processed ``out_done`` of the symbol in the older half, 3 cycles after ``out_done`` at the port.

At full rate partition k receives its band of a symbol in cycles 256k to 256k+255 of the symbol. The interpolator starts a few cycles after the band's last pilot and reads every state it needs within 264 cycles. The next estimate for the same partition comes from the next symbol's band, which starts 768 cycles after the end of this one, so the interpolator is done about 470 cycles before the states change. After short symbols an estimate can arrive while the interpolator still runs. The smoother then holds the write-back of an entry until the interpolator has read it or has stopped, and holds writes of the next symbol between the close and the interpolator's start, so the interpolation uses the states of the closed symbol. The interpolator reads one state every P cycles, the rate at which a symbol's estimates arrive, so a held write is normally released before the next estimate needs the write register. A symbol with a smaller pilot period right after a short symbol can bring that estimate first. The held write then goes into the state whole, in the same cycle in which the next estimate's first beat takes the write register. S_j therefore always holds every estimate in arrival order, but the interpolation of the closed symbol can read an entry with one estimate of the next symbol already applied.

Which entries are read so follows from the cycles alone. Let the next symbol's estimate of pilot m be followed by an estimate that reaches the port in cycle u. The held write of pilot m is in the state from cycle u+3, so the interpolator reads the newer S_m exactly when it reads entry m in cycle u+3 or later. With the closed symbol's P and O, the interpolator reads entry 0 in the cycle after its start (see Interpolation), entry 1 in the next cycle, entry 2 at 5 + O + P cycles after entry 1, and every later entry P cycles after the one before it. A read is one cycle later when an estimate reaches the port in the cycle before it. An entry takes at most one newer estimate, since a symbol has one estimate per pilot and its close stops the interpolation, and an assertion checks this. Only the bins whose j (see Interpolation) is m-1 or m use the newer S_m. Their estimates differ from those of the closed symbol's states until the next interpolation rewrites them, and weights computed from them keep the difference until a later pass reads the rewritten estimates. The case ``period_change`` combines a short symbol with a smaller pilot period, and for the snapshot of that short symbol the model also accepts its interpolation with any one pilot state taken after the next symbol's update.

The equalizer reads partition k's part of symbol n after the correction c_n exists and partition k-1's part has been granted, and never while the partition receives its own band. At full rate and nominal latency it reads in cycles 256(k+1) to 256(k+1)+255 of symbol n+1, which is the window in which the interpolator writes the estimates of symbol n+1. The two windows stay together only while the output follows the input at that latency. An output stall, a short symbol or a core reset under backpressure leaves the output lagging for good, and the weight window then stands at any offset from the estimate window. The inverse engine is therefore sized for two separate windows of 256 cycles per symbol (see Weight refresh).

Weight refresh
~~~~~~~~~~~~~~

The engine starts one bin every II cycles (see MMSE weights), 12 at 4 multipliers, so a pass computes for 256 II cycles. Its datapath has no stall logic. It runs on a gated clock that stops in a cycle where the schedule would take a bin while the prefetch queue is empty, or write a result while the result queue is full, so blocking changes the timing and never the arithmetic.

Once per symbol the interpolator holds the estimate SRAMs for 256 cycles, and once per symbol the equalizer holds the weight SRAMs for 256 cycles. The derivation takes the two windows as separate and at any offset (see Memory schedules). Through an estimate window the engine computes from a prefetch queue of Q estimates, and through a weight window it computes into a result queue of Q weights, one bin per frame. An estimate window then costs 260 - Q II cycles, because a read takes 4 cycles from its grant to the bank. A weight window costs 256 + h - Q II cycles, because a result takes its queue entry h cycles before its last weight is done. In the worst case the pass starts at the first cycle of an estimate window with nothing buffered and loses that window whole, and it ends in a weight window, which no queue can shorten. A pass of length T meets n = ceil(T / 1,024) windows of each kind, and

.. code-block:: text

   T = 256 + 256 II + latency + (n - 1) (260 - Q II) + (n - 1) (256 + h - Q II) + 256

where a window that the queue covers costs nothing. The formula counts one estimate window per 1,024 cycles, so it holds while partition k's band closes are at least 1,024 beats apart. Short symbols, which set ``short_err``, close a band sooner, and each close starts an interpolation that wins the estimate SRAMs. A pass meets one more estimate window of up to 260 cycles for each close beyond that spacing, and the equalizer's reads of the short symbols' parts can take more than 256 of every 1,024 cycles from the weight SRAMs, so while closer closes follow one another no pass limit holds. Passes still complete in order, and a pass that starts once the equalizer has read partition k's part of the last short symbol, with the closes 1,024 beats apart from then on, meets the limit again. Both queues take the smallest common depth Q whose T is within the limit. At 4 multipliers Q = 16 gives 4,063 cycles, 33 below the limit, where Q = 15 would give 4,135. With the two windows together, as at nominal latency, a pass that starts at ``est_written`` takes about 3,330 cycles.

.. list-table:: Queue depth and worst pass
   :header-rows: 1

   * - INV_MULTS
     - II
     - h
     - Q
     - Latency
     - n
     - Worst T from the formula
     - Worst pass in the unit bench
     - Limit
   * - 4
     - 12
     - 10
     - 16
     - 53
     - 4
     - 4,063
     - 4,036
     - 4,096 (four symbols)
   * - 5
     - 10
     - 8
     - 10
     - 45
     - 4
     - 4,089
     - 4,052
     - not stated, 4,096 taken
   * - 6
     - 8
     - 6
     - 18
     - 37
     - 3
     - 3,065
     - 3,056
     - 3,072 (three symbols)
   * - 8
     - 6
     - 4
     - 31
     - 38
     - 3
     - 2,382
     - 2,152
     - 2,048 (two symbols), missed

Latency is counted from the bank load of a bin to its weight write request. At 8 multipliers no depth meets the limit, because the first and the last window alone bring the pass to 2,086 cycles, so the RTL takes the largest depth that its 5-bit counts hold. The placement of the groups does not fit 7 multipliers, so ``INV_MULTS`` = 7 does not elaborate. The two queues hold 2 x Q x 96 bits, 3,072 flops at 4 multipliers.

The unit bench ``inv_engine_tb`` runs every pass of its case files with random grants, with the two windows together and with both windows and the start at random. It then sweeps the weight window against the estimate window in steps of 4 cycles, each point a chain of three passes whose first starts at the first cycle of the estimate window, sweeps the start over the symbol at four offsets, and runs 64 points with both windows and the start at random. It fails on any pass over the limit, and its worst pass is given above. A full sweep of every offset with a start every 16 cycles, outside CI, gave 4,038 cycles at 4 multipliers and 3,059 at 6.

``INV_MULTS`` is 4, for the reason given in Cell counts. The refresh limit is therefore four symbols (4,096 cycles). The top-level bench reads the pass time from the REFRESH register after the workload run and checks it against that limit. The run on the RTL measured 3,270 cycles (3.2 symbols) with 4 passes completed in partition 0. At full rate no pass is shorter than 3,217 cycles, which are 255 frames and the latency (3,113 cycles) and two whole estimate windows, of which the engine covers at most Q + 1 frames each (2 x 52). This floor is the lower bound for REFRESH after the workload run. In the ``axi`` run the bench predicts REFRESH within 64 cycles from the timing of five widely spaced symbols.

Output queue
~~~~~~~~~~~~

A queue slot is reserved at the grant. A 4-bit tag is written into it one cycle later and the data when the bin returns. The tag holds the partition, the pilot flag from the recorded pattern and a flag for local bin 0. The bins of a part leave in local order from 0, so the local index is counted at the queue's output and restarts at each first bin. ``out_bin`` is the partition and the counted index, ``out_pilot`` the tag's pilot flag, and ``out_sos`` is high when the index is 0. Returns keep grant order with a fixed latency, so a returning bin always fills the oldest slot without data.

The partition's latency L from ``out_req`` to ``out_valid`` at its ports is 11 cycles (see Equalizer). A slot is held for L+3 cycles:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Step
   * - g
     - grant decided, slot reserved at the edge that ends the cycle
   * - g+1
     - ``out_req`` at the partition port
   * - g+1+L
     - ``out_valid`` at the partition port
   * - g+2+L
     - merge register
   * - g+3+L
     - data in the slot, read into the pin registers at the edge that ends the cycle, which frees the slot

At one grant per cycle L+3 slots are always reserved, so a queue of L+4 slots sustains full rate. ``xpic_top`` sizes the queue from its parameter ``PART_LATENCY`` = 12, one cycle more than the partition needs, which gives 16 slots. A longer latency cannot overflow the queue, because the reservations count every bin in flight, and would only slow the output.

``out_ready`` acts only on the east pin registers, which are loaded from a staging buffer of two entries. The queue reads a slot only while the staging buffer has room, which depends on registers alone, so a bin is presented in every cycle with ``out_ready`` high and the output holds while ``out_ready`` is low. When ``out_ready`` stays low the grants stop once the queue is full, the receive buffers hold the rest, and the input stalls on credit.

Start-up
--------

After the core reset, and after every BIST run, the datapath starts empty.

* Bins are discarded until the first ``in_sos``.
* The first estimate of each pilot loads its state. The loop receives zero residuals until states exist and its first updates leave psi and f at 0.
* The predictions of symbols 0 and 1 are phase 0.
* The inverse engine starts its first pass when the first interpolation has finished. Output data is zero until the first pass has completed in the partition that owns the bin. Flags and bin indices are always present.

At full rate the first interpolation of partition k ends near cycle 256k+520 of symbol 0. The first pass starts at ``est_written`` and takes about 3,330 cycles, as in the unit bench with the two windows together, so its last weight is written near cycle 256k+3,850. Partition k reads symbol n from cycle 1,024(n+1) + 256(k+1) onwards, symbol 3 from cycle 256k+4,352. Symbols 0 to 2 are therefore output as zero, and symbol 3 is fully weighted with a margin of about 500 cycles. A pass at the worst-case time of 4,063 cycles, or at the limit of 4,096, would leave symbol 3 partly zero, so the bench accepts either for symbol 3 (see Check modes).

Resets
------

Each reset port is sampled on ``clk``, so every reset is asserted and released on a ``clk`` edge. The minimum lengths below are counted in ``clk`` cycles at the port for a pulse driven synchronously to ``clk``, low from cycle a to cycle c-1. Every register reset is synchronous and active low. The cycles in which the ports see each reset are given in the interface specification (Resets).

.. list-table::
   :header-rows: 1
   :widths: 13 27 10 50

   * - Reset
     - Clears
     - Minimum length
     - Reason
   * - ``rst_n``
     - spine datapath, partitions except BIST, REFRESH, PHASE and SYMBOLS
     - 3 cycles
     - Two synchronizer stages and one more register put the datapath in reset three cycles after the port, and the registered ``in_ready`` falls in the same cycle, so bins accepted in cycles a to a+2 are discarded by the reset. With 3 cycles ``in_ready`` is already low in the first cycle after the release, so an access there is refused instead of being accepted and lost. The spine datapath and the partitions (through their port register) enter and leave reset in the same cycle. Every register with a reset takes it at one edge, because each clock gate in front of such registers is open during reset, and no pipeline holds a valid bit outside the reset.
   * - ``ctrl_rst_n``
     - AXI slave, configuration and status registers, control clock enable
     - 2 cycles
     - The port itself opens the clock gate at the next edge, ahead of its synchronizer, and the first synchronizer stage clears the AXI handshake outputs at the next ``clk_ctrl`` edge, which takes no handshake. The second stage then resets the control registers. Two cycles at the port cover both stages.
   * - ``wsp_rst_n``
     - test wrapper, BIST engines
     - 1 cycle
     - One edge clears the wrapper and moves an engine into its exit sequence, which completes on its own.

While the control domain is in reset its clock gate is held open, so ``clk_ctrl`` runs at the ``clk`` rate and the synchronous reset reaches every control register. A stopped clock would leave the control registers without the edge that applies their reset. ``ctrl_phase`` follows the gate enable and is 1 in the same cycles.

In test mode the two synchronizer stages of ``rst_n`` and ``wsp_rst_n`` are bypassed and the port drives the reset directly. For ``ctrl_rst_n`` only the first stage is bypassed. Its second stage is kept, so in test mode the handshake outputs are cleared at the next ``clk_ctrl`` edge and the control registers are reset one edge after the port.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - ``rst_n``
     - Bins in flight, buffered bins, states, weights and the loop are lost, and traffic restarts under the start-up rules. The control clock keeps running, every register keeps its value (STATUS included) and AXI transfers are accepted. A BIST run continues and reports its result.
   * - ``ctrl_rst_n``
     - The core keeps running. The registers return to their reset values, which reach the datapath with the next symbol whose bin 0 is taken. Status bits set during the reset are lost. A transfer in flight is dropped without a response, so the AXI master must be reset with the control domain. A BIST run is not affected.
   * - ``wsp_rst_n``
     - The wrapper returns to BYPASS. A running BIST is aborted through its exit sequence, after which the datapath restarts as after ``rst_n``. Without a run the functional side is not affected.

Any combination of the three resets may be asserted together, each with the outcome it has alone.

Memory BIST and test access
---------------------------

Each partition's ``mbist`` runs March C- on its SRAMs one after another (hest0, hest1, wt0, wt1, rxbuf) through their BIST ports, so at most one SRAM per partition is active and all four partitions together switch no more SRAMs than traffic does. The elements are {w0}, up {r0, w1}, up {r1, w0}, down {r0, w1}, down {r1, w0} and {r0}, one access per cycle with all-zero and all-one words. A run makes 15,360 accesses and holds ``busy`` for 15,367 cycles (128.1 us). The first mismatch stops the run and records the memory and word address.

The SRAM forbids any access in the cycle before and after ``A_BIST_EN`` changes. For a start pulse in cycle s and the last March access in cycle m the handover is:

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``func_hold``, ``busy``
     - ``A_BIST_EN``
     - ``A_BIST_MEN``
   * - s+1
     - 0
     - 0
     - 0
   * - s+2, s+3
     - 1
     - 0
     - 0
   * - s+4, s+5
     - 1
     - 1
     - 0
   * - s+6 to m
     - 1
     - 1
     - March
   * - m+1
     - 1
     - 1
     - 0
   * - m+2, m+3
     - 1
     - 0
     - 0
   * - m+4
     - 0, ``done`` = 1
     - 0
     - 0

``func_hold`` keeps the partition's functional units in reset and their SRAM enables low. An engine takes a start pulse only if the synchronized ``wsp_rst_n`` is high in the same cycle, and the spine decides from the same cycle, so the spine and every engine take or ignore each start together. For a start it takes, the spine drops ``in_ready`` in the cycle after the pulse, covers the next 7 cycles until every ``busy`` is seen, and holds its own datapath in reset while any ``busy`` is high. No reset shortens that cover, because an engine that has taken a start walks its handover even if a wsp reset follows at once. After a run the SRAMs hold test patterns, so the datapath restarts as after ``rst_n``. A ``wsp_rst_n`` falling at the port in cycle a stops the accesses from cycle a+4, drops ``A_BIST_EN`` in cycle a+6 and ``func_hold`` in cycle a+8. ``rst_n`` and ``ctrl_rst_n`` do not disturb a run.

The test wrapper is driven by the chip TAP bridge through the ``wsp_`` ports, synchronously to ``clk``. Its instructions and registers are given in the interface specification.

Sizes and margins
-----------------

Cell counts
~~~~~~~~~~~

The statement of work estimates 18,000 cells per partition and 14,000 at the top. The partition synthesizes far above that at every multiplier count, about 4 times the planned 18,000 cells, and the top level comes out near its limit of 28,000 cells, twice its estimate. ``INV_MULTS`` moves the partition by only about 4,700 cells between 6 and 4, so 4, the lowest value allowed, comes nearest the plan. Most of the partition lies in units that do not depend on it: the 5,120 flip-flops of the pilot states, the 20 products of the equalizer and the residual, and the eight interpolation lanes. The kit has no full-adder cell, which inflates every product tree.

.. list-table:: Partition
   :header-rows: 1
   :widths: 40 14 12 34

   * - Scope
     - Cells
     - Flip-flops
     - Source
   * - ``xpic_part``, ``INV_MULTS`` = 6
     - about 76,200
     - about 13,850
     - generic synthesis with queues of 1 (65,824 cells, 10,562 flip-flops), before scan and buffering, plus the engine's growth to queues of 18
   * - ``xpic_part`` without the inverse engine
     - 52,268
     - 8,813
     - generic synthesis, before scan and buffering
   * - ``xpic_part``, ``INV_MULTS`` = 4
     - about 71,500
     -
     - by the engine's difference
   * - ``u_equalizer``, 8 product trees
     - 27,692
     -
     - generic synthesis, hierarchy kept
   * - ``u_smoother``, 5,120 pilot state flip-flops
     - 11,494
     -
     - generic synthesis, hierarchy kept
   * - ``u_pilot_res``, 2 product trees
     - 6,723
     -
     - generic synthesis, hierarchy kept
   * - ``u_interp``
     - 6,202
     -
     - generic synthesis, hierarchy kept
   * - ``u_mbist``
     - 652
     -
     - generic synthesis, hierarchy kept
   * - port registers and memory multiplexers
     - 1,000
     -
     - generic synthesis, hierarchy kept
   * - ``u_inv_engine``, ``INV_MULTS`` = 6
     - about 25,400
     -
     - engine synthesis with resolved lane accumulators and queues of 1 (14,957 cells), plus the growth from 17,885 to 28,304 cells in a Yosys ``synth`` of the engine alone
   * - ``u_inv_engine``, ``INV_MULTS`` = 4
     - about 20,700
     -
     - engine synthesis with resolved lane accumulators and queues of 4 (13,354 cells), plus the growth from 15,477 to 22,797 cells in a Yosys ``synth`` of the engine alone
   * - ``xpic_part`` mapped to the kit, ``INV_MULTS`` = 6
     - 86,746
     - 12,080
     - flow synthesis of run P1 with queues of 1, without the 88,685 buffers that ABC inserts, 1.295 mm2
   * - ``xpic_part`` mapped to the kit, ``INV_MULTS`` = 4
     - 80,682
     - 10,954
     - flow synthesis of run P2 with queues of 4, without the 83,985 buffers that ABC inserts, 1.185 mm2

.. list-table:: Top level without the partitions
   :header-rows: 1
   :widths: 40 14 12 34

   * - Scope
     - Cells
     - Flip-flops
     - Source
   * - ``xpic_top`` mapped to the kit
     - about 30,350
     - 4,928
     - first flow synthesis, without the 7,517 ABC buffers
   * - ``xpic_top`` mapped to the kit
     - about 28,070
     - not yet measured
     - later flow synthesis before the estimator and queue changes, without the 6,870 ABC buffers
   * - ``xpic_top`` mapped to the kit, with the four partition instances
     - 32,876
     - 4,471
     - flow synthesis of run T2, ABC buffers included; 36,217 cells after placement
   * - ``pilot_est``, two multipliers
     - 7,309
     -
     - unit synthesis
   * - ``phase_loop``, both CORDICs
     - 6,615
     - 786
     - unit synthesis at the slow corner
   * - ``output_merge``, 4-bit tags
     - 4,253
     -
     - unit synthesis

The flow synthesis of the top after the estimator and queue changes is not yet measured. Those changes removed about 1,700 cells at unit level.

SRAM read path
~~~~~~~~~~~~~~

Read data goes straight into a register beside the macro. At the slow corner (1.08 V, 125 C) with 5% derating of the macro's clock-to-output:

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock to data
     - Derated
     - Uncertainty and setup
     - Margin of 8.333 ns
   * - 512x64
     - 6.4 ns
     - 6.72 ns
     - 0.25 + 0.10 ns
     - 1.26 ns
   * - 256x48
     - 5.3 ns
     - 5.57 ns
     - 0.25 + 0.10 ns
     - 2.41 ns

The margin must cover the wire to the capture register and any lateness of the SRAM clock against it, so SRAM clock pins are clocked no later than their interface registers, within the 0.7 ns skew limit.

SRAM hold
~~~~~~~~~

The macros' address, data and control inputs need up to 1.1 ns of hold at the slow corner, against 0.35 ns clock-to-output of a driving register and 0.05 ns of hold uncertainty. Every live SRAM input therefore gets about 0.8 ns of delay cells. A partition has 119 live inputs on each 256x48 (functional and BIST address, data and enables) and 153 on the 512x64, 629 in all, so about 620 hold delay cells are planned per partition. The count is an estimate until the first routed partition.

Clock budgets
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget at the slow corner
   * - corner pin to a partition clock pin
     - 2.4 ns
   * - partition clock pin to any register or SRAM clock pin
     - 2.7 ns
   * - corner pin to any register or SRAM clock pin
     - 5.1 ns
   * - skew across every register and SRAM of the flat block
     - 0.7 ns

The spine's own tree, the gated ``clk_ctrl`` branch included, is balanced to the partitions' latency. ``clk_ctrl`` is an ordinary gated branch of ``clk`` through ``sg13g2_slgcp_1``, so the paths between the two clocks are timed as single-cycle paths of ``clk`` within the same skew limit.

Static IR drop
~~~~~~~~~~~~~~

The limit is 2% per rail at 1.25 times the peak workload's power, which is 1.6% at the workload's own power. Because the drops of the two levels add, it is shared as 1.0% for the top level (from the taps to a partition's TopMetal1 supply pins) and 0.6% inside a partition. The peak workload is full-rate traffic with every inverse engine refreshing and the phase loop tracking, which is the bench's workload run.

Floorplan and clocking
----------------------

Partition utilization is the standard-cell area (logic, scan, clock tree, repair buffers, antenna diodes and spares, without fill and decap) over the core area less the SRAM footprints, measured on the routed partition. Its target is 52%, held to within 2 points by ``scripts/check_layout.py``. The outline was derived from the first flow synthesis (the 2026-12-24 21:15 run, ``INV_MULTS`` = 6) and is kept at 4 multipliers, which only lowers the utilization.

.. list-table:: Partition outline
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - standard cells without the ABC buffers, first flow synthesis
     - 1.344 mm2
   * - with scan flops, reset ties and 17% for tree, repair, hold cells and spares
     - 1.868 mm2
   * - SRAMs (four 256x48 at 596.48 x 118.78 um, one 512x64 at 784.48 x 191.34 um)
     - 0.433 mm2
   * - core, 1.868 mm2 / 0.52 + 0.433 mm2
     - 4.03 mm2, 2,224.32 x 1,810.62 um
   * - die
     - 2,230.08 x 1,818.18 um
   * - utilization after placement and timing repair (22:30 run)
     - 46.1%
   * - utilization after a trial clock tree, before hold repair
     - 51.9%

The plan's outline of 1,233 x 1,053 um held 450,000 um2 of cells. The partition's shape is no longer set by its SRAM row but by its area, and its aspect ratio is chosen so that the die stays near 1.3:1 around the spine.

.. list-table:: Top-level outline
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - width, 2 x 2,230.08 um of partitions, a 325.44 um spine and 4.80 um at each side
     - 4,795.20 um
   * - height, 60.48 um of south margin (15 rows for the clock trunk), 2 x 1,818.18 um of partitions, a 26.46 um channel (7 rows) and 7.56 um in the north
     - 3,730.86 um
   * - die
     - 17.89 mm2, 1.285:1
   * - spine rows, 315.84 um wide inside 4.8 um keep-outs
     - 499,000 um2 of cells after scan replacement, 42% of the rows

The channel of 26.46 um stays under the 30 um cap. A plain channel is a gap between facing partitions that holds no rows.

Decap fills at least 5% of each partition's standard-cell area, decap included in the total, and goes in before detailed routing. Spare clusters stand on a 90 um grid, each with a scan flop, a mux, a NAND2, a NOR2, two inverters and two tie cells that drive every input low. A grid point on a macro moves to its nearest edge when that is within half a pitch, and a point with no row within half a pitch takes no cluster. No standard cell may lie more than 100 um from the farthest cell of its nearest complete cluster. The spine's width is set by its cells at about 42% of its rows, and the die's height by the partitions, the channel and the south margin.

The partitions form two mirrored pairs about the spine (``u_part0`` R0 and ``u_part2`` MY in the south, ``u_part1`` MX and ``u_part3`` R180 in the north), and each pair is mirrored about its channel. In the master layout the estimate SRAMs lie in a row along the die edge and the weight SRAMs in a row along the channel edge, both flush with the outer side with pins facing the logic. The receive buffer lies against the outer side at mid-height, pins facing the weight row. The equalizer is placed between the receive buffer and the weight row, and the smoother, interpolator and inverse engine between the receive buffer and the estimate row. Every partition signal pin lies on the edge that faces the spine (Metal3), with ``clk`` at its middle, and the output burst is registered twice on its way there.

The spine holds, from south to north, the clock gate and reset synchronizers, the register block and the test wrapper beside the south pins, then the splitter, pilot estimator, phase loop and output merger around the centre, equidistant from the four partitions. The south margin beside the spine is a placement blockage kept for the clock trunk. The FFT stream crosses the west channel and the output stream the east channel, 78 signals each, two to a track on Metal3 and Metal5 at a pitch of 0.42 um, which uses 39 of the 63 tracks. Partitions block Metal1 to Metal5 and TopMetal1 runs vertically, so the channels are the only way across.

The clock enters at the southwest corner. A placed trunk of ``sg13g2_buf_16`` stages at most 600 um apart runs along the south margin to the spine and up to the centre, where an H feeds the four partition clock pins and the root of the spine's tree (``flow/xpic_top/clock_trunk.tcl``). The tree builder works only on the spine's root net and the gated nets behind it, and delay cells at the spine's root bring its mean arrival to that of the partition registers, which is the arrival at a partition's clock pin plus the mean clock tree path of its timing view (``clock_balance.tcl``). The trunk is routed like the other clock nets, without a layer or width rule of its own. In a partition, clock nets are routed on Metal4 and Metal5. Each rail enters at six TopMetal2 taps, three on the north edge and three on the south, over the west partitions, the spine and the east partitions. The top grid is TopMetal2 over TopMetal1 with Metal5 straps in the spine. A partition's grid is Metal1 rails, Metal5 straps and TopMetal1 straps, which are its supply pins.

Open points
-----------

* Without any signal the phase loop's frequency integrator performs a random walk (see Loop delay and stable gains).
* The partition is about 4 times the planned cell count and the top level is near its limit (see Cell counts).
* The clock insertion delay and skew miss their budgets (see the README's targets).

Verification
------------

The self-checking testbench ``tb/xpic_tb.sv`` drives ``xpic_top`` from generated cases and compares every output beat with the reference model. ``model/gen_cases.py`` writes the cases into ``tests/cases`` from the Python model in ``model/xpic``. ``block.py`` composes the bit-exact unit functions (``phase.py``, ``cordic.py``, ``partition_units.py``, ``inverse.py``) into a model of the whole block that works one symbol at a time, and ``channel.py`` makes the stimulus. ``model/test_model.py`` checks the model itself (``make model-check``), including that the committed cases are what the generator writes. ``make cases`` writes the cases again, which must be done whenever a unit function changes.

Testbench
~~~~~~~~~

The testbench drives ``xpic_top`` (instance ``dut``) from its ports alone. It is built by Verilator with ``--binary --timing`` and runs once per run name given as ``+test=NAME``. A run passes when its last line is ``BENCH PASS``. Every failed check prints a line that starts with ``BENCH FAIL``. Inputs change a quarter period after a rising ``clk`` edge and outputs are sampled at the falling edge. The AXI master acts only at the edges that end a cycle in which ``ctrl_phase`` is 1, and the test wrapper is stepped every 4 cycles. Each run has a cycle limit (50,000 cycles, 100,000 for ``freq_offset`` and ``noise_only`` and 250,000 for ``irregular``, ``backpressure``, ``resets``, ``axi`` and ``bist``), stops when no bin moves for 60,000 cycles, and gives every wait its own time-out. The BIST starts of the ``bist`` run and the last four cases of the ``backpressure`` run can also be run alone as ``bist_update`` and ``refresh_stalls``, with 250,000 cycles.

In every run the bench checks the ports during and after each reset as the interface specification (Resets) gives them, that ``ctrl_phase`` alternates outside a control reset, that the output holds while ``out_ready`` is low, that every AXI response answers a request and is OKAY, and, where the run expects full rate, that ``in_ready`` is never low while ``in_valid`` is high.

A case is played after all three resets at their minimum lengths (see Resets). Reads and writes that follow a reset command are presented in the first cycle after the release.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Run
     - Stimulus
     - Pass criteria
   * - ``workload``
     - case ``workload``
     - every beat as the case gives it, ``in_ready`` high throughout, ``FIGURE bins_per_cycle`` (accepted bins over cycles from bin 2,048 to the last bin) at least 1.0, REFRESH[15:0] between 3,217 and 4,096 and REFRESH[31:16] at least 3 after the traffic
   * - ``phase_step``
     - case ``phase_step``
     - every beat, bins 768 to 1,023 of symbol 6 included
   * - ``freq_offset``
     - case ``freq_offset``
     - every beat and the final PHASE read
   * - ``noise_only``
     - cases ``noise_only`` and ``weak_signal`` (signal 42 dB down)
     - every beat, PHASE after every symbol of ``weak_signal`` and the final PHASE read
   * - ``irregular``
     - cases ``irregular`` and ``short_symbols`` (eight short symbols ending 1 to 8 bins after the last pilot pair of band 3), then the bench's own streams with gaps, a stop after a whole symbol, short symbols of 600, 100 and 1 bins, wrong flags and indices, ``in_sos`` on a wrong index and pilot periods 8, 16 and 32
     - every bin of every closed symbol leaves once and in order with the regenerated index, flag and start of symbol, STATUS holds exactly the expected bits after each step, SYMBOLS counts the closed symbols
   * - ``backpressure``
     - cases ``backpressure_random`` and ``backpressure_holds``, then random ``out_ready``, a hold of 3,000 cycles, alternating and long holds, then cases ``stall_refresh``, ``stall_snapshot``, ``short_refresh`` and ``reset_throttle``
     - every beat as the cases give it, at most 2,048 bins accepted during the hold with ``in_ready`` low at its end, every bin leaves once and in order, REFRESH[15:0] at most 4,096 in reads every 500 cycles during ``stall_refresh``, ``stall_snapshot`` and ``short_refresh``, counted once REFRESH[31:16] is at least 3
   * - ``resets``
     - start without reset under random inputs, all resets together at minimum length with an AXI read, an IDCODE read and bin 0 in the first allowed cycle, each reset alone in mid-traffic with a first access, all together in mid-traffic, ``ctrl_rst_n`` and ``rst_n`` at each of 8 cycles of an AXI write, cases ``reset_core``, ``reset_ctrl`` and ``reset_scale``
     - reset values and IDCODE, the new stream leaves complete, traffic continues at full rate through ``ctrl_rst_n`` and ``wsp_rst_n``, NOISE survives ``rst_n`` and returns to 256 after ``ctrl_rst_n``, no write response after ``ctrl_rst_n``, a write around ``rst_n`` completes and reads back, SYMBOLS counts from the last core reset
   * - ``axi``
     - cases ``axi`` and ``config``, then AW before W and W before AW, held B and R, random channel delays, write and read of one register at one edge, access in core reset, W1C with and without strobes and during continuing bin errors
     - values as the interface specification gives them, the same-edge read returns the old value, REFRESH, PHASE and SYMBOLS read 0 in core reset, a bit that meets a new event stays set
   * - ``bist``
     - case ``bist``, then IDCODE and BYPASS, BIST idle, during traffic, aborted by ``wsp_rst_n`` and with a ``rst_n`` pulse, then case ``bist_update`` with 16 BIST starts, one every 2,048 beats from beat 3,372, whose update step in cycle u meets a ``wsp_rst_n`` pulse of one or four cycles that starts in one of cycles u-3 to u+4
     - done without fail in every partition, ``in_ready`` low during the run, traffic after the run leaves complete, busy, done and fail read 0 after ``wsp_rst_n`` and a new run passes, a run with ``rst_n`` passes and takes at most 400 cycles longer, a start that leaves ``in_ready`` high for 40 cycles from u leaves busy and done at 0 and every beat as the case gives it, a start that drops ``in_ready`` releases it within 20,000 cycles with busy, done and fail at 0, or with done and no fail when u follows the release of ``wsp_rst_n`` by two cycles or more, after which the case played again from its start without a reset gives every beat
   * - ``pilot_pattern``
     - case ``pilot_pattern``
     - every beat and the final PILOT read
   * - ``short_bands``
     - cases ``short_bands`` and ``held_state``
     - every beat, STATUS before and after its clear
   * - ``period_change``
     - case ``period_change``, then 16 short symbols of 40 to 250 bins with gaps, at periods 8 and 16 in turn and offsets 2 to 6, and a whole symbol
     - every beat as the case gives it, every bin of the bench's own symbols leaves once and in order with the regenerated index, flag and start of symbol, STATUS holds exactly the expected bits

Gate-level runs repeat these runs on the netlists from random start states.

Check modes
~~~~~~~~~~~

Every value at the output is a function of the input and the configuration alone, except the weights that a bin meets. The engine refreshes continuously, a pass takes 3.2 to 4 symbols, and which pass last wrote a bin's weights depends on cycle timing. Even a static channel gives slightly different estimates from symbol to symbol, because the loop's corrections move by a few least significant bits. The model therefore lists, for each output bin, every value that the bin can take, and the bench accepts exactly these.

Each bin's weights are the weights of one estimate snapshot, the interpolator's output after some symbol m, computed with the ``noise`` and ``wt_shift`` of the pass that read it. For bin l of partition k in symbol n the model takes as candidates:

* every snapshot m from m_low to m_high
* every (``noise``, ``wt_shift``) pair of the active sets from symbol m_low - 4 to m_high
* zero, when the first weight pass may not have completed.

m_high is the first symbol after n that has bins in band k, or n when none follows. A later snapshot cannot exist before the read, because partition k cannot receive that symbol's pilots until symbol n's buffer half is freed.

m_low is the newest snapshot whose bin l has surely reached the weights before the read. The bound is counted in accepted input beats, which never exceed cycles. Let B be the beat index at which symbol n closes plus the bins of partitions 0 to k-1 in symbol n, a lower bound on the read's cycle relative to beat 0, and C_m the beat index at which partition k's part of symbol m closes. Snapshot m has surely reached the weights when

.. code-block:: text

   B - C_m >= 96 + 1024 R + 384

where 96 bounds the interpolator's start after the close, 1,024 R the pass time (the limit of R = 4 symbols at 4 multipliers, not the measured time) and 384 the time by which the weight write of an estimate can trail a pass (see below). The bound rests on the pass time of Weight refresh, so it holds while partition k's band closes are at least 1,024 beats apart. After closer closes it holds again for a snapshot m whose close C_m follows the last of them and the equalizer's read of partition k's part of that last short symbol. Until such a snapshot meets the bound, m_low stays the newest snapshot that met it before the closer closes, since each pass writes estimates no older than the pass before. The model applies the bound at every read, without this exception; the cases ``short_bands``, ``short_refresh`` and ``period_change`` have closer closes and pass with it. Zero is a candidate while B + l - C_0 is below this bound plus 256, the length of the first interpolation. At full rate B - C_m is 1,024 (n - m) + 768, which gives candidates m = n-4 to n+1, and zero for symbols 0 to 3. Symbols 0 to 2 are zero at full rate, but they are checked as exact or zero like symbol 3, because a bench with gaps or backpressure can read them later.

The interpolator writes bin l 9 + l cycles after its start, so the bound holds when the first weight write that carries an estimate follows the estimate's write within 1,024 R + 375 - l cycles. An estimate written just after the engine has read its bin waits for the rest of that pass and for the next pass up to the bin's write. Counted as the pass time is in Weight refresh, that span holds 256 + Q frames, two latencies, the next pass's first estimate window and two weight windows whole, and the other windows less what the queues cover. At 4 multipliers this gives about 4,630 cycles, more than the bound allows for any bin, so the term 384 rests on measurement and not on a derivation. The unit bench ``inv_engine_tb`` writes bin l of every estimate window in the window's cycle l, starts the next pass at each ``est_written`` as the partition does, and fails on any weight written later than the bound allows. Its sweeps run in every ``make unit``. A full sweep over every offset of the weight window, with a start every 16 cycles, runs when ``+last_offset`` is given, and ``+first_offset`` splits it between processes. Every sweep keeps each window at a fixed phase of a 1,024-cycle symbol.

.. list-table:: Oldest estimate at its weight write, full sweep
   :header-rows: 1

   * - INV_MULTS
     - R
     - Oldest estimate
     - Bin
     - Allowed for the bin
     - Smallest margin
   * - 4
     - 4
     - 4,207
     - 68
     - 4,403
     - 196
   * - 6
     - 3
     - 3,249
     - 96
     - 3,351
     - 102

Each candidate gives an output word. Equal words are merged, and the line's mode follows from what remains:

.. list-table::
   :header-rows: 1

   * - Candidates
     - Mode
   * - one word
     - exact
   * - one word and zero
     - exact or zero
   * - several words
     - one of
   * - several words and zero
     - one of or zero

``out_sos``, ``out_pilot`` and ``out_bin`` are always checked exactly, every beat must leave exactly once and in order, and the register reads are exact. The REFRESH register depends on timing and is checked by the bench against the limit of 4,096 cycles.

Case format
~~~~~~~~~~~

A case NAME consists of four files in ``tests/cases``. Every ``.hex`` file begins with the line ``// generated by model/gen_cases.py``, which ``$readmemh`` skips, and holds one hexadecimal word per line.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - File
     - Line
     - Content
   * - ``NAME.cfg.hex``
     - 12 digits
     - {4'h0, address[11:0], data[31:0]}, register writes with every byte strobe, made in order after the resets and before the first line of ``NAME.in.hex``. The last line is ``ffffffffffff`` and is not a write. At most 64 lines.
   * - ``NAME.in.hex``
     - 20 digits
     - input beats and commands in order, at most 65,536 lines
   * - ``NAME.out.hex``
     - 24 digits
     - expected output lines in order, at most 524,288 lines
   * - ``NAME.txt``
     - text
     - summary for people with the counts of beats, commands and lines by mode, the ``out_ready`` pattern and the refresh limit

A line of ``NAME.in.hex`` with bit 79 clear is a beat, {3'b000, sos, pilot, 1'b0, bin[9:0], data[63:0]}. The bench presents it on ``in_sos``, ``in_pilot``, ``in_bin`` and ``in_data`` with ``in_valid`` high, holds it until it is accepted and goes on to the next line in the next cycle. A line with bit 79 set is a command {1'b1, op[2:0], argument[11:0], data[63:0]}:

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - op
     - Name
     - Action
   * - 0
     - idle
     - ``in_valid`` low for data[31:0] cycles
   * - 1
     - drain
     - wait until every line of ``NAME.out.hex`` before line data[31:0] (counted from 0 after the comment) has been consumed, failing after 20,000 cycles
   * - 2
     - write
     - AXI write of data[31:0] to address argument[11:0] with strobes data[35:32], completed (OKAY response) before the next line
   * - 3
     - read
     - AXI read of address argument[11:0], whose data masked by data[63:32] must equal data[31:0] with an OKAY response
   * - 4
     - ready
     - ``out_ready`` pattern from now on, selected by data[35:32]. With 0 it is always high. With 1 it is random and high with probability data[7:0]/256, from the bench's generator seeded by data[31:16]. With 2 it is high for data[31:16] cycles and then low for data[15:0] cycles, repeating.
   * - 5
     - reset
     - assert the resets selected by data[2:0] (bit 0 ``rst_n``, bit 1 ``ctrl_rst_n``, bit 2 ``wsp_rst_n``) for data[31:16] cycles. With ``rst_n`` the expected output continues after the next segment end.
   * - 6
     - bist
     - run memory BIST through the test wrapper, wait for ``done`` in every partition and require ``fail`` = 0. The expected output continues after the next segment end.
   * - 7
     - end
     - wait until all of ``NAME.out.hex`` is consumed (20,000-cycle limit), then 2,000 cycles with ``out_ready`` high in which no ``out_valid`` may appear

A write placed just before a beat with ``sos`` set applies from that symbol, because the bench completes it before presenting the beat. ``out_ready`` is high until a ready command.

A line of ``NAME.out.hex`` is {mode[3:0], count[11:0], 3'b000, sos, pilot, 1'b0, bin[9:0], data[63:0]}, so its low 80 bits have the layout of a beat.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Mode
     - Line
     - Check of the next output beat
   * - 0
     - exact
     - flags, bin and data equal
   * - 1
     - exact or zero
     - flags and bin equal, data equal or zero
   * - 2
     - one of
     - flags and bin equal, data equal to this line's data or to that of one of the next ``count`` lines
   * - 3
     - one of or zero
     - as mode 2, or data zero
   * - 8
     - alternative
     - not a beat, holds one more candidate for the line before it
   * - 15
     - segment end
     - not a beat, ends the output of one traffic segment before a core reset or BIST and at the end of the file

When a reset or BIST command cuts a segment short, the beats received before it must match the segment's lines in order, and the rest of the segment is skipped.

Scenarios
~~~~~~~~~

Each case runs at full rate unless stated. Symbols are 1,024 bins, the channel is a static two-path 2x2 channel with cross-polarization of -10 dB and a weak echo, and data bins carry QPSK.

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - Case
     - Symbols
     - Content and purpose
   * - ``workload``
     - 12
     - Full rate with ``out_ready`` high, every engine refreshing, the loop tracking a slow offset of 0.5 degree per symbol, light noise. Measures the rate and the pass time and gives the activity for power.
   * - ``phase_step``
     - 12
     - A 40 degree phase step between symbols 5 and 6. Every bin is checked, which covers bins 768 to 1,023 of partition 3 being derotated with their own half's correction.
   * - ``freq_offset``
     - 52
     - A constant offset of 3 degrees per symbol. The loop converges and the PHASE register is checked after 52 symbols.
   * - ``noise_only``
     - 8
     - Static channel at a constant phase with receiver noise of 1,500 rms per component as the only disturbance. The loop stays within 0.1 degree per symbol of frequency and 1 degree of phase, and the PHASE register is checked at the end.
   * - ``irregular``
     - 11
     - Discarded bins before the first ``in_sos``, random gaps, a stop after symbol 2 with a drain (every bin leaves without further input), a short symbol of 300 bins, a wrong ``in_pilot`` and a wrong ``in_bin``, bins after bin 1,023 without ``in_sos``. STATUS reads 0xF and clears bit by bit.
   * - ``backpressure_random``
     - 12
     - Workload data with ``out_ready`` random at one half.
   * - ``backpressure_holds``
     - 12
     - Workload data with ``out_ready`` high for 400 and low for 600 cycles.
   * - ``config``
     - 13
     - Register writes between symbols during traffic (SCALE, SMOOTH and LOOP, NOISE, PILOT to period 16), each from the next symbol.
   * - ``reset_core``
     - 15
     - ``rst_n`` in the middle of a symbol, traffic again, then all three resets together and traffic with the reset configuration.
   * - ``reset_ctrl``
     - 12
     - ``ctrl_rst_n`` alone between symbols, after which the reset configuration applies, then ``wsp_rst_n`` alone, which leaves traffic undisturbed.
   * - ``bist``
     - 10
     - BIST started in the middle of a symbol, then traffic again under the start-up rules.
   * - ``axi``
     - 0
     - Reset values, byte strobes, writes to read-only and unmapped addresses.
   * - ``pilot_pattern``
     - 11
     - Pilot period 32 at offset 27 from reset, then period 16 at offset 5 before symbol 3, period code 3 at offset 12 before symbol 5, period 8 at offset 3 before symbol 6 and period 32 at offset 0 before symbol 9, so that changes meet both buffer halves.
   * - ``short_bands``
     - 12
     - Symbols of 200, 120, 250 and 60 bins at offset 6, each followed by a whole symbol at offset 0 whose state writes wait behind the interpolation of the short one. The channel is more frequency-selective than the static one (echo 0.4 at a delay of 9 bins), its gain alternates between 1 and 1/2 from symbol to symbol, and ``smooth_shift`` is 0.
   * - ``held_state``
     - 20
     - Five times, after the receive buffers have drained, a symbol of 1 to 3 bins at period 32 is followed by a symbol at period 16 that ends 8 bins after a pilot pair. The write of that pair waits for the interpolator of the short symbol, and the close arrives while it waits. The channel has the echo of ``short_bands`` without its gain changes.
   * - ``reset_scale``
     - 9
     - Pilot period 32 at offset 30. The third symbol stops after bin 255, and a core reset follows 23 cycles later, at the end of partition 0's interpolator scale steps for that part. Six whole symbols follow. Offset 30 sets bit 4, so an interpolation that scales by less than the whole offset moves the estimates of bins 0 to 61.
   * - ``bist_update``
     - 36
     - Static channel at a constant phase. The bench starts BIST during the case and plays it again from its start after every run.
   * - ``stall_refresh``
     - 25
     - ``out_ready`` low for 700 cycles from about beat 5,000, then high. The channel gain falls by 2% every symbol and ``smooth_shift`` is 0, so every estimate snapshot gives other weights and a late snapshot shows at the output.
   * - ``stall_snapshot``
     - 10
     - As ``stall_refresh`` with a stall of 300 cycles.
   * - ``short_refresh``
     - 12
     - Channel and ``smooth_shift`` as in ``stall_refresh``, with a symbol of 257 bins between eight whole symbols and three.
   * - ``reset_throttle``
     - 12
     - Channel and ``smooth_shift`` as in ``stall_refresh``, with ``out_ready`` random at 0.4. Three whole symbols and 600 bins are followed by a core reset and eight whole symbols, and ``out_ready`` returns to high 1,800 beats after the reset.
   * - ``period_change``
     - 10
     - PILOT 0x0701 (period 16, offset 7), three whole symbols and 158 bins of the fourth, about 190 idle cycles in which PILOT is written to 0x0600 (period 8, offset 6), then six whole symbols. A held pilot state write of the next symbol can then go into the state before the short symbol's interpolation reads it (see Memory schedules). A bin that can take the short symbol's snapshot therefore also accepts that snapshot interpolated with any one pilot state of the next symbol, in every partition.

The reset commands in these cases are 4 cycles long.

Mutants
~~~~~~~

Sign-off draws 30 mutants over every module of the partition and 20 more in its control logic, with a fixed seed, and runs every bench run on each mutant of ``dut.u_part0``. A mutant is caught when a run fails or hangs. The counts below are those of ``signoff run signoff/xpic_part.toml --only bench,mutants``.

Four cases aim at behaviour that the other cases leave unchecked. ``pilot_pattern`` sets the pilot period to 32 and changes the pattern before odd and even symbols, so each receive-buffer half must carry its own period and offset to the interpolator. ``short_bands`` ends symbols inside band 0 at pilot offset 6 and starts the next symbol at offset 0, so the next symbol's state writes wait behind the running interpolation. Its pilots are not smoothed (``smooth_shift`` = 0) and the channel gain alternates between 1 and 1/2 from symbol to symbol, so a state read out of turn gives wrong weights. ``held_state``, played in the ``short_bands`` run, closes a symbol while a pilot state write waits for the interpolator, which catches a smoother whose ``write_index`` is loaded outside the second beat. ``reset_scale``, played in the ``resets`` run, asserts a core reset at the end of partition 0's interpolator scale steps with pilot offset 30. A design that does not load ``scale_step`` in ``STATE_LOAD_HIGH`` then skips the upper offset bits after the reset and extrapolates bins 0 to 61 wrongly.

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutants
     - Caught
     - Bar
   * - all modules
     - 30, one more proved equivalent
     - 29
     - 26
   * - control logic
     - 20
     - 18
     - 14

The survivors cannot be seen at the ports:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Reason
   * - 14, ``A_BIST_ADDR[4]`` of the receive buffer inverted
     - The march test writes and reads through the same inverted bit, which only permutes the addresses. Only a faulty memory would show it, and the kit's SRAM model holds every word written. With a stuck word the BIST would report an address 16 words away from the stuck one, because it reports the word address of the first mismatch.
   * - 98, ``A_REN`` of ``u_hest0`` stuck at 1
     - During an interpolator write the kit's SRAM model copies the written word to ``A_DOUT``, at the same edge that registers the previous read's data. The inverse engine takes that register only in the cycle after a read and never after a write, so no output changes.
   * - 99, ``half_smooth_shift`` of ``rx_write`` loaded in every cycle but the first event
     - The copy then follows ``cfg_smooth_shift`` until the symbol's close. The spine changes the ``cfg_`` ports only when the next symbol's bin 0 reaches partition 0, one cycle after any close of the previous symbol. A part whose first event is also its close has at most one bin, so no pilot estimate reads the copy.

The testbench cannot plant a memory fault, because it may not reach inside the design and the mutant check simulates the design flattened. The BIST mismatch mutants of the top's own draw (92 and 103) survive for the same reason, and 92 needs two faulty words within three accesses. The unit testbench ``tests/unit/mbist_tb.sv`` corrupts read data and catches 103 but not 92.
