M1: mutants
===========

The first mutants run found that the RTL as Yosys reads it did not pass the bench with no mutant on. Every run failed at the first weighted output with the V half of the data zero::

   BENCH FAIL at cycle 4381: case workload line 9025 (mode 3, 4 alternatives): bin 0 data 00000000e732e16b, expected f491f4bb0b43f492

Each unit was then read through Yosys and simulated with its own unit bench. The partition and the phase loop matched, and the pilot estimator did not (521 of 593 events wrong, only the lowest 16 bits of ``pe_data`` written). Its ``pe_data`` write used a part-select whose offset came from a structure field, which the synthesis front end resolved differently from the simulator, so the synthesized netlist would have been wrong too. The write now uses constant slices, and the estimator matches in both forms.

The second run caught 23 of 30 mutants over all modules, against 26 needed, and passed the control draw. The bench then gained a weak-signal case with PHASE read after every symbol, a prediction of REFRESH from five widely spaced symbols and after a core reset, a lower bound on the workload's REFRESH, and a case of short symbols at the last pilot pair.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules (26 of 30 needed)
     - Control (14 of 20 needed)
   * - second
     - 23 of 30
     - passed
   * - third (this commit's bench)
     - 26 of 30
     - 17 of 20

The remaining survivors change nothing at the ports as far as reasoning shows. Mutant 6 alters the shift of an estimate's second beat, which equals the first beat's because a buffer half's settings change only two symbols later. Mutant 8 alters the value the bin counter takes after bin 1,023, when the symbol is already closed. Mutant 12 makes one output queue slot load half a cycle earlier, and a slot is never read in the cycle it is written. Mutant 28 leaves the receive buffer's read enable on during writes, whose data never reaches the read register. Mutant 90 concerns a held bin that cannot be a pair's second bin. Mutants 92 and 103 stop BIST from reporting a failure, which no stimulus at the ports can provoke because no SRAM fault can be injected there.
