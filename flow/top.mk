TOP_WORK ?= $(CURDIR)/build/flow
TOP_CORES ?= 4
PART_VIEWS ?= $(CURDIR)/build/flow/results/ihp-sg13g2/xpic_part/base
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=base \
  NUM_CORES=$(TOP_CORES) DESIGN_CONFIG=$(CURDIR)/flow/xpic_top/config.mk

top_results = $(TOP_WORK)/results/ihp-sg13g2/xpic_top/base
top_rtl = $(wildcard $(CURDIR)/rtl/*.sv)
top_floorplan_scripts = flow/xpic_top/floorplan.tcl flow/xpic_top/pdn.tcl flow/xpic_top/taps.tcl \
  flow/floorplan/top_floorplan.py
part_views = $(addprefix $(PART_VIEWS)/,xpic_part.lef xpic_part_slow.lib xpic_part_fast.lib)

.PHONY: top-synth top-floorplan top-place top-route top-final

# The partition stays a black box, so synthesis runs without its views.
$(top_results)/1_2_yosys.v: $(top_rtl) flow/xpic_top/config.mk flow/xpic_top/flow.sdc
	$(TOP_ORFS) PART_VIEWS= do-yosys-canonicalize do-yosys

$(top_results)/2_floorplan.odb: $(top_results)/1_2_yosys.v $(top_floorplan_scripts) $(part_views)
	$(TOP_ORFS) PART_VIEWS=$(PART_VIEWS) do-1_synth do-floorplan

$(top_results)/3_place.odb: $(top_results)/2_floorplan.odb
	$(TOP_ORFS) PART_VIEWS=$(PART_VIEWS) do-place

top-synth: $(top_results)/1_2_yosys.v
top-floorplan: $(top_results)/2_floorplan.odb
top-place: $(top_results)/3_place.odb

top-route: top-place
	$(TOP_ORFS) PART_VIEWS=$(PART_VIEWS) route

# The merged GDS takes the routed partition's own.
top-final: top-route $(PART_VIEWS)/6_final.gds
	$(TOP_ORFS) PART_VIEWS=$(PART_VIEWS) finish
