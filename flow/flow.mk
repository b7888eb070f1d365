FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_CORES ?= 8
SIGNOFF ?= signoff
# the flow's own makefile races under a parallel make, so it runs one job at a time
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base NUM_CORES=$(FLOW_CORES)

part_config = $(CURDIR)/flow/xpic_part/config.mk
part_results = $(FLOW_WORK)/results/ihp-sg13g2/xpic_part/base

.PHONY: part-synth part-floorplan part-place part-cts part-route part-final part-eco part-check part-early part-image part-abstract

# The SRAM views give A_DOUT a max capacitance of 6.4e-14 pF, a unit slip for 64 fF that stops
# repair_design. The flow reads copies with 0.0576 pF, 90% of the limit, which leaves room for the
# load that detailed routing and the ECO round's wires add after the last repair.
sram_views = $(FLOW_WORK)/sram_views
sram_libs = $(foreach macro,RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist, \
  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(sram_views)/$(macro)_$(corner).lib))

$(sram_views)/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance : 0.0576/' $< > $@

# The partition's metal fill rules (flow/scripts/fill_rules.py)
part_fill = $(FLOW_WORK)/views/fill.json

$(part_fill): $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json flow/scripts/fill_rules.py
	mkdir -p $(@D)
	$(PYTHON) flow/scripts/fill_rules.py $< $@

# Activ, Metal2 and Metal3 filler, which the flow's fill doesn't reach, drawn into the streamed GDS
gds_fill = klayout -b -r $(CURDIR)/flow/scripts/gds_fill.py -rd input=$(1) -rd output=$(1).fill.gds \
  -rd threads=$(FLOW_CORES) $(2) && mv $(1).fill.gds $(1)

# The partition's abstract obstructs every layer from 3.15 um inside its southern and northern
# edges and 0.815 um inside its western one, and the top routes in the strips outside that (run T15:
# Metal3 wires up to 2.6 um inside a partition's edge). The partition's Metal2 and Metal3 filler
# keeps 3.7 um from its edges, which leaves the filler rules' 0.42 um to any such wire.
part_gds_fill_args = -rd metal_edge=3.7

# partition
part-synth: $(sram_libs)
	$(ORFS) DESIGN_CONFIG=$(part_config) synth

part-floorplan: part-synth
	$(ORFS) DESIGN_CONFIG=$(part_config) floorplan

part-place: part-floorplan
	$(ORFS) DESIGN_CONFIG=$(part_config) place

# The clock tree stage is a file, so that the route and the top's early views (flow/top.mk) share one
# build of it under a parallel make.
$(part_results)/3_place.odb: | part-place ;

$(part_results)/4_cts.odb: $(part_results)/3_place.odb
	$(ORFS) DESIGN_CONFIG=$(part_config) cts

part-cts: $(part_results)/4_cts.odb

part-route: part-cts
	$(ORFS) DESIGN_CONFIG=$(part_config) route

# The stock finish target streams the GDS again at every call (its merge step has a phony
# prerequisite), so the final stage and the GDS are asked for as files.
part-final: part-route $(part_fill)
	$(ORFS) DESIGN_CONFIG=$(part_config) FILL_CONFIG=$(part_fill) \
	  $(FLOW_WORK)/logs/ihp-sg13g2/xpic_part/base/6_report.log $(part_results)/6_final.v $(part_results)/6_final.sdc
	$(MAKE) $(part_results)/6_final.gds.filled

$(part_results)/6_final.gds: $(part_results)/6_final.odb
	$(ORFS) DESIGN_CONFIG=$(part_config) do-gds

$(part_results)/6_final.gds.filled: $(part_results)/6_final.gds flow/scripts/gds_fill.py
	$(call gds_fill,$<,$(part_gds_fill_args))
	touch $@

# ECO round on the routed partition (flow/scripts/eco.tcl) in the variant eco: sign-off's
# parasitics of the routed database, setup, hold and electrical repair, then the stock finishing
# stages, the filled GDS and the views. The round repairs new and rerouted nets without their wires
# (run P6's round read +0.077 ns in its session and -0.101 ns at sign-off), hence its setup margin.
# The base flow already spaces the SRAMs, puts decap in the wide gaps, repairs under the
# capacitance limits with a margin and keeps its filler from the edges, so this is the only round.
ECO_CORNERS = slow typ fast
orfs_eco = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(1) \
  NUM_CORES=$(FLOW_CORES) DESIGN_CONFIG=$(part_config)
part_eco1_results = $(FLOW_WORK)/results/ihp-sg13g2/xpic_part/eco
eco_spef_list = slow=$(1)/parasitics/slow_1p08V_125C.spef typ=$(1)/parasitics/typ_1p20V_25C.spef \
  fast=$(1)/parasitics/fast_1p32V_m40C.spef

