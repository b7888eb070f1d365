# Dunlin-XPIC

Dunlin-XPIC is the cross-polarization interference canceller of a dual-polarization OFDM point-to-multipoint microwave modem. It takes FFT output at one bin per cycle, estimates the 2x2 channel of every active bin from pilot pairs, computes MMSE separation weights, removes the common phase error of each symbol and returns the separated polarizations in the input's format. It is built in IHP SG13G2 at 120 MHz as a top level `xpic_top` (the spine) and four copies of one hardened partition `xpic_part`, each partition holding five SRAMs (20 in all).

![Routed top level xpic_top with its four partitions, run T6](runs/t6_top_route.png)

The design is **not signed off**. Both levels were rebuilt from an empty `build/` by the targets of `make signoff` (partition run P6, top run T5). The partition went through routing, one ECO round with sign-off's parasitics, fill and GDS, and its `signoff run` ends `SIGNOFF OPEN`: everything that fails stands on the pending list. It misses setup by 101 ps on four endpoints and hold by 15 ps on one scan input, a few slew and capacitance limits, one clock-pin slew, the `size` bar and two global densities (Activ, and TopMetal2, which it leaves to the top), and passes LVS, the main DRC deck, routing, antennas, equivalence, gate-level simulation and the mutant bars. The top was placed and routed on the partition's views after its clock tree and judged with its final views before any ECO round: it routes without a violation, and misses setup by 1.98 ns on 271 endpoints, hold by 0.38 ns on scan paths, its drop limit with the partitions' power counted (1.47% against 1.0%), and gate-level simulation on the SRAM wrappers' BIST-enable assertion. Its ECO round crashed twice at the end of its incremental global route, so the top has no final GDS, DRC or LVS. The figures below give each result with the run that made it.

## Targets and results

