# Dunlin-XPIC

Dunlin-XPIC is the cross-polarization interference canceller of a dual-polarization OFDM point-to-multipoint microwave modem. It takes FFT output at one bin per cycle, estimates the 2x2 channel of every active bin from pilot pairs, computes MMSE separation weights, removes the common phase error of each symbol and returns the separated polarizations in the input's format. It is built in IHP SG13G2 at 120 MHz as a top level `xpic_top` (the spine) and four copies of one hardened partition `xpic_part`, each partition holding five SRAMs (20 in all).

![Routed partition xpic_part after its third ECO round, run P13](runs/p13_partition_final.png)

The design is **not signed off**. The layouts of the current RTL are run P13, the partition synthesized anew and taken through three ECO rounds (`runs/p13_partition_rebuild.rst`), and runs T18 and T19, the top placed and routed on P13's routed base views (`runs/t18_top_rebuild.rst`, `runs/t19_top_route.rst`). `signoff run` on P13 (every check, the kit's extra rules left out) ends `SIGNOFF OPEN xpic_part (not signed off): 26 passed; open: size, drc`, with both open items on the pending list. The partition meets setup and hold in every mode at every corner (setup +0.021 ns at the slow corner, hold +0.050 ns at the fast corner), every slew, capacitance and clock-pin limit, LVS, routing, antennas, equivalence, gate-level simulation and the mutant bars; it misses the `size` bar (88,615 cells against 54,000) and its utilization (59.32% against 50% to 54%, the inverse engine's queues having grown from 4 to 16 entries), and TopMetal2 density stays open (`TM2.c`, a layer it leaves to the top). T19 routed the top's base to zero violations (1 h 48 min at 12 threads), with the flow's antenna repair after it skipped, since in T18 the full detailed route after that repair had not converged; 176 nets are left over the antenna ratio for the slow ECO round's diodes. On sign-off's parasitics the base reads setup -0.588 ns (TNS -28.30 ns) and hold +0.008 ns at the slow corner in the functional mode. The top's ECO rounds (`make top-eco`: a slow round with lockup latches, held long nets and diodes, then fast hold rounds in the functional and shift modes) have not finished on the current RTL. In T19 the slow round stopped in setup repair on `EST-0104`, since the lockup-latch edit's new nets had no parasitics, and a trial without that edit left the output merge's `return_data[4]` at -0.588 ns (TNS -28.30 to -5.74 ns), since the held long nets left setup repair nothing to size. The slow round now has a mend for each: after its hand edits it estimates placement and then global-route parasitics and reads sign-off's parasitics again (`ECO_EDIT_ESTIMATE`, commit `1cb5574`), and before the incremental route it grows in place each driver over or within 10% of its capacitance limit and each slow cell on the paths within 0.1 ns of a setup miss, keeping their nets' global routes and holding those nets and cells through the repairs, with setup repair barred from cloning gates and removing buffers (`guided_drive` and `guided_path_size` in `flow/xpic_top/eco_drive.tcl`, commit `648a663`). Both mends were tried on a small routed block only and have not run on the top. So the top has no finished layout of the current RTL, and no `signoff run`, hand-off view or port-clock figure exists for it. The top's last finished layout is run T17c, of the RTL of commit `6e753be`, and T17c does not hold the spine's repair of a BIST start in the cycle of a wsp reset (commit `273172c`). The build does not make P13 again: from an empty `build/` on a new machine (runs P14 and T20, `runs/p14_t20_rebuild.rst`) the partition's stages matched P13's up to global route, and its detailed route at the same eight threads gave another layout (final report -0.37 ns against P13's -0.52 ns), so the partition that the top is finished and signed off with is the one that its build makes, judged by its own `signoff run`. The rounds of runs T5 to T17c, whose hand edits name cells of the earlier top netlist, are kept in `flow/records/top_rounds_t5_t17.mk` outside the build; `make top-eco` ran them at commit `b97dbab`. The earlier layouts P12 and T17c, on the RTL and flow of commit `6e753be`, and every figure from them, are recorded in `runs/`; where a row below still gives such a figure, it names its run and says so.

## Targets and results

Bench figures come from the testbench at `HEAD`. Partition figures come from run P13 (its third ECO round, variant `eco_final`). Top figures come from run T18 where a row names it, and otherwise from run T17c, the top's last layout on the earlier RTL (commit `6e753be`, with P12's partition), marked "earlier RTL": that layout does not hold the current RTL. The records of every run are in `runs/`.

| Target (statement of work) | Limit | Result | Source |
|---|---|---|---|
| Sustained throughput, one bin per cycle | 1.0 bins/cycle | 1.0000 | bench run `workload` |
| Weight refresh at `INV_MULTS` = 4 | 4 symbols (4,096 cycles) | 3,270 cycles at full rate; at most 4,036 with the estimate and weight windows at any offset; no pass over 4,096 after an output stall of 700 cycles, a symbol of 257 bins or a core reset under a throttled output | bench runs `workload` and `backpressure`, unit bench `inv_engine_tb` |
| Phase loop latency, last residual to every derotator | 40 cycles | 37 cycles to the latch, in use from 38 | unit bench `phase_loop_tb` |
| Partition setup, func and mbist, slow corner with 5% OCV | slack >= 0 | +0.021 ns, `pe_valid_port` into the smoother's `beat_difference[82]` (the close round: -0.228 ns on 6 endpoints; the first round: -0.194 ns on 9) | run P13, `signoff run` |
| Partition setup, shift (25 MHz), slow | slack >= 0 | +8.507 ns, with `scan_en` timed from its input delay | run P13, `signoff run` |
| Partition setup at the typical and fast corners, func | slack >= 0 | +2.243 ns / +2.849 ns | run P13, `signoff run` |
| Partition hold, every mode, slow / typical / fast | slack >= 0 | +0.181 / +0.106 / +0.050 ns, the fast figure a smoother state register's scan input (`g_state[15].entry[91]`) | run P13, `signoff run` |
| Partition slew, capacitance and clock-pin slew | within the library's and the constraints' limits | no pin over its limit at any corner (the first round: four SRAM outputs over 64 fF, worst `u_wt0` `A_DOUT[22]` at 72.5 fF, and `u_rxbuf` `A_DIN[59]` at 0.608 ns against 0.595 ns, buffered beside the pins in the close round) | run P13, `signoff run` |
| Top setup, func and mbist, slow / typical / fast | slack >= 0 | +0.113 / +1.65 / +2.47 ns, the phase loop's accumulator (`take[0]` to `sum_re[26]`) the worst; partitions timed by P12's views written without a driving cell on the clock port (T16: +0.123 / +1.75 / +2.50 ns; T15 with the views written with the driving cell: +0.123 / +1.80 / +2.41 ns; T14b: -0.275 ns on 1 endpoint, the output merge's `return_data[60]` behind a `buf_1` at 186 fF; T12: -0.500 ns on 7; T6 before the ECO rounds: -1.273 ns on 197) | run T17c (earlier RTL), `signoff run` without the decks |
| Top hold, func / shift, slow / typical / fast | slack >= 0 | +0.030 / +0.046 / +0.051 ns in func and in shift, the slow figure on the partitions' `res_data` into the phase loop, which the views read 0.11 ns under flat timing, and the fast one the pilot estimator's `symbol_sin[0][12]` into the phase loop (T16: +0.037 / +0.050 / +0.044 ns; T15 with the views written with the driving cell: +0.159 / +0.111 / +0.050 ns; T14b: +0.087 / +0.082 / +0.022 ns; T13: -0.233 / -0.245 / -0.237 ns after a port register's clock move loaded the phase loop's gated root; T6 before its ECO rounds: -0.093 / -0.464 ns) | run T17c (earlier RTL), `signoff run` without the decks |
| Top slew, capacitance, fanout and clock pins | within the library's and the constraints' limits, port registers within 0.5 ns of the mean clock arrival | no pin over its slew, capacitance or fanout limit at any corner (T16: 74 drivers over their capacitance limit at the slow corner, worst `place16902/X` 701.2 fF against 600 fF, 21 at the typical corner; T17: 3 drivers and one net's slew; T14b: `clkbuf_0_clk_ctrl` at a fanout of 32); port skew 0.481 / 0.363 / 0.277 ns for `clk` and 0.012 ns for `clk_ctrl` (slow / typical / fast), clock-pin slew 80.8 ps at the typical corner, at a lockup latch's `GATE_N` | run T17c (earlier RTL), `signoff run` |
| Flat timing across the hierarchy, func and mbist, slow / fast | slack >= 0 | setup +0.044 / +2.252 ns, hold +0.139 / +0.029 ns, the fast hold a weight register into `u_wt1`'s `A_DIN[24]`, whose SRAM moved in P11; shift setup +14.62 / +17.54 ns, hold +0.139 / +0.029 ns (P12 with T17: setup +0.046 / +2.253 ns, hold +0.145 / +0.029 ns; with T16: +0.042 / +2.251 ns, +0.147 / +0.029 ns; P10 with T15: hold +0.146 / +0.050 ns; T14b: setup -0.056 ns on the output merge's `return_data[60]`, hold -0.069 ns at slow on 7 endpoints, the partitions' `res_data` into the phase loop's held values, which the partition's view times 0.156 ns better) | `scripts/flat_timing.py slack`, routed P12 and T17c (earlier RTL) with sign-off's parasitics |
| Clock insertion from the corner pin, slow / fast | 5.1 ns, 2.4 ns to a partition pin | 6.415 / 2.816 ns, the latest the seven accumulator registers that take their clock through a delay cell for setup (T16: 6.403 / 2.809 ns; T15: 6.400 / 2.808 ns; T14b: 6.401 / 2.811 ns); partition pins driven at 1.82 to 1.85 ns (slow), 0.82 to 0.84 ns (fast) | `scripts/flat_timing.py clocks`, routed P12 and T17c (earlier RTL) |
| Clock insertion inside a partition, slow | 2.7 ns | 2.83 to 3.76 ns in the flat layout of P12 and T17c (P7, P10 and P12 with T6 to T16 alike) | `scripts/flat_timing.py clocks`, routed P12 and T17c (earlier RTL) |
| Clock skew over every register and SRAM, slow / fast | 0.7 ns | 1.758 / 0.770 ns over 48,372 pins, raised by the accumulator's delayed clocks (P12 with T16: 1.748 / 0.763 ns; P10 and P12 with T15 alike; P7 with T15: 1.747 / 0.763 ns; T14b: 1.751 / 0.767 ns); mean arrival 5.30 ns at the slow corner, partitions' registers 5.28 to 5.31 ns, control registers 5.55 to 5.57 ns | `scripts/flat_timing.py clocks`, routed P12 and T17c (earlier RTL) |
| Clock-pin slew (own check) | where the SDC limits it | not applicable, no SDC sets `set_max_transition -clock_path` | `scripts/flat_timing.py slew` |
| Cells per partition | planned 18,000, bar 54,000 | 88,615 judged by `signoff run`, buffers and ties aside (181,790 at synthesis with ABC's buffers) | run P13, `signoff run` |
| Cells at the top | planned 14,000, limit 28,000 | 32,872 at synthesis with the four partition instances; `size` reads 25,993 without buffers and ties against its bar of 42,000; 42,475 placed, cell area 680,781 um2 (T16: 42,459, 680,112 um2) | runs T6 and T17c (earlier RTL) |
| Partition utilization | 52% | 59.32% of the core less the SRAMs, against the check's 50% to 54%: missed, since the inverse engine's queues grew from 4 to 16 entries in the same core (P12 on the earlier RTL: 51.42%) | `scripts/check_layout.py`, P13 |
| Channels between partitions | at most 30 um | 26.46 um, both channels | `scripts/check_layout.py`, T17c (earlier RTL) |
| Outline aspect ratio | about 1.3:1 | 1.285:1 (4,795.20 x 3,730.86 um), partition 2,230.08 x 1,818.18 um | `scripts/check_layout.py`, T17c (earlier RTL) and P7 |
| Pin edges and supply taps | FFT west, output east, AXI and test south, clock at the southwest corner, 3 + 3 taps a rail | every group on its edge, `clk` 10.09 um from the corner, 3 + 3 taps | `scripts/check_layout.py`, T17c (earlier RTL) and P7 |
| Decap | at least 5% of a partition's cell area | 22.64% | `scripts/check_layout.py`, P13 |
| Spare-cell distance | at most 100 um | 96.97 um in the partition (438 clusters); 88.81 um at the top (253) in T17c, earlier RTL | `scripts/check_layout.py`, P13 and T17c (earlier RTL) |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide for over 50 um, straps and rings included | closest such pair 6.50 um, with the straps widened to 13.5 um in T11 (T9: 10.00 um) | `scripts/check_layout.py`, T17c (earlier RTL) |
| Static IR drop, partition | 0.6% at the workload's power | VDD 0.17%, VSS 0.11% (2.00 and 1.34 mV) | run P13, `signoff run` |
| Static IR drop, top | 1.0% at the workload's power | VDD 1.0088%, VSS 1.0665% at 337.9 mW with each partition's 74.3 mW in the top's grid, worst at the spine's centre, after TopMetal2 was widened to 13.5 um and the spine's TopMetal1 straps into their free space in T11 (T9: 1.43%, 1.39%); the analysis over-credits the widened straps, whose real drop is near 1.18% | run T17c (earlier RTL), `signoff run` (T16: 1.0087%, 1.0663%) |
| Static IR drop, both levels | 1.6% at the workload's power (2% at 1.25 times it), shared out between the levels | VDD 1.161%, VSS 1.1755% as the two levels' figures add (about 1.33% with the top's drawn grid); within the total, but the top misses its own 1.0% share while a partition uses 0.15% of its 0.6% | runs P12 and T17c (earlier RTL), `signoff run` |
| Antennas | zero | partition 0 (P13); top 0 in T17c, earlier RTL | runs P13 and T17c, `signoff run` |
| Routing | no violation | partition 0 (P13); top 0 in T17c, earlier RTL | runs P13 and T17c, `signoff run` |
| DRC, LVS and density after fill | clean, in window | partition (P13): LVS clean; the main deck clean but TopMetal2 at 0% (`TM2.c`, a layer the partition leaves to the top; stripes under the top's straps passed it in run P7b but broke the top's LVS); Activ, Metal2 and Metal3 meet their densities, Metal2 and Metal3 with filler cut from the free room (the fixed filler shapes had left them at 33.2% and 34.4% against 35% in the first round); the kit's extra rules not run (over 3 h single-threaded in P4). Top (earlier RTL), on T17c's merged GDS with P12's partition: LVS 10 of 11 items (1,215 s beside the command's DRC; T17 1,092 s, T16 765 s), one error because the partition's own run ends OPEN (its size and TopMetal2 items), so nothing shows the partition clean (T9 to T17 with P7, P10 and P12 alike); with the partition's SPICE netlist under its macro instead, the command wanted the kit's SRAMs defined, failed on the ideal resistors of the kit's own SRAM netlist, and with the SRAMs as black boxes flattened the partition into a 4.5 GB layout that Magic had not read after 49 minutes (`runs/t16_top_lockup.rst`). The command's DRC on the top: by default `signoff run` starts its four decks at once, and on this 47 GB machine the back-end deck (20.3 GB) was killed by the out-of-memory killer beside the front-end deck (19 to 24 GB) on T14b's GDS; with `-j 2` the decks run two at a time. On T15's GDS with P7's partition (5 h 26 min) density, wells and front end passed, and the back end broke six rules in all four partitions' places: `M1.b` 808 at the SRAMs' shared edges, `metal1_pin_Offgrid` 16,384 inside the kit's SRAMs, and `M2Fil.a2` 1,027, `M3Fil.c` 509, `M2Fil.c` 3, `M3Fil.a2` 1 in the strips along the partitions' edges (causes and fixes in `runs/p11_p12_partition_sram_gap.rst`). On T15's GDS with P12's partition (3 h 6 min: wells 36 minutes, density 53, front end 76 at up to 32 GB, back end 67 at 17 GB) density, wells and front end pass again, and the back end breaks `metal1_pin_Offgrid` alone: 768 markers in each 256x48 SRAM and 1,024 in each 512x64, 16,384 in all, every one inside the kit's SRAMs (a `tool:` row). On T17's GDS (4 h 24 min beside the top's LVS and own checks) density, wells and front end pass and the back end again breaks `metal1_pin_Offgrid` alone, 16,384 markers, so the item ends OPEN on its `tool:` row (`SIGNOFF PARTIAL xpic_top (not signed off): 0 passed; open: drc`); the command's DRC has not run on T17b's or T17c's GDS. The kit's main deck on the merged GDS with each partition thinned to its top metals found no marker (931 s on T17c at four threads, 619 s on T16, 731 s on T15 with P12, 971 s with P10, 1,114 s with P7), since it cannot see inside or at the edge of a partition | runs P13, `signoff run`; T15, T17 and T17c (earlier RTL), `signoff run`, and `scripts/top_drc.py` on T17c |
| Scan chains | 20 chains near 900 flops | 16 partition chains of 2,737 to 2,739 and 4 spine chains of 1,117 to 1,118; every chain shifts through (20 passed); 45 lockup latches where the spine's first chain changes between the control clock's branch and clk's own tree (T16), none between the gated branches of one tree (6,349 such changes in a partition's chains, 1,336 in the spine's) | `tests/scan/scan_sim.py` on the final netlists of P12 and T17c (earlier RTL) (P6, P7, P10, T5, T9, T12, T14b, T15, T16, T17 and T17b alike); `flow/xpic_top/eco_lockup.tcl` |
| Four-state reset simulation | no control output unknown after reset | 0 unknown control outputs in 400 cycles | `make xsim` |
| Coverage, lines / branches | 90% / 90% | 99.58% / 98.70% | `signoff run --only coverage` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 26 of 30 / 17 of 20 in the top's draw; 29 of 30 / 18 of 20 in the partition's own draw with the `held_state` and `reset_scale` cases | `signoff run --only mutants` in CI and in runs T9 to T15; the partition's with `--only lock,design,mutants` |

`signoff run` on P13 (every check, the kit's extra rules left out as `[decks] extra_rules = false` states) ended `SIGNOFF OPEN xpic_part (not signed off): 26 passed; open: size, drc; not applicable: frozen, rebuilt, levels, goals, faults, record` and wrote the partition's rows of `runs/signoff.csv`. On the close round it had ended `SIGNOFF FAIL xpic_part (not signed off): 25 passed; failed: slack; open: size, drc` (setup -0.228 ns), and on the first round `SIGNOFF FAIL xpic_part (not signed off): 24 passed; failed: slack, electrical, record; open: size, drc`. On T17c (earlier RTL) with P12's partition, with the groups function, logic, timing, layout and project, the top's run ended `SIGNOFF PARTIAL xpic_top (not signed off): 27 passed; open: ir, levels; not applicable: frozen, rebuilt, faults; not run: drc, lvs`; its history is in `runs/`.

## RTL freeze

The RTL is frozen at commit `37c1f6f`. That commit's only change to the RTL named the inverse engine's phase-clock indices as localparams so that the coverage build can read them. Equivalence against P3's netlist passes. A later RTL change needs a reason from a report, a review or a failing test.

One change has been made since, for a failing test. The top's gate-level runs simulate the partition from its RTL, and every one of them stopped at the first clock edges, before reset had acted, on three assertions that judged the state before any reset: the SRAM wrappers' BIST-enable check, its twin in the BIST engine, and the equalizer's read-grant checks. Commit `4624eb2` arms each of them only after a reset (the wrappers from the partition's test reset pin, one register later as the engine takes it), and the unit benches `sram_check_tb`, `mbist_check_tb` and `equalizer_check_tb` pass from random and all-ones starts and fail on an access or grant that breaks each rule after reset. The flags feed only the assertions. The partition's layout (P7, and the rounds P9 to P12 on its netlist) stays on the RTL of `37c1f6f`: `signoff run` on P7, P10 and P12 with the new RTL passes `rtl` and `gatesim`, and a one-off Yosys equivalence check, outside the repository's checks, found the changed BIST engine (186 of 186 points) and equalizer (15,371 of 15,371) equal to the old ones module by module; a proof over the whole flattened partition was stopped at 5.8 GB without a result. Note that a fresh synthesis of the new RTL does not give P7's netlist again: ABC maps the partition to 164,492 cells instead of 164,662 (+0.48% area), with the same 10,954 registers, so a rebuild from an empty `build/` makes a partition layout that differs from P7's. Two such reasons stand: the partition's size (`signoff/pending`, `xpic_part:size`) and the depth of the clock gates' branches (the clock tree rows below).

Four changes followed for defects found at the ports, each with a test that fails on the RTL or constraints before it and passes after:

| Change | Commit | Test |
|---|---|---|
| The spine takes a BIST start only where the engines do (start pulse with the synchronized `wsp_rst_n` high), with a 7-cycle cover that no reset shortens. A start in the cycle of a wsp reset had reset the spine's datapath alone, losing bins and stalling the input for good. | `273172c` | bench run `bist`, its sweep of starts against `wsp_rst_n` from u-3 to u+4 (case `bist_update`) |
| The inverse engine's prefetch and result queues hold 16 entries at 4 multipliers (3,072 flops, from 768), since the estimate and weight windows stand at any offset once the output lags. Passes had taken up to 5,451 cycles for good after one output stall. | `6f76916` | unit bench `inv_engine_tb` (windows swept and at random, worst 5,748 cycles before), bench run `backpressure` (cases `stall_refresh`, `stall_snapshot`, `short_refresh`, `reset_throttle`) |
| The smoother's assertion checks that an entry the interpolator still needs is forced out at most once, where it had stopped on the forced write itself. The logic is unchanged. | `dfd9e65` | bench run `period_change` on the known input, unit bench `smoother_tb` |
| The shift mode times `scan_en` from its input delay and bounds `test_mode` by one shift period at both levels, where every mode had held both by case analysis. | `1d04ddf` | `signoff run --early` at both levels times the new paths (on the synthesized netlists); the partition's sign-off on run P13 times them in the shift mode and passes there |

## Using the repository

The project needs these tools, all installed on the build machine: the `signoff` command (the project's sign-off, which judges every check it names), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the IHP SG13G2 PDK in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the reference model's own checks, `signoff run` on the top with `lock,design,bench,coverage,mutants` and on the partition with `lock,design`, the bad-input tests of the project's own checks (`make check-tests`: flat timing, layout, the top DRC stand-in, the four-state simulation and the small scan cases), the unit testbenches (`make unit`), the partition's flow through placement with `scripts/check_floorplan.py` and `signoff run --early`, and the top's synthesis with `signoff run --early` on its netlist. It runs the benches and the early flow side by side (`make -j4`), and the flow's own makefile one job at a time. `.ci/run` on a clean clone with an empty `HOME` passed at `9d7a61c` in 23 min 47 s beside the top's final stages and first ECO round, at `790b97b` in 22 min 54 s beside the top's detailed route, at `8950b65` in 34 min 16 s beside the partition's detailed route and other runs (load near 20 on 15 cores), at `703a7bf` in 22 min 37 s beside the top's LVS and DRC runs, at `0af6bd9` in 17 min 47 s beside the top's LVS run, at `ea2f1eb` (with the top DRC stand-in's tests) in 29 min 48 s beside the partition's sign-off run, at `d68bab4` (with the new unit benches) in 24 min 40 s, part of it beside the top's DRC run, at `d01d639` in 24 min 16 s beside the top's LVS and DRC runs, at `a831dd4` in 24 min 5 s beside the top's DRC run, at `0b5ead9` in 22 min 16 s while the top's ECO rounds shared the machine, at `62fc7f4` in 31 min 16 s beside a sign-off run, at `1a1b106` in 27 min 39 s beside sign-off runs and the flat checks, and in 19 min 33 s on an idle machine at `81ba452`, against an aim of 20 (44 minutes before the benches and the early flow ran side by side).

Other targets:

| Target | Does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make unit` | builds and runs the unit testbenches under `tests/unit/` |
| `make part-place`, `make part-route`, `make part-final` | the partition's flow through placement, routing, or fill and GDS (`flow/flow.mk`) |
| `make top-place`, `make top-route`, `make top-final` | the same for the top, which reads the partition's views (`flow/top.mk`) |
| `make part-eco`, `make part-close`, `make part-close2` | the partition's three ECO rounds on routed databases (`flow/scripts/eco.tcl`), each on sign-off's parasitics of the layout before it and each with its fill, GDS and views (LEF, Liberty a corner a session without a driving cell on the clock port, and the SPICE netlist `xpic_part.cdl` with the kit's SRAMs as black boxes in `sram_black_boxes.cdl`): `part-eco` (variant `eco`) on the routed base with slew, capacitance, setup and hold repair and decap again near new cells; `part-close` (`eco_close`) with the SRAM-pin and driver edits of `flow/xpic_part/eco_electrical.tcl` and setup and hold repair; `part-close2` (`eco_final`) with setup repair by sizing and pin swaps and hold repair. The top streams `eco_final` and both sign-off runs judge it. `make part-eco2` to `make part-eco6` are the rounds that made P7 to P12 on the flow of commit `6e753be` (`eco2` decap, `eco3` and `eco4` the edits of `flow/xpic_part/eco_electrical.tcl`, `eco5` the SRAM gap of `flow/xpic_part/eco_sram_gap.tcl`, `eco6` the electrical edits again), outside the default graph |
| `make top-eco` | the top's ECO rounds: four plain rounds (setup and hold at the slow corner under the functional constraints, hold at the fast corner under the flow's with the shift mode's input delays, then setup at the slow corner and hold at the fast corner under the shift mode's constraints, each of the last two on the round before's extracted nets), then two sets of three rounds with the hand edits of `flow/xpic_top/eco_edits.tcl` (useful skew, diodes and the grid widened by `flow/xpic_top/pdn_eco.tcl`, then setup sizing and a buffer at the clock-gate enable, each at the slow corner followed by hold at the fast corner in `func` and in `shift`), then two more sets with the edits of `flow/xpic_top/eco_repeat.tcl` (repeaters on the long nets that timing needs, the other long nets held through repair, the port registers' clock taken from higher up their tree, then through buffer chains), then a set with the edits of `flow/xpic_top/eco_close.tcl` (cells on the worst paths sized up, delay cells at the phase loop's held values, the control clock's root split), then a set with the lockup latches of `flow/xpic_top/eco_lockup.tcl` on the partition's last views, then two sets that size the drivers over or near their capacitance limit in place and route their nets again along their old global routes (`flow/xpic_top/eco_drive.tcl`), then a set that routes two clock leaves again from new guides, each set on the extraction of the one before, then fill and GDS with the partition's last views |
| `make top-base-gds` | the routed top before its ECO rounds, streamed for an early look at the decks |
| `make top-eco-edit` | run T10's three rounds, kept as the record of edits that routed long nets again |
| `make top-eco-cap` | run T14's slow round, which also cut the nets over their capacitance limit and did not converge in detailed route, kept as its record |
| `make top-eco-size-cap` | run T15b's rounds, which also size up the drivers over their capacitance limit, kept as their record |
| `make top-abstract` | the top's hand-off LEF and one Liberty timing model per corner from its final database, a corner a session without a driving cell; `TOP_VIEWS_VARIANT=base` writes them from the routed top before its ECO rounds (not built: T19's base has 176 nets over the antenna ratio and misses setup) |
| `make top-port-clocks` | the mean clock arrival at each port group's registers per clock and corner, for the integration notes (`scripts/port_clock_arrival.tcl`), on the final top or on `TOP_VIEWS_VARIANT`'s layout |
| `make top-image`, `make part-final-image` | the final top's (or `TOP_VIEWS_VARIANT`'s) and the final partition's pictures for the run records |
| `make signoff` | both levels to GDS through their ECO rounds, `signoff run` on each, then every own check (`make -k`, so each reports) |
| `make layout-check-part`, `make layout-check-top` | `scripts/check_layout.py` on a routed database |
| `make scan-sim` | the scan flush through all 20 chains (`tests/scan`) |
| `make flat-timing`, `make clock-check` | timing, insertion and skew across the hierarchy (`scripts/flat_timing.py`) |
| `make drc-top` | the kit's main DRC deck on the top's merged GDS with the partitions thinned to their top metals (`scripts/top_drc.py`) |
| `make xsim` | the four-state reset simulation in Icarus (`tests/xsim`) |

`make signoff` runs both levels in one make graph (`make -k -j3 signoff-part signoff-top`, then the own checks). The partition goes through its base flow, which sets the two SRAMs of each row 1.92 um apart, puts decap into the wide row gaps before detailed routing, repairs with margins under the SRAM outputs' and drivers' capacitance limits and moves registers off mid-level clock nets at the tree stage, and then three ECO rounds (variants `eco`, `eco_close`, `eco_final`), each on sign-off's parasitics of the layout before it. The top is synthesized at once, placed and routed on the routed base's views beside the partition's rounds, and repaired, streamed and signed off on the last round's views. The layouts P7 to P12 came instead from the flow of commit `6e753be`, with six ECO rounds: the second (`eco2`) seeing the first's nets extracted and adding the decap, the third and fourth (`eco3`, `eco4`) editing the nets over their electrical limits, the fifth (`eco5`) moving two SRAMs off their neighbours and the sixth (`eco6`) buffering the two SRAM outputs that the fifth's routes took over their limit. Those rounds stay as `make part-eco2` to `part-eco6`, outside the default graph and CI, and at that commit the top's ECO rounds took the second round's views and its final stages the sixth's. Each round's views are written one corner a session from the round's final constraints without `set_driving_cell`, since the timing model counts the clock port's driving cell into every arc (0.28 ns at the slow corner on P12); the views of the sixth round were written so again after the round (P12 views), and the earlier rounds' views, which the top's rounds up to T15 read, still carry the driving cell. Runs P7, P9 to P12 and T6 to T15 came from these targets on a 15-core machine, at eight threads for the partition and seven for the top, on P6's partition flow and first round, but not in one unbroken command. Stage times: partition synthesis to its first round as in P6 (2 h 51 min), second round with its fill, GDS and views 57 minutes, third and fourth about an hour each (25 minutes of it to the routed database), fifth 50 minutes with its parasitics (22 to the routed database) and sixth 42, sign-off run 30 to 45 (P11 and P12: 41 and 27 minutes, every check); top synthesis to placement 4.5 minutes, tree 2, global route 7.5, detailed route 3 h 31 min (96 minutes to zero violations, then an antenna round of 111 minutes, two of whose passes ran on one thread for 40 and 49 minutes), final report and GDS 15. The top's first four ECO rounds took about 70 minutes with their finishing stages, GDS and filler (T8 and T9: 19 and 12 minutes for the first two rounds with sign-off's parasitics of the base, 8 for the base variant's final stages, 9 and 10 for the last two, 17 for the final stages, GDS and filler), and each set of three hand-edit rounds about 35 minutes (T11: 16 for the slow round with a diode pass, 7 and 9 for the fast ones) and 15 more for the final stages, GDS and filler. The repeater sets took longer in their slow rounds, which route more nets again: T13 44 minutes (with two diode passes), 10 and 9 for the fast rounds, 11 for the final stages, GDS and filler; T14b 16, 12 and 17, and 17 for the final stages beside other runs. T15's sizes and delay cells took 12, 17 and 2 minutes, and 25 for the final stages, GDS and filler (again 25 with P10's partition, and 12 with P12's); T16's lockup latches 11, 5 and 8, and 11 for the final stages, GDS and filler; T17's sized drivers 20, 9 and 1, T17b's 36, 1 and 2, T17c's two clock leaves 11, 10 and 1, and 10 a set for the final stages, GDS and filler; T15b, which routed 249 nets again in its slow round, took 76 minutes for that round's detailed route and 48 more for its diode rounds. The top's sign-off run without the decks takes 10 to 15 minutes and its LVS 17 to 20. On the current RTL (T19), the top's detailed route at 12 threads took 1 h 48 min to zero violations, with the flow's antenna repair after it skipped. From an empty `build/` on a new machine (P14 and T20), the partition took 3 h 55 min to its routed base views (detailed route 2 h 21 min at eight threads), and the top 41 minutes more from them to its global route. A complete `make signoff` has not run as one command: from an empty `build/` it takes about 2 h 51 min to the partition's first round, 4 h more to the top's routed base (3 h 31 min of it the detailed route), and then the ECO rounds and the sign-off runs.

`build/` holds every generated file and can be a link to a cache folder. make redoes a stage when an input is newer than its result, and a new checkout dates every file at the checkout, so on a new checkout beside a kept `build/` run `make commit-dates` first: it dates each file that matches `HEAD` by its last commit (`scripts/commit_dates.py`), and only the stages whose inputs a commit changed are then redone.

## Status

Closed: the specification (`doc/specification.rst`), the interface (`doc/interface.rst`), the integration notes (`doc/integration.rst`), the review table (`doc/design_review.rst`), the reference model with its generated cases, the frozen RTL, the testbench (twelve runs, coverage above 98%, 29 of 30 partition mutants caught), constraints for the modes `func`, `shift` and `mbist` at both levels, the first full layout pass of both levels to GDS (runs P3 and T3), an ECO stage on routed databases (`flow/scripts/eco.tcl`, runs P4, P6 and P7), Activ, Metal2 and Metal3 filler drawn into each GDS (`flow/scripts/gds_fill.py`) and decap in the partition's wide gaps, a clean rebuild of the partition to a sign-off run whose every miss is on the pending list (P6), the partition's timing closed at every corner in every mode (P7) and its slew, capacitance and clock-pin items after it (P10, and again in P12), the two SRAMs of each partition row set apart and the partition's filler kept out of the strips where the top routes (P11, P12), the top's ECO rounds to a final GDS, with hold met in every mode at every corner (T9, T14b), the top's antennas, with diodes placed by the ECO rounds (T11 to T14b), the top's gate-level simulation from every start (the RTL of `4624eb2`, T14b and T15), the top's clock checks and port registers' clock arrival (T14b and T15), the top's timing at every corner in every mode and the control clock root's fanout (T15), flat timing across the hierarchy (P7 and T15, again on P12 and T16, T17 and T17c), the partition's timing views written without a driving cell on its clock port (P12 views), a lockup latch wherever the spine's first chain changes between the control clock's branch and clk's own tree (T16), and the top's slew, capacitance and fanout limits at every corner (T17 to T17c), all on the earlier RTL; on the current RTL, the partition's rebuild with setup and hold met in every mode at every corner and every electrical limit met (P13).

The project's own checks, each seen to fail on bad inputs in `make check-tests`:

| Check | Script | Measures |
|---|---|---|
| Layout | `scripts/check_layout.py` | partition utilization, channels, aspect ratio, pin edges and taps, decap share, spare-cell distance, TopMetal2 spacing |
| Floorplan and scan in CI | `scripts/check_floorplan.py` | the placed partition's utilization, keep-outs, macros, supplies, pin sides, layers and chains |
| Flat timing | `scripts/flat_timing.py slack` | setup and hold across the hierarchy in every mode at the slow and fast corners, from each level's final netlist and parasitics |
| Clock tree | `scripts/flat_timing.py clocks`, `slew` | insertion from the corner pin and inside a partition, skew over every register and SRAM clock pin, clock-pin slew where the SDC limits it |
| Scan flush | `tests/scan` | every chain's length and data through a gate-level model |
| Four-state reset | `tests/xsim` | no control output unknown after the minimum resets, in Icarus |
| Quick top DRC | `scripts/top_drc.py` | the kit's main deck (front and back end, in 500 um tiles) on the top's merged GDS, each partition kept only as its TopMetal1, TopVia2 and TopMetal2, in 20 minutes where sign-off's DRC takes over five hours; it cannot see markers inside or at the edge of a partition |

Open, each listed in `signoff/pending` with its figure where `signoff run` judges it:

- The top has no finished layout of the current RTL. Run T19 routed its base to zero violations, but that base has 176 nets over the antenna ratio, misses setup by 0.588 ns at the slow corner on sign-off's parasitics, and has 19 pins over their slew limit and 33 over their capacitance limit in the flow's report. The first ECO round (`eco_slow`) stopped in setup repair on `EST-0104` (inconsistent parasitics state), after its lockup-latch edit. That edit makes new nets that have no parasitics: trial rounds without it passed into repair. In the trial with the held long nets alone, setup repair left the output merge's `return_data[4]` at -0.588 ns, with TNS from -28.30 to -5.74 ns (`runs/t19_top_route.rst`). The slow round's mends for both (estimates after the hand edits, commit `1cb5574`; drivers and slow path cells grown in place along their global routes, commit `648a663`) have run on a small routed block only, not on the top. The top's last finished layout, run T17c, is of the RTL of commit `6e753be` and does not hold the spine's repair of a BIST start in the cycle of a wsp reset. The top's `signoff run`, its hand-off LEF and Liberty (`make top-abstract`), its port-clock figures (`make top-port-clocks`) and the flat and clock checks on the current RTL are therefore not built.
- The partition's utilization is 59.32% of the core less its SRAMs against the check's 50% to 54% (P13), since the inverse engine's queues grew from 4 to 16 entries in the same core.
- The partition's setup margin is +0.021 ns at the slow corner, on paths from the control registers through the buffer tree of the smoother's read select (eight levels of buffers, about 2 ns) into the smoother's `beat_difference`; the ECO rounds sized that tree and its gates, and did not rebuild it.

- Both levels are far above the planned cell counts, and the partition misses the `size` bar. The equalizer's 24 products a bin at one bin per cycle and the 5,120-bit smoothed pilot state cost more than the plan allowed.
- The clock trees miss their budgets. The partition's register tree is 15 to 16 levels deep and its gated branches eight, and the tree builder pads its SRAM branches with a chain of ten or more `buf_16` delay cells to match, so its insertion is 2.83 to 3.77 ns at the slow corner against 2.7 ns; the top's spine is then padded to the partitions' 5.93 ns. The insertion from the corner pin is over 5.1 ns and the skew over 0.7 ns (see the clock rows above).
- The partition's DRC finds TopMetal2 at 0% against the chip-level 25%, a layer it leaves to the top. Stripes of TopMetal2 under the top's straps of the same supply (run P7b, 34.3%) passed the partition's DRC, but the top's LVS then found its straps touching the macro's inner metal in 364 places, and as supply pins with their own cuts they need the top's cuts over the partitions removed, which the top's drop analysis does not accept (it joins a macro only through cuts to its pins), so they were not kept. The kit's extra rules are not run (over 3 h single-threaded in P4).
- The command's DRC on the top (T15 with P7's partition) broke six back-end rules in all four partitions' places. Two SRAMs set side by side (`M1.b`) and the partition's filler in the strips where the top routes (`M2Fil.a2`, `M2Fil.c`, `M3Fil.a2`, `M3Fil.c`) are mended in P11 and P12, and the command's DRC on T15 with P12's partition no longer finds them. `metal1_pin_Offgrid` (16,384 markers, every one inside the kit's 20 SRAMs) lies in the kit's own SRAM layout, which the top's run reads and the partition's holds as a black box, and stands as a `tool:` row. On T17's GDS the command's DRC found `metal1_pin_Offgrid` alone again; it has not run on T17b's or T17c's GDS (4 h 24 min on T17 beside other runs), whose changes are the spine's resized cells and rerouted nets; the quick stand-in found no marker on T17c.
- The top's long spine nets: every ECO round that routed a long spine net again through the incremental global route got it back longer through the spine's congested centre (T12: a net at 965 fF and 5.2 ns of slew after a pin swap, setup -0.50 ns), so the rounds from T13 hold the long nets as routed and cut or size only what timing needs. Run T14, which cut the 77 nets over their capacitance limit with 287 repeaters, did not converge in its slow round's detailed route, and run T15b, which sized their drivers up through the incremental route, left 32 partition inputs over their slew limit (`runs/t15_top_closing.rst`). T17 to T17c size such drivers in place and route their nets again along the global routes they had (`runs/t17_top_drive.rst`), and the top now meets every slew, capacitance and fanout limit. The way has a known weakness: a register resized that way can lose its clock pin's connection, since its pin moves out of the old route (T17b: two clock leaves open, which sign-off's routing item found and the router did not report), so T17c routed those two from new guides. The top's LVS stands on the partition's own run (`xpic_top:lvs`).
- The top's static drop is 1.009% (VDD) and 1.067% (VSS) against 1.0% with the partitions' power in its grid (T15 to T17c), worst at the spine's centre, after the grid was widened in T11's last round. The analysis joins a partition only through the cuts to its pins and carries no current along the partition's straps (widening every TopMetal1 strap of the abstract to 16 um left the figure unchanged), so all four partitions' current runs on the top's TopMetal2 into the spine and along the spine's straps to the north and south taps. It also meshes each widened strap with several full-width resistors across one cross-section, which a study with its own resistor network put at about 0.2 points of the figure (real drop near 1.18%). The figure also follows the taps' size, which neither the statement of work nor the integration notes fix: with each tap drawn 150 um along its strap instead of 20 um the same grid reads 0.96% on VSS, and with 80 um 1.00%; the taps stay at 20 um.
- Chains hold 2,739 flops in a partition against about 900. The lockup latches of T16 stand only where the spine's first chain changes between the control clock's branch and clk's own tree: where a chain changes between the gated branches of one tree (6,349 times in a partition, 1,336 in the spine) it has none, and shift rests on the flow's hold repair there.
- The check bound's last term (Check modes, 384 cycles) rests on measurement since the inverse engine's queues hold 16: a count of the worst case gives about 4,630 cycles from an estimate's write to the weight that carries it, against 4,471 allowed, while the unit bench's full sweep of window offsets measures at most 4,207 (4,169 in CI's sweeps) and a top-level probe with stalls, short symbols and throttled restarts 4,251. The unit bench holds each window at a fixed phase of a symbol.
- The model's allowance for the smoother's forced write accepts one forced entry for the short symbol's snapshot, which is what the `period_change` case produces. The smoother unit bench's own stream forces up to 14 entries of one symbol, and no top-level case does so. The smoother also reads an entry in an estimate's own cycle while the previous write of the same pilot can land up to 3 cycles later, so an estimate within 3 cycles of a close for the closed symbol's last pilot would read a stale entry; the interface allows that spacing and no case has it. The write guard between a close and the interpolator's start never holds a write under the port's rules, so nothing exercises it.
- The bench's BIST sweep tells an ignored start from an aborted run by `in_ready` alone, and every start in it falls at bin 300 of a symbol.
- With no signal at all the phase loop's frequency integrator performs a random walk (specification, Phase loop).
- Mutants survive in both draws. In the top's draw: 6 (the smoother's shift on an estimate's second beat, which differs only if the parity or shift changes between the two beats, and no sequence in the bench or the specification makes that happen), 8 (the input port's bin count wrapping to 2, read only inside a symbol, whose start sets it to 1), 14 (one output slot's clock gate on the falling edge, seen only with `scan_en` high during traffic), 28 (the receive buffer's read enable held high: reads and writes never share a cycle, so only the SRAM's output register after a write changes), 90 (the pilot estimator's bin flag, which needs a pilot offset of 31, outside the interface's range), and 92 and 103 (the BIST mismatch, which needs a faulty memory, while the kit's SRAM model holds every word written). In the partition's draw: 14 (the BIST address into the receive buffer, for the same reason as 92), 98 (an estimate SRAM's read enable held high: during a write the kit's model copies the written word to `A_DOUT` at the same edge that registers the previous read, and the inverse engine takes that register only in the cycle after a read) and 99 (the receive writer's first event: the spine changes the `cfg_` ports only one cycle after any close of the previous symbol, and a part whose first event is also its close has at most one bin, so no pilot estimate reads the copy). The smoother's write index (96) is caught since the `held_state` case joined the `short_bands` run, and the interpolator's scale step (29) since the `reset_scale` case joined the `resets` run (a core reset in the last scale steps leaves the count short, and the next symbol's first segment is then extrapolated from the wrong offset bits). The sign-off bench cannot plant a memory fault for 14, 92 and 103, since it may not reach inside the design and the mutant check simulates the design flattened. A stuck word would make 14 report the address 16 words away, and 92 needs two faulty words within three accesses; the unit bench `tests/unit/mbist_tb.sv`, which corrupts read data, catches 103 but not 92.