# $(call part_eco_round,input results,variant[,settings]): sign-off's parasitics of the input's
# final database, the round on its routed database, the finishing stages, the filled GDS and the
# views. The extraction may fail only on nets that it leaves without whole parasitics, which the
# round routes again (flow/scripts/extraction_gaps.py stops the recipe on any other failure). The views are built in the calling make's own graph, so that under a parallel make the
# partition's stages run once.
define part_eco_round
$(SIGNOFF) run signoff/xpic_part.toml -D part=$(1) --only parasitics --out $(FLOW_WORK)/eco_parasitics/xpic_part_$(2) || true
mkdir -p $(FLOW_WORK)/results/ihp-sg13g2/xpic_part/$(2)
$(PYTHON) flow/scripts/extraction_gaps.py $(FLOW_WORK)/eco_parasitics/xpic_part_$(2)/report.json \
  $(FLOW_WORK)/results/ihp-sg13g2/xpic_part/$(2)/reroute_nets.txt
ln -sf $(1)/5_route.odb $(FLOW_WORK)/results/ihp-sg13g2/xpic_part/$(2)/5_route_in.odb
ln -sf $(1)/5_route.sdc $(FLOW_WORK)/results/ihp-sg13g2/xpic_part/$(2)/5_route_in.sdc
ln -sf $(part_results)/1_2_yosys.v $(FLOW_WORK)/results/ihp-sg13g2/xpic_part/$(2)/1_2_yosys.v
$(call orfs_eco,$(2)) CORNERS="$(ECO_CORNERS)" $(3) \
  ECO_SPEF="$(call eco_spef_list,$(FLOW_WORK)/eco_parasitics/xpic_part_$(2))" \
  ECO_REROUTE_NETS=$(FLOW_WORK)/results/ihp-sg13g2/xpic_part/$(2)/reroute_nets.txt \
  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
test -f $(FLOW_WORK)/results/ihp-sg13g2/xpic_part/$(2)/5_route.odb
$(call orfs_eco,$(2)) FILL_CONFIG=$(part_fill) do-finish
$(call orfs_eco,$(2)) do-gds
$(call gds_fill,$(FLOW_WORK)/results/ihp-sg13g2/xpic_part/$(2)/6_final.gds,$(part_gds_fill_args))
$(MAKE) part-abstract PART_VARIANT=$(2)
endef

part_view_files = xpic_part.lef xpic_part_slow.lib xpic_part_fast.lib xpic_part_typ.lib 6_final.gds
part_eco1_views = $(addprefix $(part_eco1_results)/,$(part_view_files))

# the routed base layout's views, on which the top is placed and routed beside the round
part_base_views = $(addprefix $(part_results)/,$(filter-out 6_final.gds,$(part_view_files)))
$(part_base_views) &: | part-final
	$(MAKE) part-abstract PART_VARIANT=base

.PHONY: part-eco1

# always run the round
part-eco1: part-final
	$(call part_eco_round,$(part_results),eco)
part-eco: part-eco1

# run it where its views are missing
$(part_eco1_views) &: | part-final
	$(call part_eco_round,$(part_results),eco)

# A second round on the first round's extraction (variant eco_close). Sign-off read run P13's
# first round 0.35 ns slower on one control path than the round's session had (its hold buffers
# and resized cells had no wires there), and found four SRAM outputs over 64 fF and one SRAM input
# over its slew limit on the new routes. This round repairs setup and hold on the extracted round,
# buffers each SRAM pin over its limit and each SRAM output over 57.6 fF beside the pin where its
# paths keep 0.15 ns, sizes or buffers the signal drivers over their capacitance limit, and moves
# registers with a slow clock edge to a nearby leaf net (flow/xpic_part/eco_electrical.tcl).
part_close_results = $(FLOW_WORK)/results/ihp-sg13g2/xpic_part/eco_close
part_close_views = $(addprefix $(part_close_results)/,$(part_view_files))
part_close_args = ECO_EDIT_TCL=$(CURDIR)/flow/xpic_part/eco_electrical.tcl ECO_REPAIRS="setup hold" \
  ECO_EDIT_BUFFER=sg13g2_buf_4 ECO_EDIT_MACRO_REACH=150 ECO_EDIT_CLOCK_SLEW=0.2 ECO_EDIT_CLOCK_REACH=50 \
  ECO_EDIT_PREFIX=close ECO_EDIT_MACRO_CAP=0.0576 ECO_EDIT_MACRO_SLACK=0.15

.PHONY: part-close
part-close: $(part_close_views)

