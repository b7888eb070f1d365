FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_CORES ?= 8
SIGNOFF ?= signoff
# the flow's own makefile races under a parallel make, so it runs one job at a time
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base NUM_CORES=$(FLOW_CORES)

part_config = $(CURDIR)/flow/xpic_part/config.mk
part_results = $(FLOW_WORK)/results/ihp-sg13g2/xpic_part/base

.PHONY: part-synth part-floorplan part-place part-cts part-route part-final part-eco part-check part-early part-image part-abstract

# The SRAM views give A_DOUT a max capacitance of 6.4e-14 pF, a unit slip for 64 fF that stops
# repair_design, so the flow reads copies with 0.064 pF.
sram_views = $(FLOW_WORK)/views
sram_libs = $(foreach macro,RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist, \
  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(sram_views)/$(macro)_$(corner).lib))

$(sram_views)/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance : 0.064/' $< > $@

# The partition's metal fill rules (flow/scripts/fill_rules.py)
part_fill = $(sram_views)/fill.json

$(part_fill): $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json flow/scripts/fill_rules.py
	mkdir -p $(@D)
	$(PYTHON) flow/scripts/fill_rules.py $< $@

# Activ, Metal2 and Metal3 filler, which the flow's fill doesn't reach, drawn into the streamed GDS
gds_fill = klayout -b -r $(CURDIR)/flow/scripts/gds_fill.py -rd input=$(1) -rd output=$(1).fill.gds \
  -rd threads=$(FLOW_CORES) && mv $(1).fill.gds $(1)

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

part-final: part-route $(part_fill)
	$(ORFS) DESIGN_CONFIG=$(part_config) FILL_CONFIG=$(part_fill) finish
	$(MAKE) $(part_results)/6_final.gds.filled

$(part_results)/6_final.gds.filled: $(part_results)/6_final.gds flow/scripts/gds_fill.py
	$(call gds_fill,$<)
	touch $@

# ECO round on the routed partition (flow/scripts/eco.tcl), in a variant of its own, then the stock
# finishing stages and the views, which sign-off and the top read from that variant.
ECO_CORNERS = slow typ fast
ORFS_ECO = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=eco NUM_CORES=$(FLOW_CORES)
part_eco_results = $(FLOW_WORK)/results/ihp-sg13g2/xpic_part/eco
part_eco_spef = $(FLOW_WORK)/eco_parasitics/xpic_part
eco_spef_list = slow=$(1)/parasitics/slow_1p08V_125C.spef typ=$(1)/parasitics/typ_1p20V_25C.spef \
  fast=$(1)/parasitics/fast_1p32V_m40C.spef

# The ECO reads sign-off's parasitics of the routed database. The views are built in the calling
# make's own graph, so that under a parallel make the partition's stages run once.
define part_eco_recipe
$(SIGNOFF) run signoff/xpic_part.toml -D part=$(part_results) --only parasitics --out $(part_eco_spef)
mkdir -p $(part_eco_results)
ln -sf $(part_results)/5_route.odb $(part_eco_results)/5_route_in.odb
ln -sf $(part_results)/5_route.sdc $(part_eco_results)/5_route_in.sdc
ln -sf $(part_results)/1_2_yosys.v $(part_eco_results)/1_2_yosys.v
$(ORFS_ECO) DESIGN_CONFIG=$(part_config) CORNERS="$(ECO_CORNERS)" \
  ECO_SPEF="$(call eco_spef_list,$(part_eco_spef))" \
  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
test -f $(part_eco_results)/5_route.odb
$(ORFS_ECO) DESIGN_CONFIG=$(part_config) FILL_CONFIG=$(part_fill) do-finish
$(ORFS_ECO) DESIGN_CONFIG=$(part_config) do-gds
$(call gds_fill,$(part_eco_results)/6_final.gds)
$(MAKE) part-abstract PART_VARIANT=eco
endef

part_eco_views = $(addprefix $(part_eco_results)/,xpic_part.lef xpic_part_slow.lib xpic_part_fast.lib \
  xpic_part_typ.lib 6_final.gds)

# always runs the round
part-eco: part-final
	$(part_eco_recipe)

# runs it where its views are missing
$(part_eco_views) &: | part-final
	$(part_eco_recipe)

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

# One corner per session, because with several loaded every view gets the slow clock-to-output.
PART_ABSTRACT_SOURCE ?= 6_final

PART_VARIANT ?= base
ORFS_VIEWS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(PART_VARIANT) \
  NUM_CORES=$(FLOW_CORES) DESIGN_CONFIG=$(part_config) ABSTRACT_SOURCE=$(PART_ABSTRACT_SOURCE)

part-abstract:
	$(ORFS_VIEWS) CORNERS=slow do-generate_abstract
	$(ORFS_VIEWS) CORNERS=fast do-generate_abstract
	$(ORFS_VIEWS) CORNERS=typ do-generate_abstract
