TOP_WORK ?= $(CURDIR)/build/flow
TOP_CORES ?= 7
PART_VIEWS ?= $(CURDIR)/build/flow/results/ihp-sg13g2/xpic_part/eco
TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=base \
  NUM_CORES=$(TOP_CORES) DESIGN_CONFIG=$(CURDIR)/flow/xpic_top/config.mk

top_results = $(TOP_WORK)/results/ihp-sg13g2/xpic_top/base
top_rtl = $(wildcard $(CURDIR)/rtl/*.sv)
top_floorplan_scripts = flow/xpic_top/floorplan.tcl flow/xpic_top/pdn.tcl flow/xpic_top/taps.tcl \
  flow/floorplan/top_floorplan.py
part_views = $(addprefix $(PART_VIEWS)/,xpic_part.lef xpic_part_slow.lib xpic_part_fast.lib)

.PHONY: top-synth top-floorplan top-place top-route top-final top-eco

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

# ECO rounds on the routed top: the partition's repairs under the flow's constraints, then a hold
# round under the shift mode's, whose control clock bypasses its divider.
top_eco_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(1) \
  NUM_CORES=$(TOP_CORES) DESIGN_CONFIG=$(CURDIR)/flow/xpic_top/config.mk PART_VIEWS=$(PART_VIEWS)
top_func_results = $(TOP_WORK)/results/ihp-sg13g2/xpic_top/eco_func
top_eco_results = $(TOP_WORK)/results/ihp-sg13g2/xpic_top/eco
top_eco_spef = $(TOP_WORK)/eco_parasitics/xpic_top

top-eco: top-final
	$(SIGNOFF) run signoff/xpic_top.toml -D part=$(PART_VIEWS) -D top=$(top_results) --only parasitics --out $(top_eco_spef)
	mkdir -p $(top_func_results) $(top_eco_results)
	ln -sf $(top_results)/5_route.odb $(top_func_results)/5_route_in.odb
	ln -sf $(top_results)/5_route.sdc $(top_func_results)/5_route_in.sdc
	$(call top_eco_orfs,eco_func) CORNERS="$(ECO_CORNERS)" ECO_SPEF="$(call eco_spef_list,$(top_eco_spef))" \
	  ECO_MACRO_LEF=$(PART_VIEWS)/xpic_part.lef RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	test -f $(top_func_results)/5_route.odb
	ln -sf $(top_func_results)/5_route.odb $(top_eco_results)/5_route_in.odb
	ln -sf $(CURDIR)/constraints/xpic_top.shift.sdc $(top_eco_results)/5_route_in.sdc
	ln -sf $(top_results)/1_2_yosys.v $(top_eco_results)/1_2_yosys.v
	$(call top_eco_orfs,eco) CORNERS="$(ECO_CORNERS)" ECO_SPEF="$(call eco_spef_list,$(top_eco_spef))" \
	  ECO_REPAIRS=hold ECO_FLOW_SDC=$(top_func_results)/5_route.sdc \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	test -f $(top_eco_results)/5_route.odb
	$(call top_eco_orfs,eco) do-finish
	$(call top_eco_orfs,eco) do-gds
