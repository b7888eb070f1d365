S1: first synthesis and the multiplier count
============================================

Both levels were synthesized at full size with the flow's settings (slow corner, ABC area script, scan flops not yet in). The partition was counted without the buffers that ABC inserts, as the flow removes them before placement.

.. list-table::
   :header-rows: 1

   * - Netlist
     - ``INV_MULTS``
     - Cells without ABC buffers
     - Flops
     - Cell area (mm2)
   * - ``xpic_part``, first engine
     - 6
     - 94,289
     - 11,577
     - 1.344
   * - ``xpic_part``, engine with resolved lane sums
     - 4
     - 80,682
     - 10,954
     - 1.185
   * - ``xpic_top`` without partitions
     - n/a
     - 26,160
     - 4,250
     - 0.50

Per unit (Yosys with the slow Liberty, SRAMs as black boxes) the equalizer took about 25,600 cells, the smoother 11,600 (5,644 flops, of which 5,120 hold the smoothed pilot state), the inverse engine 18,219 at six multipliers and the interpolator 6,900.

The plan's 18,000 cells per partition and 14,000 at the top are not reachable with this arithmetic. The equalizer needs 24 multiplies per bin at one bin per cycle, and the library has no full-adder cell, so each 12x18 or 16x16 product costs about 1,000 to 1,400 cells. The inverse engine was reworked once (carry-save lane registers resolved, values held only while read), which took it from 18,219 to 14,957 cells at six multipliers and from 15,597 to 13,354 at four. Every multiplier count leaves the partition well above 18,000 cells, so ``INV_MULTS`` was set to 4, the value nearest the plan. At four multipliers the engine needs 12 cycles a bin, and the workload run measured a weight refresh of 3,976 cycles against the four-symbol limit of 4,096.

The cell limits (36,000 for a partition, 28,000 for the top) are missed and listed in ``signoff/pending``. The next reductions are a single derotator in the spine in place of one in each partition, and a narrower smoothed pilot state.
