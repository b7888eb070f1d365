TOP_WORK ?= $(CURDIR)/build/flow
TOP_CORES ?= 7
# The top is placed and routed on views of the partition taken after its clock tree (PART_CTS_VIEWS),
# so that it runs beside the partition's routing and ECO round, and its own ECO rounds swap in the
# final ones (PART_VIEWS): the final abstract's obstructions by master swap and reroute, the final
# timing views by the rounds' repairs.
PART_VIEWS ?= $(CURDIR)/build/flow/results/ihp-sg13g2/xpic_part/eco
PART_CTS_VIEWS ?= $(CURDIR)/build/flow/results/ihp-sg13g2/xpic_part/cts
TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=base \
  NUM_CORES=$(TOP_CORES) DESIGN_CONFIG=$(CURDIR)/flow/xpic_top/config.mk

top_results = $(TOP_WORK)/results/ihp-sg13g2/xpic_top/base
top_rtl = $(wildcard $(CURDIR)/rtl/*.sv)
top_floorplan_scripts = flow/xpic_top/floorplan.tcl flow/xpic_top/pdn.tcl flow/xpic_top/taps.tcl \
  flow/floorplan/top_floorplan.py
part_cts_views = $(addprefix $(PART_CTS_VIEWS)/,xpic_part.lef xpic_part_slow.lib xpic_part_fast.lib \
  xpic_part_typ.lib)

.PHONY: top-synth top-floorplan top-place top-route top-final top-eco

# The partition stays a black box, so synthesis runs without its views.
$(top_results)/1_2_yosys.v: $(top_rtl) flow/xpic_top/config.mk flow/xpic_top/flow.sdc
	$(TOP_ORFS) PART_VIEWS= do-yosys-canonicalize do-yosys

# The abstract of the partition after its clock tree, in a variant of its own, one corner a session
$(part_cts_views) &: $(part_results)/4_cts.odb
	mkdir -p $(PART_CTS_VIEWS)
	cp $(part_results)/4_cts.odb $(part_results)/4_cts.sdc $(PART_CTS_VIEWS)/
	$(MAKE) part-abstract PART_VARIANT=cts PART_ABSTRACT_SOURCE=4_cts

$(top_results)/2_floorplan.odb: $(top_results)/1_2_yosys.v $(top_floorplan_scripts) $(part_cts_views)
	$(TOP_ORFS) PART_VIEWS=$(PART_CTS_VIEWS) do-1_synth do-floorplan

$(top_results)/3_place.odb: $(top_results)/2_floorplan.odb
	$(TOP_ORFS) PART_VIEWS=$(PART_CTS_VIEWS) do-place

top-synth: $(top_results)/1_2_yosys.v
top-floorplan: $(top_results)/2_floorplan.odb
top-place: $(top_results)/3_place.odb

top-route: top-place
	$(TOP_ORFS) PART_VIEWS=$(PART_CTS_VIEWS) route

# The base variant's final database and reports, without a GDS: only the ECO variant's GDS merges
# the partition's, the final one.
top-final: top-route
	$(TOP_ORFS) PART_VIEWS=$(PART_CTS_VIEWS) $(TOP_WORK)/logs/ihp-sg13g2/xpic_top/base/6_report.log

# ECO rounds on the routed top, one corner a session, since the control clock is generated and
# with several corners loaded its latency mixes them: the slow corner under the functional
# constraints (slew, capacitance, clock fanout, setup, hold), then the fast corner under the shift
# mode's (hold), with the partition's final abstract swapped in.
top_eco_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(1) \
  NUM_CORES=$(TOP_CORES) DESIGN_CONFIG=$(CURDIR)/flow/xpic_top/config.mk PART_VIEWS=$(PART_VIEWS)
top_func_results = $(TOP_WORK)/results/ihp-sg13g2/xpic_top/eco_func
top_eco_results = $(TOP_WORK)/results/ihp-sg13g2/xpic_top/eco
top_eco_spef = $(TOP_WORK)/eco_parasitics/xpic_top/parasitics

top_eco_done = $(top_eco_results)/6_final.gds.filled

top-eco: $(top_eco_done)

$(top_eco_done): $(part_eco_views) | top-final
	$(SIGNOFF) run signoff/xpic_top.toml -D part=$(PART_VIEWS) -D top=$(top_results) --only parasitics --out $(dir $(top_eco_spef))
	mkdir -p $(top_func_results) $(top_eco_results)
	ln -sf $(top_results)/5_route.odb $(top_func_results)/5_route_in.odb
	ln -sf $(CURDIR)/constraints/xpic_top.func.sdc $(top_func_results)/5_route_in.sdc
	ln -sf $(top_results)/1_2_yosys.v $(top_func_results)/1_2_yosys.v
	$(call top_eco_orfs,eco_func) CORNERS=slow ECO_SPEF=slow=$(top_eco_spef)/slow_1p08V_125C.spef \
	  ECO_FLOW_SDC=$(top_results)/5_route.sdc RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	test -f $(top_func_results)/5_route.odb
	ln -sf $(top_func_results)/5_route.odb $(top_eco_results)/5_route_in.odb
	ln -sf $(CURDIR)/constraints/xpic_top.shift.sdc $(top_eco_results)/5_route_in.sdc
	ln -sf $(top_results)/1_2_yosys.v $(top_eco_results)/1_2_yosys.v
	$(call top_eco_orfs,eco) CORNERS=fast ECO_SPEF=fast=$(top_eco_spef)/fast_1p32V_m40C.spef ECO_REPAIRS=hold \
	  ECO_FLOW_SDC=$(top_results)/5_route.sdc ECO_MACRO_LEF=$(PART_VIEWS)/xpic_part.lef \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	test -f $(top_eco_results)/5_route.odb
	$(call top_eco_orfs,eco) do-finish
	$(call top_eco_orfs,eco) do-gds
	$(call gds_fill,$(top_eco_results)/6_final.gds)
	touch $@
