TOP_WORK ?= $(CURDIR)/build/flow
TOP_CORES ?= 7
# The top is placed and routed on the partition's views after its first ECO round (PART_ROUTE_VIEWS),
# beside the partition's second round, and repaired in its own ECO rounds, streamed and signed off
# with the second round's (PART_ECO_VIEWS, PART_VIEWS). Run T5 was routed on views
# taken after the partition's clock tree, whose clock latency differed from the routed partition's by
# up to 0.9 ns, and missed setup by 1.98 ns.
PART_VIEWS ?= $(part_eco_results)
PART_ROUTE_VIEWS ?= $(part_eco1_results)
PART_ECO_VIEWS ?= $(part_eco_results)
TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=base \
  NUM_CORES=$(TOP_CORES) DESIGN_CONFIG=$(CURDIR)/flow/xpic_top/config.mk

top_results = $(TOP_WORK)/results/ihp-sg13g2/xpic_top/base
top_rtl = $(wildcard $(CURDIR)/rtl/*.sv)
top_floorplan_scripts = flow/xpic_top/floorplan.tcl flow/xpic_top/pdn.tcl flow/xpic_top/taps.tcl \
  flow/floorplan/top_floorplan.py

.PHONY: top-synth top-floorplan top-place top-route top-final top-eco top-base-gds

# The partition stays a black box, so synthesis runs without its views.
$(top_results)/1_2_yosys.v: $(top_rtl) flow/xpic_top/config.mk flow/xpic_top/flow.sdc
	$(TOP_ORFS) PART_VIEWS= do-yosys-canonicalize do-yosys

$(top_results)/2_floorplan.odb: $(top_results)/1_2_yosys.v $(top_floorplan_scripts) $(part_eco1_views)
	$(TOP_ORFS) PART_VIEWS=$(PART_ROUTE_VIEWS) do-1_synth do-floorplan

$(top_results)/3_place.odb: $(top_results)/2_floorplan.odb
	$(TOP_ORFS) PART_VIEWS=$(PART_ROUTE_VIEWS) do-place

top-synth: $(top_results)/1_2_yosys.v
top-floorplan: $(top_results)/2_floorplan.odb
top-place: $(top_results)/3_place.odb

top-route: top-place
	$(TOP_ORFS) PART_VIEWS=$(PART_ROUTE_VIEWS) route

# The base variant's final database and reports, without a GDS: only the ECO variant's GDS merges
# the partition's, the final one.
top-final: top-route
	$(TOP_ORFS) PART_VIEWS=$(PART_ROUTE_VIEWS) $(TOP_WORK)/logs/ihp-sg13g2/xpic_top/base/6_report.log

# ECO rounds on the routed top, one corner a session, since the control clock is generated and
# with several corners loaded its latency mixes them: the slow corner under the functional
# constraints (setup, hold), then the fast corner under the flow's with the
# shift mode's minimum input delays (hold in the functional and shift modes at once, with both test
# controls free). The partition's
# final abstract is swapped in where it differs from the one that the top was routed on.
# New buffers stay in the database however far from a row they were put: each of run T5's rounds
# that removed them again inside the incremental global route stopped there on signal 11. The nets
# on the ports keep their wires, and the incremental global route stops after a few congestion rounds.
# The slew and capacitance repair is left out: its buffers split the spine's long nets, whose new
# wires crossed the spine's centre and ended in shorts over the partitions (run T7's first try).
# So are the clock buffers for fanout and slew: in run T7 they delayed the control clock and the
# phase loop's clock gate by 0.2 to 0.4 ns after the rounds had timed them without wires, and sign-off
# read hold -0.37 ns at the slow corner.
top_eco_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(1) \
  NUM_CORES=$(TOP_CORES) DESIGN_CONFIG=$(CURDIR)/flow/xpic_top/config.mk ECO_ROW_REACH=1000000 \
  ECO_KEEP_PORT_NETS=1 ECO_DRC_ROUNDS=2 ECO_GRT_ITERATIONS=10 ECO_ANTENNA_ROUNDS=0 ECO_SETUP_ARGS=-skip_buffering
top_func_results = $(TOP_WORK)/results/ihp-sg13g2/xpic_top/eco_func
top_hold_results = $(TOP_WORK)/results/ihp-sg13g2/xpic_top/eco
top_setup_results = $(TOP_WORK)/results/ihp-sg13g2/xpic_top/eco_setup
top_shift_results = $(TOP_WORK)/results/ihp-sg13g2/xpic_top/eco_shift
top_edit_results = $(TOP_WORK)/results/ihp-sg13g2/xpic_top/eco_edit
top_edit_func_results = $(TOP_WORK)/results/ihp-sg13g2/xpic_top/eco_edit_func
top_eco_results = $(TOP_WORK)/results/ihp-sg13g2/xpic_top/eco_edit_shift
top_eco_spef = $(TOP_WORK)/eco_parasitics/xpic_top/parasitics
top_hold_spef = $(TOP_WORK)/eco_parasitics/xpic_top_eco/parasitics
top_shift_spef = $(TOP_WORK)/eco_parasitics/xpic_top_eco_shift/parasitics

top_func_round = $(top_func_results)/5_route.odb
top_hold_round = $(top_hold_results)/5_route.odb
top_setup_round = $(top_setup_results)/5_route.odb
top_shift_round = $(top_shift_results)/5_route.odb
top_edit_round = $(top_edit_results)/5_route.odb
top_edit_func_round = $(top_edit_func_results)/5_route.odb
top_eco_rounds = $(top_eco_results)/5_route.odb
top_eco_done = $(top_eco_results)/6_final.gds.filled

top-eco: $(top_eco_done)

$(top_func_round): $(part_eco_views) flow/scripts/eco.tcl | top-final
	$(SIGNOFF) run signoff/xpic_top.toml -D part=$(PART_ECO_VIEWS) -D top=$(top_results) --only parasitics --out $(dir $(top_eco_spef))
	mkdir -p $(top_func_results)
	ln -sf $(top_results)/5_route.odb $(top_func_results)/5_route_in.odb
	ln -sf $(CURDIR)/constraints/xpic_top.func.sdc $(top_func_results)/5_route_in.sdc
	ln -sf $(top_results)/1_2_yosys.v $(top_func_results)/1_2_yosys.v
	lef=$$(cmp -s $(PART_ROUTE_VIEWS)/xpic_part.lef $(PART_ECO_VIEWS)/xpic_part.lef || echo $(PART_ECO_VIEWS)/xpic_part.lef); \
	$(call top_eco_orfs,eco_func) PART_VIEWS=$(PART_ECO_VIEWS) CORNERS=slow ECO_REPAIRS="setup hold" \
	  ECO_SPEF=slow=$(top_eco_spef)/slow_1p08V_125C.spef ECO_FLOW_SDC=$(top_results)/5_route.sdc ECO_MACRO_LEF=$$lef \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	test -f $@

$(top_hold_round): $(top_func_round) flow/xpic_top/shift_hold.sdc
	mkdir -p $(top_hold_results)
	ln -sf $(top_func_results)/5_route.odb $(top_hold_results)/5_route_in.odb
	rm -f $(top_hold_results)/5_route_in.sdc
	cat flow/xpic_top/flow.sdc flow/xpic_top/shift_hold.sdc >$(top_hold_results)/5_route_in.sdc
	ln -sf $(top_results)/1_2_yosys.v $(top_hold_results)/1_2_yosys.v
	$(call top_eco_orfs,eco) PART_VIEWS=$(PART_ECO_VIEWS) CORNERS=fast \
	  ECO_SPEF=fast=$(top_eco_spef)/fast_1p32V_m40C.spef ECO_REPAIRS=hold ECO_FLOW_SDC=$(top_results)/5_route.sdc \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	test -f $@

# Two more rounds see the first two's nets extracted. Run T8 read setup -0.155 ns on five phase-loop
# endpoints at the slow corner, and hold -0.120 ns in shift at the fast corner on AXI inputs, whose
# capture registers the shift mode clocks through the open control-clock gate, unlike the flow's
# constraints: the third round repairs setup at the slow corner, the fourth hold under the shift
# mode's own constraints at the fast corner.
$(top_hold_results)/6_final.odb: $(top_hold_round)
	$(call top_eco_orfs,eco) PART_VIEWS=$(PART_ECO_VIEWS) do-finish

$(top_setup_round): $(top_hold_results)/6_final.odb
	$(SIGNOFF) run signoff/xpic_top.toml -D part=$(PART_ECO_VIEWS) -D top=$(top_hold_results) --only parasitics --out $(dir $(top_hold_spef))
	mkdir -p $(top_setup_results)
	ln -sf $(top_hold_results)/5_route.odb $(top_setup_results)/5_route_in.odb
	ln -sf $(CURDIR)/constraints/xpic_top.func.sdc $(top_setup_results)/5_route_in.sdc
	ln -sf $(top_results)/1_2_yosys.v $(top_setup_results)/1_2_yosys.v
	$(call top_eco_orfs,eco_setup) PART_VIEWS=$(PART_ECO_VIEWS) CORNERS=slow ECO_REPAIRS=setup \
	  ECO_SPEF=slow=$(top_hold_spef)/slow_1p08V_125C.spef ECO_FLOW_SDC=$(top_results)/5_route.sdc \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	test -f $@

$(top_shift_round): $(top_setup_round)
	mkdir -p $(top_shift_results)
	ln -sf $(top_setup_results)/5_route.odb $(top_shift_results)/5_route_in.odb
	ln -sf $(CURDIR)/constraints/xpic_top.shift.sdc $(top_shift_results)/5_route_in.sdc
	ln -sf $(top_results)/1_2_yosys.v $(top_shift_results)/1_2_yosys.v
	$(call top_eco_orfs,eco_shift) PART_VIEWS=$(PART_ECO_VIEWS) CORNERS=fast ECO_REPAIRS=hold ECO_RELOAD_SDC=1 \
	  ECO_SPEF=fast=$(top_hold_spef)/fast_1p32V_m40C.spef ECO_FLOW_SDC=$(top_results)/5_route.sdc \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	test -f $@

$(top_shift_results)/6_final.odb: $(top_shift_round)
	$(call top_eco_orfs,eco_shift) PART_VIEWS=$(PART_ECO_VIEWS) do-finish

# Three more rounds on the extracted T9, whose five setup misses ran through one select gate placed
# 1.2 mm off their path, and which left 81 drivers over their capacitance limit, 11 pins over their
# slew limit and 17 nets over the antenna ratio: the hand edits of flow/xpic_top/eco_edits.tcl with
# setup and hold at the slow corner, then hold at the fast corner in the functional and in the shift
# mode, each under its own constraints. The last round gives the antennas left diodes of their own
# after routing, up to three times.
top_edit_args = ECO_EDIT_TCL=$(CURDIR)/flow/xpic_top/eco_edits.tcl ECO_EDITS="detour electrical antennas" \
  ECO_EDIT_BUFFER=sg13g2_buf_8 ECO_EDIT_DIODE=sg13g2_antennanp

$(top_edit_round): $(top_shift_results)/6_final.odb flow/xpic_top/eco_edits.tcl
	$(SIGNOFF) run signoff/xpic_top.toml -D part=$(PART_ECO_VIEWS) -D top=$(top_shift_results) --only parasitics --out $(dir $(top_shift_spef))
	mkdir -p $(top_edit_results)
	ln -sf $(top_shift_results)/5_route.odb $(top_edit_results)/5_route_in.odb
	ln -sf $(CURDIR)/constraints/xpic_top.func.sdc $(top_edit_results)/5_route_in.sdc
	ln -sf $(top_results)/1_2_yosys.v $(top_edit_results)/1_2_yosys.v
	$(call top_eco_orfs,eco_edit) PART_VIEWS=$(PART_ECO_VIEWS) CORNERS=slow ECO_REPAIRS="setup hold" $(top_edit_args) \
	  ECO_SPEF=slow=$(top_shift_spef)/slow_1p08V_125C.spef ECO_FLOW_SDC=$(top_results)/5_route.sdc \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	test -f $@

$(top_edit_func_round): $(top_edit_round)
	mkdir -p $(top_edit_func_results)
	ln -sf $(top_edit_results)/5_route.odb $(top_edit_func_results)/5_route_in.odb
	ln -sf $(CURDIR)/constraints/xpic_top.func.sdc $(top_edit_func_results)/5_route_in.sdc
	ln -sf $(top_results)/1_2_yosys.v $(top_edit_func_results)/1_2_yosys.v
	$(call top_eco_orfs,eco_edit_func) PART_VIEWS=$(PART_ECO_VIEWS) CORNERS=fast ECO_REPAIRS=hold ECO_RELOAD_SDC=1 \
	  ECO_SPEF=fast=$(top_shift_spef)/fast_1p32V_m40C.spef ECO_FLOW_SDC=$(top_results)/5_route.sdc \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	test -f $@

$(top_eco_rounds): $(top_edit_func_round)
	mkdir -p $(top_eco_results)
	ln -sf $(top_edit_func_results)/5_route.odb $(top_eco_results)/5_route_in.odb
	ln -sf $(CURDIR)/constraints/xpic_top.shift.sdc $(top_eco_results)/5_route_in.sdc
	ln -sf $(top_results)/1_2_yosys.v $(top_eco_results)/1_2_yosys.v
	$(call top_eco_orfs,eco_edit_shift) PART_VIEWS=$(PART_ECO_VIEWS) CORNERS=fast ECO_REPAIRS=hold ECO_RELOAD_SDC=1 \
	  ECO_EDIT_TCL=$(CURDIR)/flow/xpic_top/eco_edits.tcl ECO_EDIT_DIODE=sg13g2_antennanp ECO_DIODE_ROUNDS=3 \
	  ECO_SPEF=fast=$(top_shift_spef)/fast_1p32V_m40C.spef ECO_FLOW_SDC=$(top_results)/5_route.sdc \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	test -f $@

# the final stages and the GDS, with the partition's last views and GDS
$(top_eco_done): $(top_eco_rounds) $(part_eco_views)
	$(call top_eco_orfs,eco_edit_shift) PART_VIEWS=$(PART_VIEWS) do-finish
	$(call top_eco_orfs,eco_edit_shift) PART_VIEWS=$(PART_VIEWS) do-gds
	$(call gds_fill,$(top_eco_results)/6_final.gds)
	touch $@

# The routed top before its ECO rounds, streamed with the partition's final GDS, for an early look at
# the decks beside the ECO rounds (not part of make signoff)
top_base_gds = $(top_results)/6_final.gds.filled
top-base-gds: $(top_base_gds)
$(top_base_gds): $(part_eco_views) | top-final
	$(TOP_ORFS) PART_VIEWS=$(PART_ECO_VIEWS) do-gds
	$(call gds_fill,$(top_results)/6_final.gds)
	touch $@
