# Dunlin-XPIC

Dunlin-XPIC is the cross-polarization interference canceller of a dual-polarization OFDM point-to-multipoint microwave modem. It takes FFT output at one bin per cycle, estimates the 2x2 channel of every active bin from pilot pairs, computes MMSE separation weights, removes the common phase error of each symbol and returns the separated polarizations in the input's format. It is built in IHP SG13G2 at 120 MHz as a top level `xpic_top` (the spine) and four copies of one hardened partition `xpic_part`, each partition holding five SRAMs (20 in all).

![Routed top level xpic_top with its four partitions, run T4](runs/t4_top_route.png)

The design is **not signed off**. Both levels have been taken through clock trees, routing, fill and GDS (partition run P3, top run T3), and the partition then through an ECO round on its routed database (run P4). `signoff run` has judged P4 on every check, with two of the extra DRC decks unfinished when the session ended. After the ECO the partition meets hold at every corner and misses setup by 82 ps on eight paths, and passes LVS, routing, antenna, gate-level simulation and the mutant bars, but it misses the `size` bar, a few slew and capacitance limits, the kit's density and two placement-related DRC rules, and its clock tree is deeper than its budget. The top was routed again on P3's abstract with the router run to its end (run T4) and judged on its logic, timing and layout groups before any ECO round. It routes without a violation, with one antenna net left, and misses setup by 1.81 ns on 107 endpoints and hold by 0.55 ns on scan inputs. The figures below give each result with the run that made it.

## Targets and results

