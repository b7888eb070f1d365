Dunlin-XPIC interface specification
===================================

Dunlin-XPIC is seen by the chip through the ports of ``xpic_top``, its AXI4-Lite registers and its test wrapper, and the hardened partition ``xpic_part`` is seen by the top level through its own ports. The function behind them is given in the Dunlin-XPIC specification, whose section names are cited here.

Every input port enters a register next to its pin (``out_ready`` through the load enable of the east pin registers) and every output is driven from a register. A cycle is one ``clk`` period. A signal is high in cycle n when it holds 1 between the edge that starts cycle n and the edge that ends it. A transfer on a valid and ready pair takes place at a rising edge of its clock at which both are high.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 12 53

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 120 MHz in func and mbist, 25 MHz in shift
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low
   * - ``ctrl_rst_n``
     - in
     - 1
     - ``clk``
     - control domain reset, active low
   * - ``ctrl_phase``
     - out
     - 1
     - ``clk``
     - phase of ``clk_ctrl``, see AXI4-Lite
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - input bin valid
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - input bin accepted at the next edge if ``in_valid`` is high
   * - ``in_data``
     - in
     - 64
     - ``clk``
     - {V.Q, V.I, H.Q, H.I}, 16-bit two's complement each, H.I in [15:0]
   * - ``in_bin``
     - in
     - 10
     - ``clk``
     - bin index, checked against the internal counter
   * - ``in_pilot``
     - in
     - 1
     - ``clk``
     - pilot flag, checked against the pilot pattern
   * - ``in_sos``
     - in
     - 1
     - ``clk``
     - start of symbol, high on bin 0
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - output bin valid
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - output bin taken at the next edge if ``out_valid`` is high
   * - ``out_data``
     - out
     - 64
     - ``clk``
     - separated bin in the format of ``in_data``
   * - ``out_bin``
     - out
     - 10
     - ``clk``
     - bin index, regenerated
   * - ``out_pilot``
     - out
     - 1
     - ``clk``
     - pilot flag, regenerated from the pattern of the bin's symbol
   * - ``out_sos``
     - out
     - 1
     - ``clk``
     - high on bin 0
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``, ``axi_awprot[2:0]``
     - 
     - 
     - ``clk_ctrl``
     - write address channel, ``axi_awready`` out, ``axi_awprot`` ignored
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - 
     - 
     - ``clk_ctrl``
     - write data channel, ``axi_wready`` out
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - 
     - 
     - ``clk_ctrl``
     - write response channel, ``axi_bvalid`` and ``axi_bresp`` out, always OKAY
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``, ``axi_arprot[2:0]``
     - 
     - 
     - ``clk_ctrl``
     - read address channel, ``axi_arready`` out, ``axi_arprot`` ignored
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - 
     - 
     - ``clk_ctrl``
     - read data channel, ``axi_rvalid``, ``axi_rdata`` and ``axi_rresp`` out, always OKAY
   * - ``wsp_rst_n``
     - in
     - 1
     - ``clk``
     - test wrapper and BIST reset, active low
   * - ``wsp_en``
     - in
     - 1
     - ``clk``
     - one step of the test wrapper per cycle high
   * - ``wsp_select_wir``, ``wsp_capture``, ``wsp_shift``, ``wsp_update``
     - in
     - 1
     - ``clk``
     - register select and operation of a step
   * - ``wsp_si``
     - in
     - 1
     - ``clk``
     - serial input
   * - ``wsp_so``
     - out
     - 1
     - ``clk``
     - serial output
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also opens every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, bypasses the reset synchronizers (of ``ctrl_rst_n`` the first stage only) and opens the control clock gate
   * - ``scan_in[19:0]``
     - in
     - 20
     - ``clk``
     - scan chain inputs, [4k+3:4k] partition k, [19:16] spine
   * - ``scan_out[19:0]``
     - out
     - 20
     - ``clk``
     - scan chain outputs in the same order, stitched by the flow

Timing budgets at the ports are 40% of the ``clk`` period for the input group (``in_*``), 45% for the output group (``out_*``), 50% of the ``clk_ctrl`` period for AXI and 50% of the clock period for every other port, in both directions.

