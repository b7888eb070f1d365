PYTHON ?= python3
OPENROAD ?= openroad
LAYOUT_PART_ODB ?= $(part_final_results)/6_final.odb
LAYOUT_TOP_ODB ?= $(top_eco_results)/6_final.odb
layout_check = $(OPENROAD) -no_splash -python -exit scripts/check_layout.py

.PHONY: layout-check-part layout-check-top layout-check-test

layout-check-part:
	$(layout_check) $(LAYOUT_PART_ODB)

layout-check-top:
	$(layout_check) $(LAYOUT_TOP_ODB)

# generated cases only, so no layout run is needed
layout-check-test:
	$(PYTHON) -m pytest -q tests/layout
