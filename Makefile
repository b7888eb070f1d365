PYTHON ?= python3
SIGNOFF ?= signoff
LEVELS := xpic_part xpic_top

.PHONY: all test cases model-check bench early floorplan-check signoff clean

all: test

cases:
	$(PYTHON) model/gen_cases.py

model-check:
	$(PYTHON) -m pytest -q model/test_model.py

bench:
	$(SIGNOFF) run signoff/xpic_top.toml --only lock,design,bench

-include flow/flow.mk

test: model-check bench
	$(SIGNOFF) run signoff/xpic_part.toml --only lock,design

clean:
	rm -rf build/*
