FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_CORES ?= 8
SIGNOFF ?= signoff
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base NUM_CORES=$(FLOW_CORES)

part_config = $(CURDIR)/flow/xpic_part/config.mk
part_results = $(FLOW_WORK)/results/ihp-sg13g2/xpic_part/base

.PHONY: part-synth part-floorplan part-place part-route part-final part-check part-early part-image part-abstract

# The SRAM views give A_DOUT a max capacitance of 6.4e-14 pF, a unit slip for 64 fF that stops
# repair_design, so the flow reads copies with 0.064 pF.
sram_views = $(FLOW_WORK)/views
sram_libs = $(foreach macro,RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist, \
  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(sram_views)/$(macro)_$(corner).lib))

$(sram_views)/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance : 0.064/' $< > $@

# TopMetal2 belongs to the top's grid, so the partition's fill leaves it out.
part_fill = $(sram_views)/fill.json

$(part_fill): $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json
	mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; rules = json.load(open(sys.argv[1])); del rules["layers"]["TopMetal2"]; json.dump(rules, open(sys.argv[2], "w"), indent=2)' $< $@

# partition
part-synth: $(sram_libs)
	$(ORFS) DESIGN_CONFIG=$(part_config) synth

part-floorplan: part-synth
	$(ORFS) DESIGN_CONFIG=$(part_config) floorplan

part-place: part-floorplan
	$(ORFS) DESIGN_CONFIG=$(part_config) place

part-route: part-place
	$(ORFS) DESIGN_CONFIG=$(part_config) route

part-final: part-route $(part_fill)
	$(ORFS) DESIGN_CONFIG=$(part_config) FILL_CONFIG=$(part_fill) finish
	$(MAKE) part-abstract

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

part-abstract:
	$(ORFS) DESIGN_CONFIG=$(part_config) CORNERS=slow ABSTRACT_SOURCE=$(PART_ABSTRACT_SOURCE) do-generate_abstract
	$(ORFS) DESIGN_CONFIG=$(part_config) CORNERS=fast ABSTRACT_SOURCE=$(PART_ABSTRACT_SOURCE) do-generate_abstract
	$(ORFS) DESIGN_CONFIG=$(part_config) CORNERS=typ ABSTRACT_SOURCE=$(PART_ABSTRACT_SOURCE) do-generate_abstract