Bench figures come from the testbench at `HEAD`. Layout figures come from runs P6 (the partition from a clean build through its ECO round) and T5 (the top on P6's tree views, before its ECO round), and where stated from P4, T4 and the runs before them, recorded in `runs/`.

| Target (statement of work) | Limit | Result | Source |
|---|---|---|---|
| Sustained throughput, one bin per cycle | 1.0 bins/cycle | 1.0000 | bench run `workload` |
| Weight refresh at `INV_MULTS` = 4 | 4 symbols (4,096 cycles) | 3,964 cycles | bench run `workload` |
| Phase loop latency, last residual to every derotator | 40 cycles | 37 cycles to the latch, in use from 38 | unit bench `phase_loop_tb` |
| Partition setup, func and mbist, slow corner with 5% OCV | slack >= 0 | +0.030 ns (P6: -0.101 ns on 4 endpoints) | run P7, `signoff run` |
| Partition setup, shift (25 MHz), slow | slack >= 0 | +16.11 ns | run P7, `signoff run` |
| Partition setup at the typical and fast corners, func | slack >= 0 | +1.74 ns / +2.56 ns | run P7, `signoff run` |
| Partition hold, every mode, slow / typical / fast | slack >= 0 | +0.149 / +0.071 / +0.007 ns (P6: +0.017 / -0.013 / -0.015) | run P7, `signoff run` |
| Partition slew, capacitance and clock-pin slew | within the library's and the constraints' limits | the receive buffer's `A_BIST_ADDR[5]` and `[3]` over the SRAM's slew limit at every corner (0.906 ns against 0.595 ns at slow), 5 pins in all at slow, and 6 drivers over 300 fF (worst 341.3 fF); one register clock pin at 335.2 ps against 150 ps at typical (P6: 14 slew, 11 capacitance) | run P7, `signoff run` |
| Top setup, func and mbist, slow / typical / fast | slack >= 0 | -1.982 ns WNS, -263.6 ns TNS, 271 of 10,124 endpoints / +1.49 / +2.47 ns, before any ECO round; partitions timed by P6's views (T4: -1.805 ns, 107 endpoints) | run T5, `signoff run` without the decks |
| Top hold, func / shift, worst corner | slack >= 0 | -0.043 ns (one endpoint) / -0.381 ns (41 scan paths at slow), before any ECO round | run T5, `signoff run` without the decks |
| Flat timing across the hierarchy, func and mbist, slow / fast | slack >= 0 | setup -1.982 ns (289 endpoints, TNS -264.5 ns) / +2.22 ns; hold -0.034 / -0.022 ns (14 and 13 endpoints); shift hold -0.346 ns at slow (54 endpoints) and -0.154 ns at fast; T5 before its ECO round | `scripts/flat_timing.py slack`, routed P6 and T5 with sign-off's parasitics |
| Clock insertion from the corner pin, slow / fast | 5.1 ns, 2.4 ns to a partition pin | 6.29 / 2.82 ns; partition pins driven at 1.83 to 1.88 ns (slow), 0.82 to 0.85 ns (fast); P4 and T4: 6.12 / 2.79 ns | `scripts/flat_timing.py clocks`, routed P6 and T5 |
| Clock insertion inside a partition, slow | 2.7 ns | 2.83 to 3.77 ns in the flat layout of P6 and T5 (P4 and T4: 2.84 to 3.76 ns) | `scripts/flat_timing.py clocks`, routed P6 and T5 |
| Clock skew over every register and SRAM, slow / fast | 0.7 ns | 1.63 / 0.75 ns over 48,327 pins (P4 and T4: 1.50 / 0.71 ns); mean arrivals of the spine's registers and the partitions' 5.28 and 5.29 to 5.34 ns at the slow corner | `scripts/flat_timing.py clocks`, routed P6 and T5 |
| Clock-pin slew (own check) | where the SDC limits it | not applicable, no SDC sets `set_max_transition -clock_path` | `scripts/flat_timing.py slew` |
| Cells per partition | planned 18,000, bar 54,000 | 80,614 judged by `signoff run` (117,482 placed, with tree, repair, hold, spares and diodes) | runs P3 and P6 |
| Cells at the top | planned 14,000, limit 28,000 | 32,872 at synthesis with the four partition instances | run T5 |
| Partition utilization | 52% | 51.41% (held to 52% within 2 points; fill and decap aside) | `scripts/check_layout.py`, P7 |
| Channels between partitions | at most 30 um | 26.46 um, both channels | `scripts/check_layout.py`, T5 |
| Outline aspect ratio | about 1.3:1 | 1.285:1 (4,795.20 x 3,730.86 um), partition 2,230.08 x 1,818.18 um | `scripts/check_layout.py`, T5 and P6 |
| Pin edges and supply taps | FFT west, output east, AXI and test south, clock at the southwest corner, 3 + 3 taps a rail | every group on its edge, `clk` 10.09 um from the corner, 3 + 3 taps | `scripts/check_layout.py`, T5 and P6 |
| Decap | at least 5% of a partition's cell area | 26.69% (P6: 6.61%; the second ECO round adds decap in wide gaps for Activ density) | `scripts/check_layout.py`, P7 |
| Spare-cell distance | at most 100 um | 99.81 um in the partition (438 clusters), 83.25 um at the top (253) | `scripts/check_layout.py`, P6 and T5 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide for over 50 um | closest such pair 10.00 um | `scripts/check_layout.py`, T5 |
| Static IR drop, partition | 0.6% at the workload's power | VDD 0.153%, VSS 0.110% at 74.30 mW | run P7, `signoff run` |
| Static IR drop, top | 1.0% at the workload's power | VDD 1.47%, VSS 1.42% at 337.1 mW with each partition's 74.27 mW in the top's grid, worst at the spine's centre (T4: 0.32% with the spine's 40 mW alone) | run T5, `signoff run` |
| Antennas | zero | partition 0; top 11 nets (worst ratio 941 on Metal4) after one antenna round, before any ECO round | runs P6 and T5, `signoff run` |
| Routing | no violation | partition 0; top 0 | runs P6 and T5, `signoff run` |
| DRC, LVS and density after fill | clean, in window | partition: LVS clean, main deck clean but two global densities, Activ under 35% (`AFil.g`) and TopMetal2 at 0% (`TM2.c`, a layer the partition leaves to the top); Metal2 and Metal3 meet their densities with the drawn filler; the kit's extra rules not run (over 3 h single-threaded in P4); top not run | run P6, `signoff run` |
| Scan chains | 20 chains near 900 flops | 16 partition chains of 2,737 to 2,739 and 4 spine chains of 1,117 to 1,118; every chain shifts through (20 passed) | `make scan-sim` on the routed P6 and T5 |
| Four-state reset simulation | no control output unknown after reset | 0 unknown control outputs in 400 cycles | `make xsim` |
| Coverage, lines / branches | 90% / 90% | 99.58% / 98.70% | `signoff run --only coverage` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 26 of 30 / 17 of 20 in the top's draw; 28 of 30 / 17 of 20 in the partition's own draw | `signoff run --only mutants` in CI, runs P4 and P6 |

`signoff run` on P6 (every check, the kit's extra rules left out as `[decks] extra_rules = false` states) ended `SIGNOFF OPEN xpic_part (not signed off): 23 passed; open: size, drc, slack, clocks, electrical` and wrote the partition's row of `runs/signoff.csv`. On T5, with the groups function, logic, timing, layout and project (DRC and LVS need the ECO variant's GDS), it ended `SIGNOFF FAIL xpic_top (not signed off): 20 passed; failed: gatesim, ir, record; open: macros, antenna, slack, clocks, electrical, levels`; `gatesim` and `ir` are new misses, and a run with `--record` wrote the top's row. With those two on the pending list the same run ends `SIGNOFF PARTIAL xpic_top (not signed off): 21 passed; open: gatesim, macros, antenna, ir, slack, clocks, electrical, levels; not run: drc, lvs`: every check it ran passes or is open.

## RTL freeze

The RTL is frozen at commit `37c1f6f`. That commit's only change to the RTL named the inverse engine's phase-clock indices as localparams so that the coverage build can read them. Equivalence against P3's netlist passes. A later RTL change needs a reason from a report, a review or a failing test. Three such reasons stand now: the partition's size (`signoff/pending`, `xpic_part:size`), the depth of the clock gates' branches (the clock tree rows below), and the bench run `period_change`, which stops on the smoother's write-hold assertion where the specification expects a degraded result.

## Using the repository

The project needs these tools, all installed on the build machine: the `signoff` command (the project's sign-off, which judges every check it names), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the IHP SG13G2 PDK in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the reference model's own checks, `signoff run` on the top with `lock,design,bench,coverage,mutants` and on the partition with `lock,design`, the bad-input tests of the project's own checks (`make check-tests`: flat timing, layout, the four-state simulation and the small scan cases), the partition's flow through placement with `scripts/check_floorplan.py` and `signoff run --early`, and the top's synthesis with `signoff run --early` on its netlist. It runs the benches and the early flow side by side (`make -j4`), and the flow's own makefile one job at a time. `.ci/run` on a clean clone with an empty `HOME` passed at `1a1b106` in 27 min 39 s on the build machine while sign-off runs and the flat checks shared it, and in 19 min 33 s on an idle machine at `81ba452`, against an aim of 20 (44 minutes before the benches and the early flow ran side by side).

Other targets:

| Target | Does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make unit` | builds and runs the unit testbenches under `tests/unit/` |
| `make part-place`, `make part-route`, `make part-final` | the partition's flow through placement, routing, or fill and GDS (`flow/flow.mk`) |
| `make top-place`, `make top-route`, `make top-final` | the same for the top, which reads the partition's views (`flow/top.mk`) |
| `make part-eco` (`part-eco1`, `part-eco2`, `part-eco3`) | the partition's three ECO rounds on its routed database (`flow/scripts/eco.tcl`) with sign-off's parasitics of the round before, in the flow variants `eco`, `eco2` and `eco3`, each with its fill, GDS and views |
| `make top-eco` | the top's two ECO rounds (slow corner under the functional constraints, fast corner under the flow's), then fill and GDS with the partition's last views |
| `make top-base-gds` | the routed top before its ECO rounds, streamed for an early look at the decks |
| `make signoff` | both levels to GDS through their ECO rounds, `signoff run` on each, then every own check (`make -k`, so each reports) |
| `make layout-check-part`, `make layout-check-top` | `scripts/check_layout.py` on a routed database |
| `make scan-sim` | the scan flush through all 20 chains (`tests/scan`) |
| `make flat-timing`, `make clock-check` | timing, insertion and skew across the hierarchy (`scripts/flat_timing.py`) |
| `make xsim` | the four-state reset simulation in Icarus (`tests/xsim`) |

`make signoff` runs both levels in one make graph (`make -k -j3 signoff-part signoff-top`, then the own checks). The top starts from the partition's abstract and timing views after its clock tree (`build/flow/results/ihp-sg13g2/xpic_part/cts`), beside the partition's routing and ECO round, and the partition's sign-off run follows its ECO views, beside the top's ECO rounds. Runs P6 and T5 came from an empty `build/` by these targets on a 15-core machine, at eight threads for the partition and seven for the top, but not in one unbroken command: the tree stage ran twice under the parallel make (fixed in `94dde62`), and the partition's ECO round (fixed in `008bcc6`) and the top's global route (`008bcc6`) each stopped once and were started again by hand from their last stage. Stage times: partition synthesis to placement 18 minutes, tree 4.5, global route 20, detailed route 69 with three antenna rounds, finish and filled GDS 10, ECO round with its fill, GDS and views 51, sign-off run 26 (2 h of partition stages before the ECO); top synthesis to placement 5.5 minutes, tree 4, global route 7.5, detailed route 92 with one antenna round, final report 3. The top's ECO round did not finish: its incremental global route crashed twice after about 25 minutes, so a complete `make signoff` has no measured duration yet; without the top's ECO, GDS and decks it took 4 h 24 min from the empty `build/` to the top's sign-off run.

`build/` holds every generated file and can be a link to a cache folder.

## Status

Closed: the specification (`doc/specification.rst`), the interface (`doc/interface.rst`), the integration notes (`doc/integration.rst`), the review table (`doc/design_review.rst`), the reference model with its generated cases, the frozen RTL, the testbench (eleven runs, coverage above 98%, 28 of 30 partition mutants caught), constraints for the modes `func`, `shift` and `mbist` at both levels, the first full layout pass of both levels to GDS (runs P3 and T3), an ECO stage on routed databases (`flow/scripts/eco.tcl`, runs P4 and P6), Activ, Metal2 and Metal3 filler drawn into each GDS (`flow/scripts/gds_fill.py`), and a clean rebuild of the partition to a sign-off run whose every miss is on the pending list (P6).

The project's own checks, each seen to fail on bad inputs in `make check-tests`:

| Check | Script | Measures |
|---|---|---|
| Layout | `scripts/check_layout.py` | partition utilization, channels, aspect ratio, pin edges and taps, decap share, spare-cell distance, TopMetal2 spacing |
| Floorplan and scan in CI | `scripts/check_floorplan.py` | the placed partition's utilization, keep-outs, macros, supplies, pin sides, layers and chains |
| Flat timing | `scripts/flat_timing.py slack` | setup and hold across the hierarchy in every mode at the slow and fast corners, from each level's final netlist and parasitics |
| Clock tree | `scripts/flat_timing.py clocks`, `slew` | insertion from the corner pin and inside a partition, skew over every register and SRAM clock pin, clock-pin slew where the SDC limits it |
| Scan flush | `tests/scan` | every chain's length and data through a gate-level model |
| Four-state reset | `tests/xsim` | no control output unknown after the minimum resets, in Icarus |

Open, each listed in `signoff/pending` with its figure:

- Both levels are far above the planned cell counts, and the partition misses the `size` bar. The equalizer's 24 products a bin at one bin per cycle and the 5,120-bit smoothed pilot state cost more than the plan allowed.
- The clock trees miss their budgets. The partition's register tree is 15 to 16 levels deep and its gated branches eight, so its insertion is 2.94 to 3.88 ns at the slow corner against 2.7 ns (P3's view), and the clock gates sit on a shallow branch about 1 ns ahead of the registers that drive their enables. In the flat layout of P6 and T5 the insertion is 6.29 ns at the slow corner against 5.1, 2.83 to 3.77 ns inside a partition, and the skew 1.63 ns (0.75 ns fast) against 0.7.
- After its ECO round (P6) the partition misses setup by 101 ps on four equalizer paths and hold by 15 ps on one scan input; 14 pins miss their slew limit and 11 drivers 300 fF, on nets that the ECO created or loaded and saw without wire load, and one register clock pin sees 337.8 ps against 150 ps. A second round with P6's parasitics would see them loaded.
- The partition's DRC finds Activ under the kit's 35% global density (the drawn Activ filler adds only 0.5% of the die, between the rows' cells) and TopMetal2 at 0%, a layer it leaves to the top. The kit's extra rules are not run (over 3 h single-threaded in P4).
- The top (T5, before any ECO round) misses setup by 1.98 ns on 271 endpoints and hold by 0.38 ns on 41 scan paths; 6 pins miss their slew limit, 86 drivers 600 fF, `clkbuf_0_clk_ctrl` its fanout limit, eleven nets break the antenna rule, one phase-loop port register lies 0.524 ns from the ports' mean arrival, and P6's final abstract obstructs otherwise than the tree-stage one T5 was routed on. Its static drop is 1.47% against 1.0% with the partitions' power in its grid. Its ECO round (`make top-eco`) read +0.033 ns of setup and +0.081 ns of hold in its session but crashed at the end of its incremental global route (signal 11), twice: once as first written, once with the split clock net's non-default rule removed and the top's own layer reduction (T5). The top has no final GDS, and its DRC and LVS have not run.
- The top's gate-level runs simulate the partition from its RTL and stop on the SRAM wrappers' BIST-enable assertion, which fires before reset from an all-ones or random start (`xpic_top:gatesim`, `sram_bist_assertion`).
- Chains hold 2,739 flops in a partition against about 900, and no lockup latch stands where a chain changes clock branch.
- Bench run `period_change` fails (see RTL freeze), and with no signal at all the phase loop's frequency integrator performs a random walk (specification, Phase loop).
- Five mutants survive the partition's draw in P6 (14, 29 in the whole draw; 96, 98, 99 in control logic: the BIST address into the receive buffer, the interpolator's step, the smoother's write index, an estimate SRAM's read enable and the receive writer's first event); each wants a sharper bench check.