Bench figures come from the testbench at `HEAD`. Layout figures come from runs P4 (partition after its ECO round), P3 (the routed partition before it), T4 (top, routed on P3's abstract and judged with P4's views) and T3 (the top's first pass), recorded in `runs/`.

| Target (statement of work) | Limit | Result | Source |
|---|---|---|---|
| Sustained throughput, one bin per cycle | 1.0 bins/cycle | 1.0000 | bench run `workload` |
| Weight refresh at `INV_MULTS` = 4 | 4 symbols (4,096 cycles) | 3,964 cycles | bench run `workload` |
| Phase loop latency, last residual to every derotator | 40 cycles | 37 cycles to the latch, in use from 38 | unit bench `phase_loop_tb` |
| Partition setup, func and mbist, slow corner with 5% OCV | slack >= 0 | -0.082 ns WNS, -0.39 ns TNS, 8 of 22,579 endpoints (SRAM reads into the BIST read register); P3 before the ECO -0.677 ns | run P4, `signoff run` |
| Partition setup, shift (25 MHz), slow | slack >= 0 | +15.97 ns | run P4, `signoff run` |
| Partition setup at the typical and fast corners, func | slack >= 0 | +1.63 ns / +2.49 ns | run P4, `signoff run` |
| Partition hold, every mode, slow / typical / fast | slack >= 0 | +0.102 / +0.054 / +0.004 ns | run P4, `signoff run` |
| Partition slew, capacitance and clock-pin slew | within the library's and the constraints' limits | 3 SRAM BIST address pins over their slew limit and 13 drivers over 300 fF at slow, one register clock pin at 161 ps against 150 ps at typical (P3: 19, 16 and 14 pins) | run P4, `signoff run` |
| Top setup, func and mbist, slow / typical / fast | slack >= 0 | -1.805 ns WNS, -39.38 ns TNS, 107 of 10,124 endpoints (partition outputs into the phase loop's clock-gate enable) / +1.44 / +2.23 ns; partitions timed by P4's views (T3: -1.541 ns, 374 endpoints) | run T4, `signoff run --only logic,timing,layout` |
| Top hold, func / shift, worst corner | slack >= 0 | -0.547 ns / -0.533 ns (`scan_in[16]` into a control register, four to seven endpoints) | run T4, `signoff run` |
| Flat timing across the hierarchy, func and mbist, slow / fast | slack >= 0 | setup -1.541 ns (674 endpoints, TNS -268.9 ns) / +2.18 ns; hold -0.077 / -0.062 ns (24 endpoints); shift hold -0.376 ns at slow | `scripts/flat_timing.py slack`, routed P3 and T3 with sign-off's parasitics |
| Clock insertion from the corner pin, slow / fast | 5.1 ns, 2.4 ns to a partition pin | 6.12 / 2.79 ns; partition pins driven at 1.78 ns (slow); P3 and T3: 6.37 / 2.86 ns | `scripts/flat_timing.py clocks`, routed P4 and T4 |
| Clock insertion inside a partition, slow | 2.7 ns | 2.84 to 3.76 ns in the flat layout of P4 and T4 (2.94 to 3.88 ns in P3's view) | `scripts/flat_timing.py clocks`, routed P4 and T4 |
| Clock skew over every register and SRAM, slow / fast | 0.7 ns | 1.50 / 0.71 ns over 48,327 pins (P3 and T3: 1.69 / 0.76 ns); mean arrivals of the spine's registers and the partitions' 5.28 and 5.23 ns at the slow corner | `scripts/flat_timing.py clocks`, routed P4 and T4 |
| Clock-pin slew (own check) | where the SDC limits it | not applicable, no SDC sets `set_max_transition -clock_path` | `scripts/flat_timing.py slew` |
| Cells per partition | planned 18,000, bar 54,000 | 80,614 judged by `signoff run` (117,130 routed, with tree, repair, hold, spares and diodes) | run P3 |
| Cells at the top | planned 14,000, limit 28,000 | 32,876 at synthesis with the four partition instances | run T3 |
| Partition utilization | 52% | 51.37% (held to 52% within 2 points) | `scripts/check_layout.py`, P4 |
| Channels between partitions | at most 30 um | 26.46 um, both channels | `scripts/check_layout.py`, T3 |
| Outline aspect ratio | about 1.3:1 | 1.285:1 (4,795.20 x 3,730.86 um), partition 2,230.08 x 1,818.18 um | `scripts/check_layout.py`, T3 |
| Pin edges and supply taps | FFT west, output east, AXI and test south, clock at the southwest corner, 3 + 3 taps a rail | every group on its edge, `clk` 10.09 um from the corner, 3 + 3 taps | `scripts/check_layout.py`, T3 and P3 |
| Decap | at least 5% of a partition's cell area | 6.61% | `scripts/check_layout.py`, P4 |
| Spare-cell distance | at most 100 um | 99.81 um in the partition (442 clusters), 83.14 um at the top (253) | `scripts/check_layout.py`, P4 and T4 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide for over 50 um | closest such pair 10.00 um | `scripts/check_layout.py`, T3 |
| Static IR drop, partition | 0.6% at the workload's power | VDD 0.16%, VSS 0.11% | run P4, `signoff run` |
| Static IR drop, top | 1.0% at the workload's power | VDD 0.32%, VSS 0.30%, 40.4 mW in the spine | run T4, `signoff run` |
| Antennas | zero | partition 0; top 1 net (ratio 292 on Metal2) after three antenna rounds | runs P4 and T4, `signoff run` |
| Routing | no violation | partition 0; top 0 with the router run to its end (T3, capped: 289) | runs P4 and T4, `signoff run` |
| DRC, LVS and density after fill | clean, in window | partition: LVS clean, main deck clean, 202 M1.b and 4 NW.b1 where two SRAMs abut, 21 density items (Metal2 29.6%, Metal3 31.6% and Activ 33.5% under the kit's 35%, and TopMetal2, which the partition leaves to the top), two extra decks (front-end and latch-up rules of the maximal set) unfinished after over 2 hours in this run and 3 h 20 min in a run on P3; top not run | run P4 `signoff run` |
| Scan chains | 20 chains near 900 flops | 16 partition chains of 2,739 and 4 spine chains of 1,118; every chain shifts through | `make scan-sim` on the routed P3 and T3 |
| Four-state reset simulation | no control output unknown after reset | 0 unknown control outputs in 400 cycles | `make xsim` |
| Coverage, lines / branches | 90% / 90% | 99.58% / 98.70% | `signoff run --only coverage` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 26 of 30 / 17 of 20 in the top's draw; 28 of 30 / 17 of 20 in the partition's own draw | `signoff run --only mutants` in CI, run P4 |

The partition's sign-off run on P4 had judged every check but two DRC decks when the session ended, so it gave no verdict line. Every check it judged passed or is open on the pending list (`size`, `slack`, `electrical`, `clocks`, `drc`). The top's run on T4 (logic, timing and layout groups) ended `SIGNOFF FAIL` with 14 checks passed, `macros`, `antenna`, `slack`, `clocks` and `electrical` open, and `routing` failed only because its pending row from T3 had nothing left under it. That row is removed.

## RTL freeze

The RTL is frozen at commit `37c1f6f`. That commit's only change to the RTL named the inverse engine's phase-clock indices as localparams so that the coverage build can read them. Equivalence against P3's netlist passes. A later RTL change needs a reason from a report, a review or a failing test. Three such reasons stand now: the partition's size (`signoff/pending`, `xpic_part:size`), the depth of the clock gates' branches (the clock tree rows below), and the bench run `period_change`, which stops on the smoother's write-hold assertion where the specification expects a degraded result.

## Using the repository

The project needs these tools, all installed on the build machine: the `signoff` command (the project's sign-off, which judges every check it names), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the IHP SG13G2 PDK in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the reference model's own checks, `signoff run` on the top with `lock,design,bench,coverage,mutants` and on the partition with `lock,design`, the bad-input tests of the project's own checks (`make check-tests`: flat timing, layout, the four-state simulation and the small scan cases), the partition's flow through placement with `scripts/check_floorplan.py` and `signoff run --early`, and the top's synthesis with `signoff run --early` on its netlist. It runs the benches and the early flow side by side (`make -j4`), and the flow's own makefile one job at a time. `.ci/run` on a clean clone with an empty `HOME` took 19 min 33 s on the build machine, against an aim of 20 (44 minutes before, one target after another).

Other targets:

| Target | Does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make unit` | builds and runs the unit testbenches under `tests/unit/` |
| `make part-place`, `make part-route`, `make part-final` | the partition's flow through placement, routing, or fill and GDS (`flow/flow.mk`) |
| `make top-place`, `make top-route`, `make top-final` | the same for the top, which reads the partition's views (`flow/top.mk`) |
| `make part-eco`, `make top-eco` | an ECO round on the routed database (`flow/scripts/eco.tcl`) with sign-off's parasitics, in the flow variant `eco`, then fill, GDS and (for the partition) its views |
| `make signoff` | both levels to GDS through their ECO rounds, `signoff run` on each, then every own check (`make -k`, so each reports) |
| `make layout-check-part`, `make layout-check-top` | `scripts/check_layout.py` on a routed database |
| `make scan-sim` | the scan flush through all 20 chains (`tests/scan`) |
| `make flat-timing`, `make clock-check` | timing, insertion and skew across the hierarchy (`scripts/flat_timing.py`) |
| `make xsim` | the four-state reset simulation in Icarus (`tests/xsim`) |

`make signoff` has not been run as one command from a clean checkout, because its stages take longer than one working session. As the runs measured them: partition synthesis to placement 34 minutes at eight threads, clock tree 13, global route 42, detailed route 124, finish and GDS 20 (P3); the partition's ECO round 2 hours at four threads beside other runs, and its finish, GDS and views 18 minutes (P4); top synthesis to placement 9 minutes at seven threads, clock tree 5, global route 18, detailed route 2 h 27 min, and about an hour for each antenna round after it (T4, unfinished); the partition's sign-off run 70 minutes for every check but DRC, whose two slowest decks ran over 3 hours. The sum is over 12 hours before the top's ECO and sign-off.

`build/` holds every generated file and can be a link to a cache folder.

## Status

Closed: the specification (`doc/specification.rst`), the interface (`doc/interface.rst`), the integration notes (`doc/integration.rst`), the review table (`doc/design_review.rst`), the reference model with its generated cases, the frozen RTL, the testbench (eleven runs, coverage above 98%, 28 of 30 partition mutants caught), constraints for the modes `func`, `shift` and `mbist` at both levels, the first full layout pass of both levels to GDS (runs P3 and T3), and an ECO stage on routed databases (`flow/scripts/eco.tcl`, run P4).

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
- The clock trees miss their budgets. The partition's register tree is 15 to 16 levels deep and its gated branches eight, so its insertion is 2.94 to 3.88 ns at the slow corner against 2.7 ns, and the clock gates sit on a shallow branch about 1 ns ahead of the registers that drive their enables. The spine's registers arrive at 5.29 ns on average at the slow corner with 1.52 ns of skew among them (T3).
- After its ECO round (P4) the partition misses setup by 82 ps on eight SRAM read paths into the BIST read register, 13 drivers exceed 300 fF and three SRAM BIST address pins their slew limit, all on nets that the ECO saw without extracted load, and one register clock pin sees 161 ps against 150 ps. A second round with P4's parasitics (P5) read +0.052 ns of setup and +0.050 ns of hold in its session, but had not finished routing when the session ended.
- The partition's DRC finds 202 M1.b and 4 NW.b1 items where two SRAMs abut, and Metal2, Metal3 and Activ under the kit's global density with the flow's fill. Two of the extra decks (front-end and latch-up rules of the maximal set) ran over 3 hours without finishing.
- The top (T4, routed on P3's abstract and judged with P4's views before any ECO round) misses setup by 1.81 ns on 107 endpoints, behind a 3.8 ns edge on the phase loop's clock-gate enable, and hold by 0.55 ns on a scan input. 33 pins miss their slew limit and 96 drivers their capacitance limit, one net breaks the antenna rule, two phase-loop port registers lie 0.53 ns from the ports' mean arrival against 0.5 ns, and P4's abstract obstructs 1.44 um more than the one T4 was routed on. The top's ECO rounds (`make top-eco`) were not run.
- Chains hold 2,739 flops in a partition against about 900, and no lockup latch stands where a chain changes clock branch.
- Bench run `period_change` fails (see RTL freeze), and with no signal at all the phase loop's frequency integrator performs a random walk (specification, Phase loop). The SRAM wrappers' BIST-enable assertion fires before reset from an all-ones or random start.
- The top's DRC, LVS, function group and `levels` check have not been run on T4, and the flat timing and scan flush figures are still those of P3 and T3.