Input stream
~~~~~~~~~~~~

A bin is accepted at an edge at which ``in_valid`` and ``in_ready`` are both high. ``in_valid`` may rise at any time and need not wait for ``in_ready``. Before a bin is accepted, ``in_valid`` may also fall and the bin may change. ``in_ready`` is a register. It is high whenever the input is not stalled, so with ``out_ready`` held high it stays high and one bin is accepted in every cycle. It falls only for the reasons listed in the specification (Symbol handling), and it is low while the core is in reset and while a BIST run or its handover holds the datapath.

The stream carries symbols of 1,024 bins in ascending order with ``in_sos`` on bin 0. Gaps are allowed anywhere. Deviations are handled as follows, each setting a STATUS bit:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Outcome
   * - bins before the first ``in_sos`` after a core reset or BIST, or after bin 1,023 without ``in_sos``
     - accepted and discarded, no output, ``sos_err`` only (not ``bin_err`` or ``pilot_err``)
   * - ``in_sos`` before bin 1,023
     - the open symbol closes short and leaves in full, ``short_err``, the bin opens the next symbol
   * - ``in_bin`` different from the internal count
     - the bin is used at the count's position and leaves with that index, ``bin_err``
   * - ``in_pilot`` different from the pattern
     - the pattern decides, ``out_pilot`` follows the pattern, ``pilot_err``

Output stream
~~~~~~~~~~~~~

A bin leaves at an edge at which ``out_valid`` and ``out_ready`` are both high. While ``out_ready`` is low, ``out_valid`` and the output fields hold. Every bin of a closed symbol leaves exactly once, in the order of acceptance, about 1,300 cycles after its input at full rate. ``out_bin`` counts from 0 in every symbol, ``out_sos`` is high on bin 0, and a short symbol leaves with its own bins only. ``out_data`` is zero until the first weight pass has completed after a core reset or BIST (specification, Start-up). ``out_valid`` is low while the core is in reset and while BIST holds the datapath.

AXI4-Lite
~~~~~~~~~

The slave is clocked by ``clk_ctrl``, which is ``clk`` through a clock gate enabled in every other cycle, so its rising edges coincide with ``clk`` edges. A ``clk_ctrl`` rising edge occurs at exactly those ``clk`` edges that end a cycle in which ``ctrl_phase`` is 1. A master clocked by ``clk`` samples and drives the AXI signals only at those edges. During a control reset ``ctrl_phase`` is held at 1 and ``clk_ctrl`` runs at the ``clk`` rate (see Resets), so the rule holds in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - AW and W
     - accepted independently and in either order. The write is applied at the first ``clk_ctrl`` edge after both have been accepted at which no write response is pending, and ``axi_bvalid`` rises at that edge. A response taken by ``axi_bready`` at that edge is still pending
   * - outstanding requests
     - one write and one read. ``axi_awready`` or ``axi_wready`` stays low from its handshake until the write is applied, ``axi_arready`` from its handshake until the read is applied
   * - read
     - applied at the first ``clk_ctrl`` edge after the AR handshake at which no read response is pending. ``axi_rdata`` is sampled at that edge and ``axi_rvalid`` rises. A response taken by ``axi_rready`` at that edge is still pending
   * - strobes
     - each byte of a field is written under its own strobe
   * - address bits [1:0], ``axi_awprot``, ``axi_arprot``
     - ignored
   * - unmapped address
     - reads 0, a write is ignored, response OKAY
   * - read-only register
     - a write is ignored, response OKAY
   * - write and read of one register applied at the same edge
     - the read returns the value before the write
   * - STATUS clear and hardware set of one bit at the same edge
     - the bit stays set
   * - core in reset
     - transfers are accepted and registers keep their values, while REFRESH, PHASE and SYMBOLS read 0
   * - control domain in reset
     - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low, and a transfer in flight is dropped without a response

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 12 8 70

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - ID
     - RO
     - [31:0] 0x5850_4943
   * - 0x004
     - PILOT
     - RW
     - [1:0] period code (0) with 0 for P = 8, 1 for 16, 2 and 3 for 32, and [12:8] offset O (2), which must be at most P-2
   * - 0x008
     - SMOOTH
     - RW
     - [2:0] smooth_shift (2)
   * - 0x00C
     - LOOP
     - RW
     - [2:0] kp_shift (1), [11:8] ki_shift (4)
   * - 0x010
     - NOISE
     - RW
     - [15:0] noise power s2 in units of the 12-bit estimate squared (256)
   * - 0x014
     - SCALE
     - RW
     - [4:0] wt_shift (18), [11:8] out_shift (10)
   * - 0x018
     - STATUS
     - W1C
     - [0] pilot_err, [1] short_err, [2] bin_err, [3] sos_err (0)
   * - 0x01C
     - REFRESH
     - RO
     - [15:0] longest time between the last two pass ends over the four partitions, in ``clk`` cycles, saturating (0), and [31:16] passes completed by partition 0, saturating (0). Until a partition's second pass end, its time counts from the end of the core reset or BIST.
   * - 0x020
     - PHASE
     - RO
     - [15:0] top 16 bits of the latest correction c_n, [31:16] top 16 bits of the latest frequency f_n (0)
   * - 0x024
     - SYMBOLS
     - RO
     - [31:0] symbols closed since the core reset or BIST (0)

