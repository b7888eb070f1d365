TOP_WORK ?= $(CURDIR)/build/flow
TOP_CORES ?= 7
# threads of the detailed route and the ECO rounds, which take most of the top's time (run T19)
TOP_ROUTE_CORES ?= 12
# The top is placed and routed on the views of the partition's routed base layout (PART_ROUTE_VIEWS),
# beside the partition's ECO rounds, and repaired in its own ECO rounds on the partition's final
# views (PART_FINAL_VIEWS), with which it is streamed and signed off. The partition's rounds keep
# every pin. Run T5 was routed on views taken after the partition's clock tree, whose clock latency
# differed from the routed partition's by up to 0.9 ns, and missed setup by 1.98 ns.
PART_VIEWS ?= $(part_eco_results)
PART_ROUTE_VIEWS ?= $(part_results)
PART_ECO_VIEWS ?= $(part_eco_results)
PART_FINAL_VIEWS ?= $(part_final_results)
TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=base \
  NUM_CORES=$(TOP_CORES) DESIGN_CONFIG=$(CURDIR)/flow/xpic_top/config.mk

top_results = $(TOP_WORK)/results/ihp-sg13g2/xpic_top/base
top_rtl = $(wildcard $(CURDIR)/rtl/*.sv)
top_floorplan_scripts = flow/xpic_top/floorplan.tcl flow/xpic_top/pdn.tcl flow/xpic_top/taps.tcl \
  flow/floorplan/top_floorplan.py

.PHONY: top-synth top-floorplan top-place top-route top-final top-eco top-base-gds top-image

# The partition stays a black box, so synthesis runs without its views.
$(top_results)/1_2_yosys.v: $(top_rtl) flow/xpic_top/config.mk flow/xpic_top/flow.sdc
	$(TOP_ORFS) PART_VIEWS= do-yosys-canonicalize do-yosys

$(top_results)/2_floorplan.odb: $(top_results)/1_2_yosys.v $(top_floorplan_scripts) $(part_base_views)
	$(TOP_ORFS) PART_VIEWS=$(PART_ROUTE_VIEWS) do-1_synth do-floorplan

$(top_results)/3_place.odb: $(top_results)/2_floorplan.odb
	$(TOP_ORFS) PART_VIEWS=$(PART_ROUTE_VIEWS) do-place

top-synth: $(top_results)/1_2_yosys.v
top-floorplan: $(top_results)/2_floorplan.odb
top-place: $(top_results)/3_place.odb

top-route: top-place
	$(TOP_ORFS) PART_VIEWS=$(PART_ROUTE_VIEWS) $(top_results)/5_1_grt.odb
	$(TOP_ORFS) PART_VIEWS=$(PART_ROUTE_VIEWS) NUM_CORES=$(TOP_ROUTE_CORES) SKIP_ANTENNA_REPAIR_POST_DRT=1 route

# The base variant's final database and reports, without a GDS: only the ECO variant's GDS merges
# the partition's, the final one.
top-final: top-route
	$(TOP_ORFS) PART_VIEWS=$(PART_ROUTE_VIEWS) $(TOP_WORK)/logs/ihp-sg13g2/xpic_top/base/6_report.log

# ECO rounds on the routed top, one corner a session, since the control clock is generated and with
# several corners loaded its latency mixes them. All three read sign-off's parasitics of the routed
# top (base), and each routes again only the nets that it changed. The slow round repairs setup and
# hold under the functional constraints, with the long nets (over 100 fF) and their cells held as
# routed, since every round that routed a long spine net again got it back longer through the
# spine's congested centre (runs T10 to T12); it puts a lockup latch wherever the spine's first
# chain changes between the control clock's branch and clk's own tree, and a diode beside each gate
# over the antenna ratio (edit_antennas, with every other cell held): the base route skips
# the flow's antenna repair, whose diodes moved cells and whose second full detailed route had not
# converged after 20 iterations in run T18. The fast rounds free the held cells and repair hold
# under the functional and then the shift constraints; the last round then widens the grid's
# TopMetal2 straps and the spine's TopMetal1 straps into the free room (flow/xpic_top/pdn_eco.tcl),
# which took the earlier RTL's top from 1.43% to 1.01% of static drop (runs T9 and T11). The
# partition's final abstract is swapped in where it differs from the one that the top was routed on. New buffers stay in the database however far from a row they were put,
# the nets on the ports keep their wires, the incremental global route stops after a few congestion
# rounds, and setup repair sizes and swaps pins only (a new buffer tree needs a global route to every
# pin of its net, which the incremental route on a routed database lacks: RSZ-0074).
top_eco_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(1) \
  NUM_CORES=$(TOP_ROUTE_CORES) DESIGN_CONFIG=$(CURDIR)/flow/xpic_top/config.mk ECO_ROW_REACH=1000000 \
  ECO_KEEP_PORT_NETS=1 ECO_DRC_ROUNDS=2 ECO_GRT_ITERATIONS=10 ECO_ANTENNA_ROUNDS=0 ECO_SETUP_ARGS=-skip_buffering
top_variant = $(TOP_WORK)/results/ihp-sg13g2/xpic_top/$(1)
top_func_sdc = $(CURDIR)/constraints/xpic_top.func.sdc
top_shift_sdc = $(CURDIR)/constraints/xpic_top.shift.sdc
# hand edits of flow/xpic_top/eco_lockup.tcl and the files that it sources: lockup latches, long
# nets held and freed, diodes
top_edits = ECO_EDIT_TCL=$(CURDIR)/flow/xpic_top/eco_lockup.tcl ECO_EDIT_BUFFER=sg13g2_buf_8 \
  ECO_EDIT_DIODE=sg13g2_antennanp ECO_EDIT_KEEP_CAP=100 ECO_EDIT_LOCKUP_CELL=sg13g2_dllrq_1 \
  ECO_EDIT_LOCKUP_TIE=sg13g2_tiehi 'ECO_EDIT_LOCKUP_GATE=*u_ctrl_clock*' ECO_EDIT_LOCKUP_FANOUT=8
top_edit_files = flow/xpic_top/eco_drive.tcl flow/xpic_top/eco_lockup.tcl flow/xpic_top/eco_close.tcl \
  flow/xpic_top/eco_repeat.tcl flow/xpic_top/eco_edits.tcl
# The slow round's edits ahead of the incremental route (flow/xpic_top/eco_drive.tcl, which sources
# eco_lockup.tcl): each driver over its capacitance limit, or within 10% of it, grows to hold 1.5
# times its load, and each cell on a path within 0.1 ns of a setup miss that takes over 0.4 ns to
# drive over 50 fF grows to hold five times its load; both grow in place, and their nets are routed
# again along their global routes, since the round holds the long nets as routed and setup repair
# then finds nothing to size on them (run T19's trial: return_data[4] at -0.588 ns, RSZ-0062).
# Their pins then miss the global routes that they keep, so the round holds them and their cells,
# and setup repair neither clones gates nor removes buffers, either of which builds a tree from
# those routes and stops (RSZ-0074, seen on a small routed block).
top_slow_edits = $(filter-out ECO_EDIT_TCL=%,$(top_edits)) ECO_EDIT_TCL=$(CURDIR)/flow/xpic_top/eco_drive.tcl \
  'ECO_GUIDED_EDITS=guided_drive guided_path_size' ECO_EDIT_CAP_ROOM=1.5 ECO_EDIT_CAP_NEAR=0.9 \
  ECO_EDIT_SIZE_SLACK=0.1 ECO_EDIT_SIZE_DELAY=0.4 ECO_EDIT_SIZE_LOAD=50 ECO_EDIT_SIZE_HEADROOM=5 \
  'ECO_SETUP_ARGS=-skip_buffering -skip_gate_cloning -skip_buffer_removal'
# the partition's final abstract where it differs from the routed one
top_macro_lef = $(shell cmp -s $(PART_ROUTE_VIEWS)/xpic_part.lef $(PART_FINAL_VIEWS)/xpic_part.lef || \
  echo $(PART_FINAL_VIEWS)/xpic_part.lef)

# $(call top_round,variant,input results,constraints,corner,parasitics,settings): one ECO round on
# the input's routed database
define top_round
mkdir -p $(call top_variant,$(1))
ln -sf $(2)/5_route.odb $(call top_variant,$(1))/5_route_in.odb
ln -sf $(3) $(call top_variant,$(1))/5_route_in.sdc
ln -sf $(top_results)/1_2_yosys.v $(call top_variant,$(1))/1_2_yosys.v
$(call top_eco_orfs,$(1)) PART_VIEWS=$(PART_FINAL_VIEWS) CORNERS=$(4) ECO_SPEF=$(4)=$(5) \
  ECO_FLOW_SDC=$(top_results)/5_route.sdc ECO_MACRO_LEF=$(top_macro_lef) \
  ECO_REROUTE_NETS=$(top_reroute_nets) $(6) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
test -f $(call top_variant,$(1))/5_route.odb
endef

# Sign-off's parasitics of the routed top. The extraction may fail only on nets that it leaves
# without whole parasitics, which the rounds route again (flow/scripts/extraction_gaps.py stops the
# recipe on any other failure).
top_base_spef = $(TOP_WORK)/eco_parasitics/xpic_top_base/parasitics
top_reroute_nets = $(TOP_WORK)/eco_parasitics/xpic_top_base/reroute_nets.txt
top_slow_round = $(call top_variant,eco_slow)/5_route.odb
top_fast_round = $(call top_variant,eco_fast)/5_route.odb
top_shift_round = $(call top_variant,eco_fast_shift)/5_route.odb
top_eco_results = $(call top_variant,eco_fast_shift)
top_eco_rounds = $(top_shift_round)
top_eco_done = $(top_eco_results)/6_final.gds.filled

$(top_base_spef)/slow_1p08V_125C.spef: $(part_final_views) | top-final
	$(SIGNOFF) run signoff/xpic_top.toml -D part=$(PART_FINAL_VIEWS) -D top=$(top_results) --only parasitics \
	  --out $(dir $(top_base_spef)) || true
	$(PYTHON) flow/scripts/extraction_gaps.py $(dir $(top_base_spef))report.json $(top_reroute_nets)
	test -f $@

$(top_slow_round): $(top_base_spef)/slow_1p08V_125C.spef flow/scripts/eco.tcl $(top_edit_files)
	$(call top_round,eco_slow,$(top_results),$(top_func_sdc),slow,$(top_base_spef)/slow_1p08V_125C.spef,ECO_REPAIRS="setup hold" \
	  $(top_slow_edits) ECO_EDITS="lockup keep" ECO_EDIT_ESTIMATE=1 ECO_DIODE_ROUNDS=2)

$(top_fast_round): $(top_slow_round)
	$(call top_round,eco_fast,$(call top_variant,eco_slow),$(top_func_sdc),fast,$(top_base_spef)/fast_1p32V_m40C.spef,ECO_REPAIRS=hold \
	  ECO_RELOAD_SDC=1 $(top_edits) ECO_EDITS=release)

$(top_shift_round): $(top_fast_round)
	$(call top_round,eco_fast_shift,$(call top_variant,eco_fast),$(top_shift_sdc),fast,$(top_base_spef)/fast_1p32V_m40C.spef,ECO_REPAIRS=hold \
	  ECO_RELOAD_SDC=1 $(top_edits) ECO_EDITS=release ECO_DIODE_ROUNDS=2 ECO_PDN_TCL=$(CURDIR)/flow/xpic_top/pdn_eco.tcl)

top-eco: $(top_eco_done)

# The final stages and the GDS take the partition's last round (PART_FINAL_VIEWS).
$(top_eco_done): $(top_eco_rounds) $(part_final_views)
	$(call top_eco_orfs,$(notdir $(top_eco_results))) PART_VIEWS=$(PART_FINAL_VIEWS) do-finish
	$(call top_eco_orfs,$(notdir $(top_eco_results))) PART_VIEWS=$(PART_FINAL_VIEWS) do-gds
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

# the picture of the final top (or of TOP_VIEWS_VARIANT's layout) for the run records
top_lefs = $(part_lefs),$(PART_FINAL_VIEWS)/xpic_part.lef
top-image:
	LAYOUT_ODB=$(top_views_results)/6_final.odb LAYOUT_DEF=$(TOP_WORK)/xpic_top_final.def openroad -no_init -exit flow/scripts/write_def.tcl
	klayout -zz -r flow/scripts/layout_image.py -rd layout=$(TOP_WORK)/xpic_top_final.def -rd lefs=$(top_lefs) \
	  -rd layers=Metal4,Metal5,TopMetal1,TopMetal2,PR_bnd,prBoundary -rd image=$(TOP_WORK)/xpic_top_final.png

# The top's hand-off views, written as the partition's are (part-abstract): one corner a session, from
# the final database and its constraints without set_driving_cell. The timing model keeps arcs only
# to clocks on its ports, so every AXI pin, timed against clk_ctrl, which is generated inside, would
# have none. The views' constraints therefore time the control branch as clk, through its gate.
# TOP_VIEWS_VARIANT names another variant's folder, whose 6_final.odb, .sdc and .spef must then exist.
TOP_VIEWS_VARIANT ?= $(notdir $(top_eco_results))
top_views_results = $(call top_variant,$(TOP_VIEWS_VARIANT))
top_views_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_VIEWS_VARIANT) \
  NUM_CORES=$(TOP_CORES) DESIGN_CONFIG=$(CURDIR)/flow/xpic_top/config.mk PART_VIEWS=$(PART_FINAL_VIEWS) ABSTRACT_SOURCE=6_views

$(top_eco_results)/6_final.odb: $(top_eco_done) ;
$(top_results)/6_final.odb: | top-final ;

.PHONY: top-abstract
top-abstract: $(top_views_results)/6_final.odb
	ln -sf 6_final.odb $(top_views_results)/6_views.odb
	ln -sf 6_final.spef $(top_views_results)/6_views.spef
	sed -e '/^set_driving_cell /d' -e '/^create_generated_clock -name clk_ctrl /d' -e '/^set_clock_uncertainty .* clk_ctrl$$/d' \
	  -e 's/\[get_clocks {clk_ctrl}\]/[get_clocks {clk}]/g' $(top_views_results)/6_final.sdc > $(top_views_results)/6_views.sdc
	! grep -q 'set_driving_cell\|clk_ctrl' $(top_views_results)/6_views.sdc
	$(top_views_orfs) CORNERS=slow do-generate_abstract
	$(top_views_orfs) CORNERS=fast do-generate_abstract
	$(top_views_orfs) CORNERS=typ do-generate_abstract

# The mean clock arrival at each port group's registers, as rows of the integration notes' table,
# from the final database (or TOP_VIEWS_VARIANT's) with sign-off's parasitics
top_final_spef = $(TOP_WORK)/eco_parasitics/xpic_top_views_$(TOP_VIEWS_VARIANT)/parasitics
top_lib_dir = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

$(top_final_spef)/slow_1p08V_125C.spef: $(top_views_results)/6_final.odb
	$(SIGNOFF) run signoff/xpic_top.toml -D part=$(PART_FINAL_VIEWS) -D top=$(top_views_results) --only parasitics --out $(dir $(top_final_spef))

.PHONY: top-port-clocks
top-port-clocks: $(top_final_spef)/slow_1p08V_125C.spef
	PORT_CLOCK_ODB=$(top_views_results)/6_final.odb PORT_CLOCK_SDC=constraints/xpic_top.func.sdc \
	  PORT_CLOCK_SLOW_LIBS="$(top_lib_dir)/sg13g2_stdcell_slow_1p08V_125C.lib $(PART_FINAL_VIEWS)/xpic_part_slow.lib" \
	  PORT_CLOCK_FAST_LIBS="$(top_lib_dir)/sg13g2_stdcell_fast_1p32V_m40C.lib $(PART_FINAL_VIEWS)/xpic_part_fast.lib" \
	  PORT_CLOCK_SLOW_SPEF=$(top_final_spef)/slow_1p08V_125C.spef PORT_CLOCK_FAST_SPEF=$(top_final_spef)/fast_1p32V_m40C.spef \
	  openroad -no_init -no_splash -exit scripts/port_clock_arrival.tcl