$(part_close_views) &: $(part_eco1_views) flow/xpic_part/eco_electrical.tcl flow/xpic_top/eco_edits.tcl
	$(call part_eco_round,$(part_eco1_results),eco_close,$(part_close_args))

# A third round on the close round's extraction (variant eco_final), setup and hold only. Sign-off
# read run P13's close round at -0.228 ns on six smoother endpoints behind a chain of buffers that
# the round had resized and timed without wires; the round now times touched nets with global-route
# estimates (flow/scripts/eco.tcl). Setup repair sizes and swaps pins only: a new buffer tree needs
# a global route to every pin of its net, which the incremental route on a routed database lacks
# (RSZ-0074 on a net of eight pins).
part_close2_results = $(FLOW_WORK)/results/ihp-sg13g2/xpic_part/eco_final
part_close2_views = $(addprefix $(part_close2_results)/,$(part_view_files))

.PHONY: part-close2
part-close2: $(part_close2_views)

$(part_close2_views) &: $(part_close_views) flow/scripts/eco.tcl
	$(call part_eco_round,$(part_close_results),eco_final,ECO_REPAIRS="setup hold" ECO_SETUP_ARGS=-skip_buffering)

# the partition that the top routes on, repairs against and streams, and that both sign-off runs judge
part_final_results = $(part_close2_results)
part_final_views = $(part_close2_views)
part_eco_results = $(part_final_results)
part_eco_views = $(part_final_views)

# Rounds of the previous layout, whose base flow set the SRAM pairs side by side, left the wide
# gaps to filler, repaired to the bare capacitance limits and drew filler up to the edges. Each
# round starts from the one before it: decap in the wide gaps (eco2), electrical edits (eco3, eco4
# and eco6) and the SRAM gap (eco5). They are no part of the default build or of CI.
part_eco2_results = $(FLOW_WORK)/results/ihp-sg13g2/xpic_part/eco2
part_eco2_views = $(addprefix $(part_eco2_results)/,$(part_view_files))
part_decap_args = ECO_DECAP_CELLS=sg13g2_decap_8 ECO_DECAP_MARGIN=0.96 ECO_DECAP_PITCH=7.68

.PHONY: part-eco2 part-eco3 part-eco4 part-eco5 part-eco6

# decap in the wide gaps (run P7)
part-eco2:
	$(call part_eco_round,$(part_eco1_results),eco2,$(part_decap_args))

$(part_eco2_views) &: | $(part_eco1_views)
	$(call part_eco_round,$(part_eco1_results),eco2,$(part_decap_args))

# buffers beside SRAM pins, drivers sized, a register clock moved to a leaf (run P9)
part_eco3_results = $(FLOW_WORK)/results/ihp-sg13g2/xpic_part/eco3
part_eco3_views = $(addprefix $(part_eco3_results)/,$(part_view_files))
part_eco3_args = ECO_EDIT_TCL=$(CURDIR)/flow/xpic_part/eco_electrical.tcl ECO_REPAIRS=none \
  ECO_EDIT_BUFFER=sg13g2_buf_4 ECO_EDIT_MACRO_REACH=150 ECO_EDIT_CLOCK_SLEW=0.2 ECO_EDIT_CLOCK_REACH=50

part-eco3: $(part_eco3_views)

$(part_eco3_views) &: $(part_eco2_views) flow/xpic_part/eco_electrical.tcl flow/xpic_top/eco_edits.tcl
	$(call part_eco_round,$(part_eco2_results),eco3,$(part_eco3_args))

# the same edits, and SRAM outputs over 90% of their limit buffered (run P10)
part_eco4_results = $(FLOW_WORK)/results/ihp-sg13g2/xpic_part/eco4
part_eco4_views = $(addprefix $(part_eco4_results)/,$(part_view_files))
part_eco4_args = $(part_eco3_args) ECO_EDIT_PREFIX=eco4 ECO_EDIT_MACRO_CAP=0.0576 ECO_EDIT_MACRO_SLACK=0.15

part-eco4: $(part_eco4_views)

$(part_eco4_views) &: $(part_eco3_views) flow/xpic_part/eco_electrical.tcl flow/xpic_top/eco_edits.tcl
	$(call part_eco_round,$(part_eco3_results),eco4,$(part_eco4_args))

# the eastern SRAM of each pair moved 1.92 um east with its macro grid (run P11)
part_eco5_results = $(FLOW_WORK)/results/ihp-sg13g2/xpic_part/eco5
part_eco5_views = $(addprefix $(part_eco5_results)/,$(part_view_files))
part_eco5_args = ECO_EDIT_TCL=$(CURDIR)/flow/xpic_part/eco_sram_gap.tcl ECO_REPAIRS=none ECO_EDIT_SRAM_GAP=1.92