Unlisted bits read 0. The loop gain settings that must not be used are listed in the specification (Loop delay and stable gains). STATUS bits are set by one-cycle events on ``clk``, and an event in a cycle without a ``clk_ctrl`` edge is held for one more cycle, so no event is lost. REFRESH, PHASE and SYMBOLS are registers on ``clk``, cleared by the core reset and by a BIST run, during which they read 0, and are read directly.

Configuration during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input port copies PILOT, SMOOTH, LOOP, NOISE and SCALE into the active set at the ``clk`` edge at which it takes bin 0 of a symbol from its pin register or skid buffer, one or more cycles after the bin's acceptance at the pins.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Write applied (register updated) at edge e
     - Outcome
   * - e before the edge at which bin 0 of symbol n is accepted at the pins
     - applies from symbol n
   * - e at or after the edge at which bin 0 of symbol n is taken by the input port
     - applies from symbol n+1
   * - e between the two
     - applies from symbol n or n+1, depending on the skid buffer's fill
   * - NOISE or wt_shift
     - from the first weight pass that starts after the symbol it applies to has reached the partition, so bins may see the old value for up to two passes
   * - a symbol in progress
     - never changes its pattern, smoothing, loop gains or output scale

A master that wants a change to apply from a given symbol completes the write (receives its response) before presenting that symbol's bin 0.

Test wrapper
~~~~~~~~~~~~

The chip TAP bridge drives the ``wsp_`` inputs synchronously to ``clk``. A cycle with ``wsp_en`` high makes one step on the register that ``wsp_select_wir`` selects (the WIR when high, else the data register of the current instruction). A step with ``wsp_capture`` high captures, else with ``wsp_shift`` high shifts, else with ``wsp_update`` high updates. Registers shift towards bit 0, which leaves first on ``wsp_so``. ``wsp_so`` shows bit 0 of the register that ``wsp_select_wir`` selected two cycles earlier, whether or not ``wsp_en`` was high, so the result of a step in cycle s shows from cycle s+3 while ``wsp_select_wir`` keeps the step's value. Steps must be at least 3 cycles apart.

.. list-table::
   :header-rows: 1

   * - WIR (3 bits)
     - Instruction
     - Data register
     - Length
     - Captured value
   * - 0, 3 to 7
     - BYPASS
     - bypass bit
     - 1
     - 0
   * - 1
     - IDCODE
     - identification
     - 32
     - 0x1D5A_0C01
   * - 2
     - BIST
     - BIST control and status
     - 61
     - status of the four partitions, bit 0 = 0

The WIR captures the current instruction, and an update loads the shifted value. The wsp reset selects BYPASS. An update of the BIST register with bit 0 set drives a start pulse to every partition two cycles after the step.

.. list-table:: BIST register, partition k = 0 to 3
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - start (written), captures 0
   * - 15k+1
     - busy
   * - 15k+2
     - done
   * - 15k+3
     - fail
   * - 15k+6 to 15k+4
     - fail_mem (0 hest0, 1 hest1, 2 wt0, 3 wt1, 4 rxbuf)
   * - 15k+15 to 15k+7
     - fail_addr, word address of the first mismatch

