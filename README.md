# Dunlin-XPIC

Dunlin-XPIC is the cross-polarization interference canceller of a dual-polarization OFDM point-to-multipoint microwave modem. It takes FFT output at one bin per cycle, estimates the 2x2 channel of every active bin from pilot pairs, computes MMSE separation weights, removes the common phase error of each symbol and returns the separated polarizations in the input's format. It is built in IHP SG13G2 at 120 MHz as a top level `xpic_top` (the spine) and four copies of one hardened partition `xpic_part`, each partition holding five SRAMs (20 in all).

![Placed top level xpic_top with its four partitions, run T2](runs/t2_top_place.png)

The design is **not signed off**. The RTL is complete and passes its testbench, and both levels are placed. Clock trees, routing, GDS and the full sign-off run are the next work, and both levels are well above their planned cell counts (see below).

## Targets and results

Figures come from the runs named in `runs/` (P2 on the partition RTL of `ad97d8f`, T2 on the spine RTL of `2a8af2f`) and from the bench at `HEAD`. Layout figures are from placement, with placement parasitics and ideal clocks, and are estimates.

| Target (statement of work) | Limit | Result | Source |
|---|---|---|---|
| Sustained throughput, one bin per cycle | 1.0 bins/cycle | 1.0000 | bench run `workload` |
| Weight refresh at `INV_MULTS` = 4 | 4 symbols (4,096 cycles) | 3,964 cycles | bench run `workload` |
| Phase loop latency, last residual to every derotator | 40 cycles | 37 cycles to the latch, in use from 38 | unit bench `phase_loop_tb` |
| Core clock 120 MHz at slow, 1.08 V, 125 C, partition, func | slack >= 0 | -0.048 ns WNS, -0.30 ns TNS (placed) | run P2 |
| Same, partition, mbist / shift (25 MHz) | slack >= 0 | -0.048 ns / +17.5 ns (placed) | run P2 |
| Same, top, func / mbist / shift | slack >= 0 | +0.071 / +0.071 / +15.49 ns WNS (placed) | run T2 |
| Cells per partition | planned 18,000, limit 36,000 | 80,682 at synthesis | run S1 |
| Cells at the top | planned 14,000, limit 28,000 | 32,876 at synthesis with the four partition instances, 36,217 placed | run T2 |
| Partition utilization | 52% | 42.8% at placement, before tree and repairs | run P2 |
| Channels between partitions | at most 30 um | 26.46 um | run T1 |
| Outline aspect ratio | about 1.3:1 | 1.285:1 (4,795.20 x 3,730.86 um) | run T1 |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 26 of 30 / 17 of 20 | `signoff run --only mutants`, run M1 |
| Clock insertion and skew | 5.1 ns, 2.7 ns in a partition, 0.7 ns skew | not yet measured | |
| Hold at the fast corner | slack >= 0 | not yet measured | |
| Static IR drop per rail | 2% at 1.25 times the workload (1.0% top, 0.6% partition) | not yet measured | |
| Antennas, density after fill, DRC, LVS | zero, in window, clean | not yet built | |
| Decap share, spare-cell distance | at least 5%, at most 100 um | not yet built | |

## Using the repository

The project needs these tools, all installed on the build machine: the `signoff` command (the project's sign-off, which judges every check it names), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the IHP SG13G2 PDK in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the reference model's own checks, `signoff run` on the top with `lock,design,bench,mutants` and on the partition with `lock,design`, the partition's flow through placement with `scripts/check_floorplan.py` (utilization, keep-outs, macro orientation and legality, supply connections, pin sides, routing layers, scan chains) and `signoff run --early` on the placed partition, and the top's synthesis with `signoff run --early` on its netlist. It took 58 minutes in a clean clone on 15 cores: 11 for the bench and mutants, the rest for the partition from synthesis through placement and its checks.

Other targets:

| Target | Does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make unit` | builds and runs the unit testbenches under `tests/unit/` |
| `make part-place`, `make top-place` | the flow of one level through placement (`flow/flow.mk`, `flow/top.mk`) |
| `make signoff` | every level to GDS, then `signoff run` on each (not yet run) |

`build/` holds every generated file and can be a link to a cache folder.

## Status

Closed: the specification (`doc/specification.rst`), the interface (`doc/interface.rst`), the integration notes (`doc/integration.rst`), the review table (`doc/design_review.rst`), the reference model with its generated cases, the full RTL, the testbench (nine runs, all passing), constraints for the modes `func`, `shift` and `mbist` at both levels, and placement of both levels on the designed floorplan.

Open, each listed in `signoff/pending` where the command judges it:

- Both levels are far above the planned cell counts. The equalizer's 24 products a bin at one bin per cycle and the 5,120-bit smoothed pilot state cost more than the plan allowed, and the partition misses the `size` bar. `INV_MULTS` is 4, the value nearest the plan.
- With no signal at all, the phase loop's frequency integrator performs a random walk (specification, Phase loop).
- No clock tree, routing, GDS or full sign-off run yet, so the layout targets in the table are not measured.
