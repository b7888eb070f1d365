PYTHON ?= python3
SIGNOFF ?= signoff
VERILATOR ?= verilator

.PHONY: all test cases model-check bench unit ci-part ci-flow top-early check-tests extraction-gaps-test signoff signoff-part signoff-top own-checks clean commit-dates

all: test

cases:
	$(PYTHON) model/gen_cases.py

model-check:
	$(PYTHON) -m pytest -q model/test_model.py

bench:
	$(SIGNOFF) run signoff/xpic_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench_top
	$(SIGNOFF) run signoff/xpic_part.toml --only lock,design --out build/signoff/bench_part

include flow/flow.mk
include flow/top.mk
include mk/timing.mk
include mk/sim.mk
include mk/scan.mk
include mk/layout.mk
include mk/drc.mk

top-early: top-synth
	$(SIGNOFF) run signoff/xpic_top.toml --early $(top_results)/1_2_yosys.v

# the partition's checks read its placement, so they follow it in one recipe
ci-part: part-place
	$(MAKE) part-check
	$(MAKE) part-early

ci-flow: ci-part top-early

# bad-input tests of the project's own checks
# The scan flush's tests on a real netlist need a placed partition, so CI runs the small ones.
check-tests: timing-check-test layout-check-test drc-top-test xsim xsim-test extraction-gaps-test
	$(PYTHON) -m pytest -q tests/scan -k small

# flow/scripts/extraction_gaps.py names the net of a report with one open net, and stops on a
# count that its list does not match, on another failure, on an item in error and on a report
# without the check (the report is an excerpt of sign-off's on run P13's base layout)
extraction-gaps-test:
	mkdir -p build
	$(PYTHON) flow/scripts/extraction_gaps.py tests/fixtures/extraction/p13_base_parasitics.json build/extraction_gaps.txt
	grep -qx spare_12_6_lo0 build/extraction_gaps.txt
	for bad in count_mismatch other_failure no_check error_item; do \
	  if $(PYTHON) flow/scripts/extraction_gaps.py tests/cases/extraction/$$bad.json build/extraction_gaps_bad.txt; then exit 1; fi; \
	done

# the benches and the early flow share no files, so they run side by side
test:
	$(MAKE) -j4 --output-sync=target model-check bench check-tests unit ci-flow

# unit benches
sram_models = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_1P_512x64_c2_bm_bist.v)
unit_flags = --binary --timing -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL --timescale 1ns/1ps
unit_dir = build/unit
gate_model = tests/sim_models/sg13g2_slgcp_1.sv

define unit_bench
	mkdir -p $(unit_dir)
	$(VERILATOR) $(unit_flags) -Mdir $(unit_dir)/$(1) -o sim --top-module $(1) $(2)
	$(unit_dir)/$(1)/sim
endef

# assertion benches: from all ones and random starts, with and without cycles before the first reset
define random_starts
	for lead in 0 20; do \
	  $(unit_dir)/$(1)/sim +verilator+rand+reset+1 +lead=$$lead || exit 1; \
	  for seed in 1 2 3; do \
	    $(unit_dir)/$(1)/sim +verilator+rand+reset+2 +verilator+seed+$$seed +lead=$$lead || exit 1; \
	  done; \
	done
endef

# a bad input after reset, which must stop the run on the named assertion
define failing_run
	! $(unit_dir)/$(1)/sim $(4) > $(unit_dir)/$(1)/$(2).log 2>&1
	grep -m1 "Assertion failed in $(1).$(3)" $(unit_dir)/$(1)/$(2).log
endef

