PYTHON ?= python3
SCAN_PART_ODB ?= $(part_final_results)/6_final.odb
SCAN_TOP_ODB ?= $(top_eco_results)/6_final.odb
SCAN_DIR ?= build/scansim

scan_netlist = mkdir -p $(SCAN_DIR) && SCAN_ODB=$(1) SCAN_NETLIST=$(2) openroad -no_init -exit scripts/scan_netlist.tcl

.PHONY: scan-sim scan-sim-test

# The top's model holds the partition netlist in each of its four copies.
scan-sim:
	$(call scan_netlist,$(SCAN_PART_ODB),$(SCAN_DIR)/xpic_part.v)
	$(call scan_netlist,$(SCAN_TOP_ODB),$(SCAN_DIR)/xpic_top.v)
	$(PYTHON) tests/scan/scan_sim.py --design xpic_part --netlist $(SCAN_DIR)/xpic_part.v \
	  --build $(SCAN_DIR)/part
	$(PYTHON) tests/scan/scan_sim.py --design xpic_top --netlist $(SCAN_DIR)/xpic_top.v \
	  --netlist $(SCAN_DIR)/xpic_part.v --build $(SCAN_DIR)/top

scan-sim-test:
	$(call scan_netlist,$(SCAN_PART_ODB),$(SCAN_DIR)/xpic_part.v)
	SCAN_PART_NETLIST=$(SCAN_DIR)/xpic_part.v SCAN_TEST_BUILD=$(SCAN_DIR)/test \
	  $(PYTHON) -m pytest -q tests/scan
