# Scan chain simulation

The scan flush shifts a known sequence through every chain of the gate netlists written from the
placed or routed databases, and checks that each sequence reaches its own scan output after exactly
the chain's length in shift cycles. The partition netlist is simulated alone for its 4 chains. The
top netlist is simulated with the partition netlist in each of its four copies, which covers all 20
chains and their connection through the top.

## Chains

The stitching sorts the scan flops of a block by location and cuts them into 4 chains of equal
length, the last one shorter. The expected length of each chain is derived the same way from N, the
number of cells with a scan data pin (SCD) in the block's netlist, so a chain of ceil(N/4) flops is
expected at ports 0 to 2 and the remainder at port 3. Spare flops (names starting with `spare_`) are
never stitched and are not counted.

| top ports | chains |
| --- | --- |
| scan_in[4k+3:4k], scan_out[4k+3:4k] | partition copy u_part*k*, its chains 0 to 3 |
| scan_in[19:16], scan_out[19:16] | spine chains 0 to 3 |

## Shift conditions

| signal | value |
| --- | --- |
| clk | 25 MHz (40 ns) |
| test_mode | 1 |
| scan_en | 1 |
| rst_n, ctrl_rst_n, wsp_rst_n | 1 |
| functional inputs | open |

The reset synchronizers are bypassed in test mode, so the reset ports act directly. They are held
inactive for the whole shift.

## Stimulus and checks

Each chain receives its own pseudo-random sequence (31-bit LFSR, x^31 + x^28 + 1, seeded by the
chain number) as long as the longest chain plus 320 bits, followed by zeros that hold a single one.
Inputs change and outputs are sampled at the falling edge of the clock. A chain passes when the first
256 bits of its sequence appear at its scan output after exactly the expected length and every later
sample equals the input delayed by that length. The bench reports the measured length of each chain,
and when a chain's output carries another chain's sequence it names that chain. The run ends with the
line `scan: N passed, N failed`.

Cell models are written from the typical Liberty by Yosys (`read_liberty`), which leaves out the clock
gate, so its model comes from `tests/sim_models/sg13g2_slgcp_1.sv`. The SRAMs use the PDK's behavioral
models. Verilator evaluates a clock tree of buffers without losing bits, which the small case in
`tests/cases/scan/` checks with flops at three depths of one clock.

## Running

    make scan-sim SCAN_PART_ODB=<partition .odb> SCAN_TOP_ODB=<top .odb>
    make scan-sim-test SCAN_PART_ODB=<partition .odb>

Netlists, models and logs go to `build/scansim`. Building the partition model takes about 2.5
minutes and the top model about 5.5 minutes, while the shift itself takes under a second.

`scan-sim-test` breaks the chains in known ways and requires the simulation to fail with the matching
message, once on the small netlist in `tests/cases/scan/` and once on the real partition netlist.

| case | change | expected result |
| --- | --- | --- |
| skip | one flop takes its scan input from the flop before its predecessor | that chain one flop short |
| cut | one flop takes its scan input from a tie cell | that chain's sequence never arrives |
| cross | scan_in[0] and scan_in[1] exchanged at their loads | chains 0 and 1 each carry the other's sequence |

## Limits

A flush cannot see two flops exchanged inside one chain, since the length and the data stay the same.
Capture (scan_en low) is not exercised. The simulation has zero delay and two states, so hold on the
shift paths is left to static timing.
