KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),/opt/eda/bin/python3)
TOP_DRC_GDS ?= $(top_eco_results)/6_final.gds

.PHONY: drc-top drc-top-test

# the kit's main deck on the top with its partitions thinned to their top metals, since sign-off's
# own drc at the top does not fit this machine's memory
drc-top:
	$(KLAYOUT_PYTHON) scripts/top_drc.py --gds $(TOP_DRC_GDS) --top xpic_top --thin xpic_part --out build/drc_top --threads 8

drc-top-test:
	$(PYTHON) -m pytest -q tests/drc