The outcome is valid while busy is 0 and done is 1, and fail_mem and fail_addr read 0 while fail is 0. A start and the fields are described in the specification (Memory BIST and test access).

Resets
~~~~~~

The minimum lengths, what each reset clears and its effect on the other domains are given in the specification (Resets). The cycles below are counted at the ports for a reset port low from cycle a to cycle c-1, so that it is high again from cycle c.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Ports while in reset and after release
   * - ``rst_n``
     - The datapath is in reset from cycle a+3, and ``in_ready`` and ``out_valid`` are low from cycle a+3 to cycle c+3. Bins accepted at the edges that end cycles a to a+2, while ``in_ready`` is still high, are discarded with the rest of the datapath. At the minimum length ``in_ready`` is already low in cycle c, so a bin presented in the first cycle after the release waits, and the first bin is accepted at the edge that ends cycle c+4, or by the edge that ends cycle a'+12 if that is later, for a ``wsp_rst_n`` asserted in cycle a'. After the reset the stream must start again with ``in_sos``.
   * - ``ctrl_rst_n``
     - See the table below.
   * - ``wsp_rst_n``
     - The wrapper is in reset from cycle a+2 and ``wsp_so`` is low from cycle a+3. A step with ``wsp_en`` high in cycle c+2 or later is performed. ``wsp_rst_n`` must be asserted at power-up, because the BIST engines have no other reset. An engine that is running, or has powered up in a running state, walks its exit sequence and holds the datapath, and ``in_ready`` is high again by cycle a+12.

.. list-table:: Control reset
   :header-rows: 1
   :widths: 22 78

   * - Cycle
     - Ports
   * - a+1 to c+2
     - ``ctrl_phase`` is 1 and ``clk_ctrl`` has an edge at the end of every cycle
   * - end of a+1
     - the handshake outputs are cleared
   * - a+2 to c+2
     - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low
   * - end of c+2
     - first functional ``clk_ctrl`` edge
   * - c+3
     - ``axi_awready``, ``axi_wready`` and ``axi_arready`` are high, ``ctrl_phase`` is 0 and alternates from here on
   * - end of c+4
     - a request held valid through the reset is accepted

A transfer at the edges that end cycles a and a+1 is dropped without a response.

In test mode ``rst_n`` and ``wsp_rst_n`` act and are released at the next edge, because their synchronizers are bypassed, so ``in_ready`` is low from cycle a+1 to cycle c for a ``rst_n`` pulse. ``ctrl_rst_n`` clears the handshake outputs at the next ``clk_ctrl`` edge and resets the control registers one edge later, because only the first stage of its synchronizer is bypassed.

Shared resources
----------------