part-eco5: $(part_eco5_views)

$(part_eco5_views) &: $(part_eco4_views) flow/xpic_part/eco_sram_gap.tcl flow/scripts/gds_fill.py
	$(call part_eco_round,$(part_eco4_results),eco5,$(part_eco5_args))

# the electrical edits again (run P12)
part_eco6_results = $(FLOW_WORK)/results/ihp-sg13g2/xpic_part/eco6
part_eco6_views = $(addprefix $(part_eco6_results)/,$(part_view_files))
part_eco6_args = $(part_eco3_args) ECO_EDIT_PREFIX=eco6 ECO_EDIT_MACRO_CAP=0.0576 ECO_EDIT_MACRO_SLACK=0.15

part-eco6: $(part_eco6_views)

$(part_eco6_views) &: $(part_eco5_views) flow/xpic_part/eco_electrical.tcl flow/xpic_top/eco_edits.tcl
	$(call part_eco_round,$(part_eco5_results),eco6,$(part_eco6_args))

part-check:
	openroad -python -exit scripts/check_floorplan.py $(part_results)/3_place.odb flow/xpic_part/config.mk

part-early:
	$(SIGNOFF) run signoff/xpic_part.toml --early $(part_results)/3_place.odb

part_lefs = $(subst $(eval) ,$(comma),$(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/, \
  sg13g2_tech.lef sg13g2_stdcell.lef RM_IHPSG13_1P_256x48_c2_bm_bist.lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef))
comma = ,

part-image:
	LAYOUT_ODB=$(part_results)/3_place.odb LAYOUT_DEF=$(FLOW_WORK)/xpic_part_place.def openroad -no_init -exit flow/scripts/write_def.tcl
	klayout -zz -r flow/scripts/layout_image.py -rd layout=$(FLOW_WORK)/xpic_part_place.def -rd lefs=$(part_lefs) -rd image=$(FLOW_WORK)/xpic_part_place.png

# the picture of the final partition for the run records
.PHONY: part-final-image
part-final-image:
	LAYOUT_ODB=$(part_final_results)/6_final.odb LAYOUT_DEF=$(FLOW_WORK)/xpic_part_final.def openroad -no_init -exit flow/scripts/write_def.tcl
	klayout -zz -r flow/scripts/layout_image.py -rd layout=$(FLOW_WORK)/xpic_part_final.def -rd lefs=$(part_lefs) -rd image=$(FLOW_WORK)/xpic_part_final.png

# One corner per session, because with several loaded every view gets the slow clock-to-output.
# The views come from the final database under the stem 6_views, whose constraints are the final
# ones without set_driving_cell: the timing model would count the clock port's driving cell into
# every arc, and the top then reads hold at the partition's inputs better than flat timing does.
PART_ABSTRACT_SOURCE ?= 6_views

PART_VARIANT ?= base
ORFS_VIEWS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(PART_VARIANT) \
  NUM_CORES=$(FLOW_CORES) DESIGN_CONFIG=$(part_config) ABSTRACT_SOURCE=$(PART_ABSTRACT_SOURCE)

part_views_results = $(FLOW_WORK)/results/ihp-sg13g2/xpic_part/$(PART_VARIANT)
part-abstract:
	ln -sf 6_final.odb $(part_views_results)/6_views.odb
	ln -sf 6_final.spef $(part_views_results)/6_views.spef
	sed '/^set_driving_cell /d' $(part_views_results)/6_final.sdc > $(part_views_results)/6_views.sdc
	! grep -q set_driving_cell $(part_views_results)/6_views.sdc
	$(ORFS_VIEWS) CORNERS=slow do-generate_abstract
	$(ORFS_VIEWS) CORNERS=fast do-generate_abstract
	$(ORFS_VIEWS) CORNERS=typ do-generate_abstract
	CDL_ODB=$(part_views_results)/6_final.odb CDL_MASTERS="$(part_cdl_masters)" CDL_OUT=$(part_views_results)/xpic_part.cdl \
	  openroad -no_init -exit flow/scripts/write_cdl.tcl
	$(PYTHON) flow/scripts/cdl_black_boxes.py $(part_views_results)/sram_black_boxes.cdl $(part_sram_cdl)

# The partition's SPICE netlist, from the kit's CDL of its cells and SRAMs, for the top's LVS; the
# SRAMs go with it as black boxes (flow/scripts/cdl_black_boxes.py).
part_sram_cdl = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/cdl/RM_IHPSG13_1P_256x48_c2_bm_bist.cdl \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/cdl/RM_IHPSG13_1P_512x64_c2_bm_bist.cdl
part_cdl_masters = $(FLOW_HOME)/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl $(part_sram_cdl)
