Dunlin-XPIC integration notes
=============================

``xpic_top`` is a hard block in IHP SG13G2 of 4,795.20 x 3,730.86 um with four instances of the hardened partition ``xpic_part``. It runs on one clock, ``clk``, at 120 MHz. These notes give what the chip needs to place, connect, time and test the block. Its ports and registers are specified in the Dunlin-XPIC interface specification, and its function, floorplan and budgets in the Dunlin-XPIC specification.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - View
     - Content
     - Status
   * - GDS
     - final layout of each level with fill, decap and spare cells, the top's with the partition's merged
     - ``xpic_part``: built by ``make part-close2`` (run P13); ``xpic_top``: written by ``make top-eco``, not built on the current RTL, whose top has a routed base but no finished layout; the top's last finished layout is run T17c, of the RTL of commit ``6e753be``, which lacks the repair of a BIST start in the cycle of a wsp reset
   * - LEF
     - abstract with pins, obstructions and supply pins
     - ``xpic_part``: built by ``make part-close2`` (run P13); ``xpic_top``: written by ``make top-abstract``, not built on the current RTL, and never built on a finished top layout (the top's last finished layout, run T17c, of the RTL of commit ``6e753be``, which lacks the repair of a BIST start in the cycle of a wsp reset, came before the target)
   * - Liberty
     - timing model at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners
     - ``xpic_part``: built by ``make part-close2`` (run P13), one corner a session; ``xpic_top``: written by ``make top-abstract``, not built on the current RTL, and never built on a finished top layout (the top's last finished layout, run T17c, of the RTL of commit ``6e753be``, which lacks the repair of a BIST start in the cycle of a wsp reset, came before the target)
   * - netlist
     - Verilog of each level with scan, as laid out
     - ``xpic_part``: built by ``make part-close2`` (run P13); ``xpic_top``: written by ``make top-eco``, not built on the current RTL (last built on run T17c, of the RTL of commit ``6e753be``, which lacks the repair of a BIST start in the cycle of a wsp reset)
   * - SPEF
     - parasitics of each level at the slow (maximum RC), typical and fast (minimum RC) corners
     - ``xpic_part``: built by ``make signoff-part`` (run P13); ``xpic_top``: written by ``make signoff-top``, not built on the current RTL (last built on run T17c, of the RTL of commit ``6e753be``, which lacks the repair of a BIST start in the cycle of a wsp reset)
   * - SDC
     - ``constraints/xpic_top.func.sdc``, ``.shift.sdc`` and ``.mbist.sdc``, and the same for ``xpic_part``
     - committed

Every view is written from the final database of its level. The timing models are written one corner a session, from the final constraints without ``set_driving_cell``, so that no arc counts the driving cell of the clock port. In the model of ``xpic_top`` the AXI arcs refer to ``clk``, because ``clk_ctrl`` is made inside the block, and the chip times them at the ``clk`` edges that the AXI rule under Clocks names. The standard cells are timed at their fast corner of 1.32 V and -40 C. The kit characterises its SRAM views at 1.32 V for -55 C only, so the SRAMs inside the partitions are timed at -55 C in the fast corner.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 8.333 ns in func and mbist, 40 ns in shift
     - port on the south edge at the southwest corner (Metal4, 10.08 um from the west edge), beside the chip's clock generator
   * - ``clk_ctrl``
     - 16.667 ns
     - ``clk`` through a clock gate inside the block, enabled in every other cycle, so no second clock enters the block

``clk_ctrl`` clocks the AXI4-Lite slave. Its edges coincide with ``clk`` edges, and the output ``ctrl_phase`` gives its phase at the boundary. The AXI master runs on ``clk`` and samples and drives the AXI signals only at the ``clk`` edges that end a cycle in which ``ctrl_phase`` is 1 (interface specification, AXI4-Lite). A master with its own 60 MHz clock aligns that clock's rising edge to those edges. The constraints use 250 ps of setup uncertainty, 50 ps of hold uncertainty and 5% on-chip variation.

Port budgets
------------

Each port is registered next to its pin. Its budget is the share of the clock period that the chip may use outside the block, in both directions.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Budget
     - Clock
   * - ``in_*``
     - 40% of the period
     - ``clk``
   * - ``out_*``
     - 45% of the period
     - ``clk``
   * - ``axi_*``
     - 50% of the period
     - ``clk_ctrl``
   * - resets, ``wsp_*``, ``scan_*``, ``test_mode``, ``ctrl_phase``
     - 50% of the period
     - ``clk``

Each port delay counts from the mean clock arrival of the port's own clock (``clk``, or ``clk_ctrl`` for the AXI ports) over the spine's registers on that clock at the same corner, not from the ``clk`` pin. The constraints take that mean with ``at_mean_arrival``, which names the register nearest to it as the reference pin of the delay. The chip's registers that drive or capture these ports must therefore be clocked at that mean arrival and balanced to it. The table gives the mean arrival after the ``clk`` pin at the registers of each port group and over every register of each clock, under the functional constraints of the final layout. Its figures are written by ``make top-port-clocks`` (``scripts/port_clock_arrival.tcl``), which measures each corner in a session of its own with sign-off's parasitics. A group whose registers lie on both clocks has a row for each, since a scan chain can start or end on a control register. The top of the current RTL has a routed base but no finished layout, so the figures are not measured; the top's last finished layout is run T17c, of the RTL of commit ``6e753be``, which lacks the repair of a BIST start in the cycle of a wsp reset, and its figures are not those of the current RTL.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Registers
     - Clock
     - Slow (ns)
     - Fast (ns)
   * - ``in_*`` ports
     - ``clk``
     - not measured
     - not measured
   * - ``out_*`` ports
     - ``clk``
     - not measured
     - not measured
   * - ``axi_*`` ports
     - ``clk_ctrl``
     - not measured
     - not measured
   * - resets, ``wsp_*``, ``scan_*`` and ``ctrl_phase`` ports
     - ``clk``
     - not measured
     - not measured
   * - resets, ``wsp_*``, ``scan_*`` and ``ctrl_phase`` ports
     - ``clk_ctrl``
     - not measured
     - not measured
   * - every register of the clock
     - ``clk``
     - not measured
     - not measured
   * - every register of the clock
     - ``clk_ctrl``
     - not measured
     - not measured

Flat timing of the first routed pass (P3 and T3) gives 6.37 ns at the slow corner and 2.86 ns at the fast corner to the latest register. Inside a partition, the routed partition's timing views (run P3) give these clock tree paths from a partition's ``clk`` pin, over the partition's 2.7 ns budget at the slow corner. The spine's tree is balanced to the arrival at the partition pins plus the mean of the two (``flow/xpic_top/clock_balance.tcl``).

.. list-table::
   :header-rows: 1

   * - Corner
     - Shortest path (ns)
     - Longest path (ns)
   * - slow, 1.08 V, 125 C
     - 2.94
     - 3.88
   * - typical, 1.20 V, 25 C
     - 1.94
     - 2.57
   * - fast, 1.32 V, -40 C
     - 1.37
     - 1.88

The planned limit is 5.1 ns from the corner pin to any register or SRAM clock pin at the slow corner, with a skew of at most 0.7 ns. The constraints assume an ``sg13g2_buf_4`` driving every input and 20 fF on every output.

Resets
------

``rst_n``, ``ctrl_rst_n`` and ``wsp_rst_n`` are active low and are sampled by synchronizers on ``clk`` inside the block. Their minimum lengths, for a pulse driven synchronously to ``clk``, and the effect of each reset on the other domains are given in the specification (Resets), and the cycles at the ports in the interface specification (Resets). ``ctrl_rst_n`` must be driven synchronously to ``clk``, because it reaches the control clock gate's enable and ``ctrl_phase`` directly, ahead of its synchronizer. A pulse of ``rst_n`` or ``wsp_rst_n`` from an asynchronous source must be one cycle longer than the minimum. The rules for the chip are:

* the AXI master must be reset with ``ctrl_rst_n``, because a transfer in flight is dropped without a response,
* after ``rst_n`` the FFT stream must start again with ``in_sos``,
* ``wsp_rst_n`` comes from the chip TAP's reset, must be asserted at power-up and aborts a running BIST,
* any combination of the three may be asserted together.

Supply
------

Each rail (VDD and VSS) enters at six taps on TopMetal2, three on the north edge and three on the south, above the west partitions, the spine and the east partitions. They are the block's only supply pins. The static drop limit of 2% per rail at 1.25 times the peak workload's power is counted from the taps (specification, Static IR drop). Chip straps that meet the taps keep 5 um from any neighbouring TopMetal2 line where one of them is wider than 5 um and they run side by side for over 50 um.

Routing and pins
----------------

Inside the block signals route on Metal1 to TopMetal1, and TopMetal2 carries the block's grid, so the chip routes no signal across the block. The FFT input pins lie on the west edge at the west channel and the demapper output pins on the east edge at the east channel, on Metal3 and Metal5. The AXI4-Lite, test access, scan, reset and ``ctrl_phase`` pins lie on the south edge under the spine, on Metal2 and Metal4.

Test access
-----------

The ``wsp_`` ports are driven by the chip TAP bridge synchronously to ``clk``, with ``wsp_en`` high for one cycle per TCK step and steps at least 3 cycles apart, which a TAP at 25 MHz or less always meets. The wrapper's instructions (BYPASS, IDCODE 0x1D5A_0C01 and BIST) and its BIST register are given in the interface specification (Test wrapper). A BIST run tests the SRAMs of the four partitions at once and holds the datapath while it runs (specification, Memory BIST and test access).

The block has 20 muxed-D scan chains, ``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]`` for partition k and bits 19 to 16 for the spine. In runs P3 and T3 each partition chain holds 2,739 flops (2,737 in the last) and each spine chain 1,118 (1,117 in the last). From run T16 the spine's first chain has a lockup latch (``scan_lockup_*``, an ``sg13g2_dllrq_1`` with its reset tied high) in front of each of the 45 registers where it changes between the control clock's branch and clk's own tree; each latch is open while the clock of the register before it is low, so its output changes only at that clock's falling edge, and the next register, on the other branch, takes at each rising edge the bit that the register before it held, with half a shift period of room for the skew between the two branches. A latch adds no stage: a chain's length is its count of flops. The other changes of branch, between the gated branches of one clock tree (6,349 in a partition's chains in run P12, 1,336 in the spine's in T15), have no latch, and shift there relies on the hold repair of the flow, which times every scan path.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Mode
     - Port settings
     - Constraints
   * - func
     - ``test_mode`` = 0, ``scan_en`` = 0
     - ``xpic_top.func.sdc``, ``clk`` at 120 MHz
   * - shift
     - ``test_mode`` = 1, ``scan_en`` = 1 while shifting and 0 for capture
     - ``xpic_top.shift.sdc``, ``clk`` at 25 MHz, ``scan_en`` timed from its input delay and ``test_mode`` bounded by one shift period, so the shift and capture paths and both test controls are timed at this period
   * - mbist
     - ``test_mode`` = 0, ``scan_en`` = 0, BIST started through the wrapper
     - ``xpic_top.mbist.sdc``, ``clk`` at 120 MHz

``test_mode`` bypasses the reset synchronizers (of ``ctrl_rst_n`` the first stage only), so scan controls the resets, and opens the control clock gate. ``scan_en`` opens every clock gate.
