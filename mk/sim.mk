# four-state simulation of the RTL in Icarus
YOSYS ?= yosys
IVERILOG ?= iverilog
VVP ?= vvp
PYTHON ?= python3

xsim_dir ?= build/xsim
xsim_netlist = $(xsim_dir)/xpic_top.v
xsim_liberty = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
xsim_models = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_1P_512x64_c2_bm_bist.v) \
  tests/sim_models/sg13g2_slgcp_1.sv
xsim_flags = -g2012 -DFUNCTIONAL -s xsim_tb

# registers whose lost reset the bench must see
xsim_bad_registers = u_ctrl_clock.ctrl_phase

.PHONY: xsim xsim-test

# Icarus cannot read every construct of rtl/, so Yosys elaborates it to plain
# Verilog first. $bwmux has no Verilog form in write_verilog and is split into
# bit multiplexers.
$(xsim_netlist): $(wildcard rtl/*.sv)
	mkdir -p $(xsim_dir)
	$(YOSYS) -q -l $(xsim_dir)/yosys.log -p " \
	  $(foreach lib,$(xsim_liberty),read_liberty -lib $(lib);) \
	  read_slang --top xpic_top $(wildcard rtl/*.sv); \
	  hierarchy -top xpic_top; \
	  proc; \
	  simplemap t:\$$bwmux; \
	  opt_clean; \
	  write_verilog -noattr $@"

xsim: $(xsim_netlist)
	$(IVERILOG) $(xsim_flags) -o $(xsim_dir)/xsim.vvp tests/xsim/xsim_tb.v $(xsim_netlist) $(xsim_models)
	$(VVP) -n $(xsim_dir)/xsim.vvp | tee $(xsim_dir)/xsim.log
	! grep -q "^XSIM FAIL" $(xsim_dir)/xsim.log
	grep -qx "XSIM PASS" $(xsim_dir)/xsim.log

# the same bench on netlists that each miss one reset must fail
xsim-test: $(xsim_netlist)
	set -e; for register in $(xsim_bad_registers); do \
	  mkdir -p $(xsim_dir)/bad/$$register; \
	  $(PYTHON) tests/xsim/drop_reset.py $(xsim_netlist) $$register $(xsim_dir)/bad/$$register/xpic_top.v; \
	  $(IVERILOG) $(xsim_flags) -o $(xsim_dir)/bad/$$register/xsim.vvp tests/xsim/xsim_tb.v \
	    $(xsim_dir)/bad/$$register/xpic_top.v $(xsim_models); \
	  $(VVP) -n $(xsim_dir)/bad/$$register/xsim.vvp > $(xsim_dir)/bad/$$register/xsim.log; \
	  tail -n 4 $(xsim_dir)/bad/$$register/xsim.log; \
	  if grep -qx "XSIM PASS" $(xsim_dir)/bad/$$register/xsim.log; then \
	    echo "xsim-test: the bench passes with $$register out of reset"; exit 1; \
	  fi; \
	  grep -q "^XSIM FAIL" $(xsim_dir)/bad/$$register/xsim.log; \
	done
	@echo "xsim-test: $(words $(xsim_bad_registers)) passed, 0 failed"
