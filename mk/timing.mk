PYTHON ?= python3
TIMING_WORK ?= build/timing

# final netlists and parasitics, as sign-off writes them for each level
FLAT_TOP_NETLIST ?= build/signoff/xpic_top/layout/final.v
FLAT_PART_NETLIST ?= build/signoff/xpic_part/layout/final.v
FLAT_TOP_SPEF ?= build/signoff/xpic_top/parasitics
FLAT_PART_SPEF ?= build/signoff/xpic_part/parasitics
flat_design = --top-netlist $(FLAT_TOP_NETLIST) --part-netlist $(FLAT_PART_NETLIST) \
  --top-spef $(FLAT_TOP_SPEF) --part-spef $(FLAT_PART_SPEF)

.PHONY: flat-timing clock-check timing-check-test

flat-timing:
	$(PYTHON) scripts/flat_timing.py slack $(flat_design) --out $(TIMING_WORK)/slack

clock-check:
	$(PYTHON) scripts/flat_timing.py slew --out $(TIMING_WORK)/slew
	$(PYTHON) scripts/flat_timing.py clocks $(flat_design) --out $(TIMING_WORK)/clocks

timing-check-test:
	$(PYTHON) -m pytest -q tests/timing