Where two requests can meet on one address or resource the outcome is fixed as follows.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Resource
     - Requests
     - Outcome
   * - receive buffer port (partition)
     - write of an arriving bin and read of a granted bin in one cycle
     - Cannot occur. The spine never grants a read to a partition in a cycle in which it sends that partition a bin, and both paths are equally deep. Should they meet, the write wins, the read follows in the next cycle, and an assertion reports the deferred grant.
   * - receive buffer half
     - writes of symbol n+2 and reads of symbol n in one half
     - Cannot occur. The half is released (``in_free``) only after the last read of symbol n, and the spine sends no bin of a later symbol to the partition without a free half.
   * - estimate SRAMs (partition)
     - interpolator write and inverse engine read in one cycle
     - The write wins. The engine issues the read again in a later cycle, so each pass reads either the old or the new estimate of a bin, never a mixture of its two words.
   * - weight SRAMs (partition)
     - equalizer read and inverse engine write in one cycle
     - The read wins. The write stays in the engine's result queue. A bin is read with the weights of one complete pass result for that bin.
   * - smoother state (partition)
     - interpolator read of the closed symbol and update by a new estimate
     - The update's write-back waits until the interpolator has read the entry. If the next estimate needs the write register first, the entry is written whole at once and the interpolator reads it with that one newer estimate (specification, Memory schedules).
   * - correction of a buffer half (partition)
     - new correction for a half while that half is read
     - Cannot occur. The correction of symbol n+2 exists only after symbol n+2 has been written, which needs symbol n's half to be released first.
   * - a register (AXI)
     - write and read applied at one edge
     - The read returns the old value.
   * - STATUS bit
     - clear by a write and set by an event at one edge
     - The bit stays set.
   * - configuration registers
     - write during traffic
     - See Configuration during traffic.
   * - datapath
     - BIST started during traffic
     - ``in_ready`` and ``out_valid`` fall in the cycle after the start pulse and stay low for the run. For a run that passes, started by a pulse in cycle s (the update step in cycle s-2), busy falls in the BIST register in cycle s+15,369 and ``in_ready`` rises in cycle s+15,374. Bins in flight and buffered bins are discarded. Registers keep their values and AXI transfers continue. After the run the datapath restarts as after ``rst_n``.
   * - BIST engine
     - start while busy
     - For a run started by a pulse in cycle s, a start pulse up to cycle s+15,367 is ignored; a pulse from s+15,368 starts a new run. The engines take a pulse one cycle after the spine and are idle from s+15,369, so a pulse in s+15,368 reaches them after busy has fallen, although the BIST register still shows busy in that cycle. The spine still covers the 7 cycles after an ignored pulse, so a pulse in the last cycles of a run can delay the rise of ``in_ready`` by up to 3 cycles.
   * - BIST engine
     - start near a ``wsp_rst_n`` pulse
     - The start is ignored or the run is aborted, as the table below gives.
   * - BIST run
     - ``rst_n`` or ``ctrl_rst_n`` during a run
     - The run continues and reports its result.
   * - BIST run
     - ``wsp_rst_n`` during a run
     - The run is aborted through its exit sequence, reports no result (busy, done and fail 0), and the datapath restarts as after ``rst_n``.

A start that meets a wsp reset is either ignored or taken and aborted, by the spine and every engine alike (specification, Memory BIST and test access). The table gives the outcome for the update step in cycle u and ``wsp_rst_n`` low from cycle a, at full rate with ``out_ready`` high. It is the same for a reset of one cycle and for a reset held low.

.. list-table:: BIST start and wsp reset
   :header-rows: 1
   :widths: 14 18 22 46

   * - a
     - Start
     - ``in_ready``
     - Bins
   * - u-3 to u-1
     - no start pulse
     - stays high
     - Every bin leaves once, in order.
   * - u
     - ignored
     - stays high
     - Every bin leaves once, in order.
   * - u+1, u+2
     - run aborted
     - low from u+3 to u+11
     - Bins that have not left by cycle u+2 are discarded, ``out_valid`` is low from u+3, and the input discards bins until the next ``in_sos``.
   * - u+3, u+4
     - run aborted
     - low from u+3 to a+11
     - As for u+1.

An aborted start reports no result (busy, done and fail 0). A wsp reset later than u+4 has the outcome of one during a run.

Partition ports
---------------