unit:
	$(call unit_bench,inv_engine_tb,tests/unit/inv_engine_tb.sv rtl/inv_engine.sv rtl/inv_mult.sv rtl/inv_hold.sv rtl/inv_queue.sv rtl/clock_gate.sv $(gate_model))
	$(VERILATOR) $(unit_flags) -GINV_MULTS=6 -Mdir $(unit_dir)/inv_engine_tb_6 -o sim --top-module inv_engine_tb tests/unit/inv_engine_tb.sv rtl/inv_engine.sv rtl/inv_mult.sv rtl/inv_hold.sv rtl/inv_queue.sv rtl/clock_gate.sv $(gate_model)
	$(unit_dir)/inv_engine_tb_6/sim
	$(call unit_bench,cordic_rotate_tb,tests/unit/cordic_rotate_tb.sv rtl/cordic_rotate.sv)
	$(call unit_bench,cordic_vector_tb,tests/unit/cordic_vector_tb.sv rtl/cordic_vector.sv)
	$(call unit_bench,pilot_est_tb,tests/unit/pilot_est_tb.sv rtl/pilot_est.sv rtl/pilot_pattern.sv rtl/clock_gate.sv $(gate_model))
	$(call unit_bench,phase_loop_tb,tests/unit/phase_loop_tb.sv rtl/phase_loop.sv rtl/cordic_vector.sv rtl/cordic_rotate.sv rtl/clock_gate.sv $(gate_model))
	$(call unit_bench,axi_csr_tb,tests/unit/axi_csr_tb.sv rtl/axi_csr.sv rtl/ctrl_clock.sv rtl/clock_gate.sv rtl/reset_sync.sv $(gate_model))
	$(call unit_bench,wsp_wrapper_tb,tests/unit/wsp_wrapper_tb.sv rtl/wsp_wrapper.sv)
	$(call unit_bench,mbist_tb,--assert tests/unit/mbist_tb.sv rtl/mbist.sv $(sram_models))
	$(call unit_bench,product_sum_tb,tests/unit/product_sum_tb.sv rtl/product_sum.sv)
	$(call unit_bench,xpic_part_tb,tests/unit/xpic_part_tb.sv $(filter-out rtl/xpic_top.sv rtl/input_port.sv rtl/splitter.sv rtl/output_merge.sv rtl/pilot_est.sv rtl/phase_loop.sv rtl/cordic_%.sv rtl/axi_csr.sv rtl/ctrl_clock.sv rtl/wsp_wrapper.sv rtl/refresh_monitor.sv rtl/spine_reset.sv rtl/pilot_pattern.sv rtl/reset_sync.sv,$(wildcard rtl/*.sv)) $(gate_model) $(sram_models))
	$(call unit_bench,xpic_top_tb,tests/unit/xpic_top_tb.sv tests/unit/xpic_top_part_standin.sv $(filter-out rtl/xpic_part.sv rtl/rx_write.sv rtl/smoother.sv rtl/pilot_res.sv rtl/interp.sv rtl/equalizer.sv rtl/product_sum.sv rtl/inv_%.sv rtl/mbist.sv rtl/sram_%.sv,$(wildcard rtl/*.sv)) $(gate_model))
	$(call unit_bench,sram_check_tb,--assert --x-initial unique tests/unit/sram_check_tb.sv rtl/sram_256x48.sv rtl/sram_512x64.sv $(sram_models))
	$(call random_starts,sram_check_tb)
	$(call failing_run,sram_check_tb,access_before.hest,u_hest: access next to a change of bist_en,+test=access_before +memory=hest)
	$(call failing_run,sram_check_tb,access_after.hest,u_hest: access next to a change of bist_en,+test=access_after +memory=hest)
	$(call failing_run,sram_check_tb,access_in_reset.hest,u_hest: access next to a change of bist_en,+test=access_in_reset +memory=hest)
	$(call failing_run,sram_check_tb,access_before.rxbuf,u_rxbuf: access next to a change of bist_en,+test=access_before +memory=rxbuf)
	$(call failing_run,sram_check_tb,access_after.rxbuf,u_rxbuf: access next to a change of bist_en,+test=access_after +memory=rxbuf)
	$(call failing_run,sram_check_tb,access_in_reset.rxbuf,u_rxbuf: access next to a change of bist_en,+test=access_in_reset +memory=rxbuf)
	$(call unit_bench,mbist_check_tb,--assert --x-initial unique tests/unit/mbist_check_tb.sv rtl/mbist.sv)
	$(call random_starts,mbist_check_tb)
	$(call failing_run,mbist_check_tb,access_before,dut: mbist: access next to a change of A_BIST_EN,+test=access_before)
	$(call failing_run,mbist_check_tb,access_after,dut: mbist: access next to a change of A_BIST_EN,+test=access_after)
	$(call failing_run,mbist_check_tb,release_after,dut: mbist: access next to a change of A_BIST_EN,+test=release_after)
	$(call failing_run,mbist_check_tb,access_in_reset,dut: mbist: access next to a change of A_BIST_EN,+test=access_in_reset)
	$(call unit_bench,equalizer_check_tb,--assert --x-initial unique tests/unit/equalizer_check_tb.sv rtl/equalizer.sv rtl/product_sum.sv)
	$(call random_starts,equalizer_check_tb)
	$(call failing_run,equalizer_check_tb,grant_with_write,dut: read grant delayed by a buffer write,+test=grant_with_write)
	$(call failing_run,equalizer_check_tb,grant_after_reset,dut: read grant delayed by a buffer write,+test=grant_after_reset)
	$(call failing_run,equalizer_check_tb,grant_before_release,dut: read grant before the previous part was released,+test=grant_before_release +verilator+error+limit+3)
	$(call unit_bench,smoother_tb,--assert --x-initial unique tests/unit/smoother_tb.sv rtl/smoother.sv rtl/interp.sv rtl/clock_gate.sv $(gate_model))
	$(unit_dir)/smoother_tb/sim +test=random
	$(unit_dir)/smoother_tb/sim +test=stress
	$(call random_starts,smoother_tb)
	$(call failing_run,smoother_tb,repeat_index,dut: pilot state entry forced twice before the interpolator read it,+test=repeat_index)

# full build to GDS and sign-off, outside CI
# The top is placed and routed on the partition's views after its clock tree, beside the partition's
# routing and ECO round; the partition's sign-off run follows its ECO round, beside the top's. The
# sign-off runs and the own checks each report, whatever the others find, and any failure fails.
signoff:
	$(MAKE) -k -j3 signoff-part signoff-top; status=$$?; $(MAKE) -k own-checks && exit $$status

signoff-part: $(part_final_views)
	$(SIGNOFF) run signoff/xpic_part.toml -D part=$(part_final_results)

signoff-top: top-eco
	$(SIGNOFF) run signoff/xpic_top.toml -D part=$(part_final_results) -D top=$(top_eco_results)

own-checks:
	$(MAKE) -k layout-check-part layout-check-top drc-top scan-sim flat-timing clock-check

clean:
	rm -rf build/*

# On a new checkout beside a kept build/, date each unchanged file by its last commit first, so that
# only the stages whose inputs a commit changed are redone (scripts/commit_dates.py).
commit-dates:
	$(PYTHON) scripts/commit_dates.py