The partition ``xpic_part`` has every signal pin on the edge that faces the spine. Every input is registered inside the partition and every output leaves from a register, with a budget of 50% of the ``clk`` period each way. The resets arrive already synchronized by the spine. The table gives the cycle offsets at the partition's ports.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 67

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset
   * - ``wsp_rst_n``
     - in
     - 1
     - synchronized test reset, BIST engine only
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls, ``scan_en`` opens the clock gates
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - 4
     - scan chains, stitched by the flow
   * - ``in_valid``
     - in
     - 1
     - a bin for the receive buffer
   * - ``in_close``
     - in
     - 1
     - closes the partition's part of the current symbol without a bin (short symbol)
   * - ``in_bin``
     - in
     - 8
     - local bin index
   * - ``in_data``
     - in
     - 64
     - bin as received
   * - ``in_free``
     - out
     - 1
     - one-cycle pulse when a receive-buffer half is released, and the spine starts with two credits
   * - ``pe_valid``
     - in
     - 1
     - a pilot estimate
   * - ``pe_close``
     - in
     - 1
     - after the symbol's last estimate for this partition, also when it had none
   * - ``pe_index``
     - in
     - 5
     - pilot pair j
   * - ``pe_data``
     - in
     - 128
     - derotated estimate E'_00, E'_10, E'_01, E'_11 in [31:0] to [127:96], each {im, re}
   * - ``res_valid``
     - out
     - 1
     - one pulse per symbol with the residual sum
   * - ``res_data``
     - out
     - 64
     - {rho_im[31:0], rho_re[31:0]}
   * - ``res_pass``
     - out
     - 1
     - one-cycle pulse at the end of each weight pass
   * - ``cpe_valid``
     - in
     - 1
     - a correction
   * - ``cpe_half``
     - in
     - 1
     - receive-buffer half of the correction's symbol
   * - ``cpe_cos``, ``cpe_sin``
     - in
     - 16
     - correction, Q1.14
   * - ``out_req``
     - in
     - 1
     - read grant of the next bin of the current part
   * - ``out_done``
     - in
     - 1
     - the part's last grant has been sent, also for a part of zero bins, and releases the half
   * - ``out_valid``
     - out
     - 1
     - an equalized bin, exactly 11 cycles after its ``out_req`` at the ports
   * - ``out_data``
     - out
     - 64
     - equalized bin
   * - ``cfg_pilot_period``
     - in
     - 2
     - active set, period code
   * - ``cfg_pilot_offset``
     - in
     - 5
     - active set, pilot offset
   * - ``cfg_smooth_shift``
     - in
     - 3
     - active set, smoothing shift
   * - ``cfg_noise``
     - in
     - 16
     - active set, noise power
   * - ``cfg_wt_shift``
     - in
     - 5
     - active set, weight scale
   * - ``cfg_out_shift``
     - in
     - 4
     - active set, output scale
   * - ``bist_start``
     - in
     - 1
     - one-cycle start pulse
   * - ``bist_busy``, ``bist_done``, ``bist_fail``
     - out
     - 1
     - BIST status
   * - ``bist_fail_mem``
     - out
     - 3
     - 0 hest0, 1 hest1, 2 wt0, 3 wt1, 4 rxbuf
   * - ``bist_fail_addr``
     - out
     - 9
     - word address of the first mismatch

The ``cfg_`` ports carry the active set of the symbol that the spine is dealing. The partition takes them at its first event of each symbol (the first bin or ``in_close``) and uses that copy for every step of the symbol, and the inverse engine takes ``cfg_noise`` and ``cfg_wt_shift`` at the start of each pass. Bins of a symbol arrive in ascending local order. ``pe_`` events of a symbol arrive in pair order and at least two cycles apart, followed by one ``pe_close``. The spine sends the correction of symbol n before the first ``out_req`` of symbol n, and sends ``out_req`` only to the partition whose part is next in symbol order and never in a cycle in which it sends that partition a bin. Returned bins come back in grant order with the fixed latency given for ``out_valid``.

.. list-table:: Partition port timing and rules
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Rule or outcome
   * - ``rst_n`` low at the port from cycle a
     - minimum 1 cycle, ``in_free``, ``res_valid``, ``res_pass`` and ``out_valid`` low from cycle a+2, ``bist_`` outputs unchanged
   * - first cycle with ``rst_n`` high at the port
     - a bin, estimate, correction or grant arriving in this cycle is dropped, and transfers are accepted from the second cycle
   * - ``in_valid`` with ``in_close``
     - the bin belongs to the closing symbol, and a bin of the next symbol must not arrive in that cycle
   * - ``pe_valid`` with ``pe_close``
     - the estimate belongs to the closed symbol
   * - first estimate of a symbol
     - must not reach the port before the symbol's first event on ``in_``
   * - ``res_valid``
     - 7 cycles after ``pe_close`` at the port
   * - ``in_free``
     - 3 cycles after ``out_done`` at the port
   * - ``res_pass``
     - 1 cycle after the end of a weight pass
   * - correction in use
     - 2 cycles after ``cpe_valid`` at the port, so no later than 2 cycles after the first ``out_req`` of its symbol
   * - ``bist_start`` while ``bist_busy``, or with ``wsp_rst_n`` low
     - ignored
