export DESIGN_NAME = xpic_part
export PLATFORM = ihp-sg13g2
export XPIC_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(XPIC_ROOT)/rtl/, \
  xpic_part.sv \
  rx_write.sv \
  smoother.sv \
  pilot_res.sv \
  product_sum.sv \
  interp.sv \
  inv_engine.sv \
  inv_queue.sv \
  inv_mult.sv \
  inv_hold.sv \
  equalizer.sv \
  mbist.sv \
  sram_256x48.sv \
  sram_512x64.sv \
  clock_gate.sv)

# The flow leaves test_mode and scan_en free, so that shift paths get hold repair. Sign-off reads
# each mode's own file.
export SDC_FILE = $(XPIC_ROOT)/flow/xpic_part/flow.sdc
export XPIC_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 8333
export ABC_AREA = 1

# memories and corners, with the run-time copies of the SRAM timing views
sram_macros = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
sram_views = $(WORK_HOME)/sram_views
export ADDITIONAL_LEFS = $(foreach macro,$(sram_macros),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(sram_macros),$(PLATFORM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(sram_macros),$(sram_views)/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(sram_macros),$(sram_views)/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(sram_macros),$(sram_views)/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# floorplan
# The first synthesis gave 1.344 mm2 of cells without the ABC buffers. Scan flops, reset ties and
# 17% for the tree, repairs, hold cells and spares make 1.868 mm2, so 52% of the core less the
# 0.433 mm2 of SRAMs needs a core of 4.03 mm2. Its shape keeps the die at 1.3:1 around the spine.
export DIE_AREA = 0 0 2230.08 1818.18
export CORE_AREA = 2.88 3.78 2227.20 1814.40
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(XPIC_ROOT)/flow/scripts/make_tracks.tcl
export FASTROUTE_TCL = $(XPIC_ROOT)/flow/scripts/fastroute.tcl
export PRE_FLOORPLAN_TCL = $(XPIC_ROOT)/flow/xpic_part/driver_limits.tcl
export POST_FLOORPLAN_TCL = $(XPIC_ROOT)/flow/scripts/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(XPIC_ROOT)/flow/scripts/place_partition.tcl
export PDN_TCL = $(XPIC_ROOT)/flow/scripts/pdn_partition.tcl

# repair limits
# Sign-off holds a driver to 300 fF, and the Liberty limits lie above it, so the flow's repairs work
# to 270 fF. The SRAM outputs get their margin from the run-time views (flow/flow.mk).
export DRIVER_MAX_CAP = 0.27
export SLEW_MARGIN = 10

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(XPIC_ROOT)/flow/scripts/scan_stitch.tcl
export SCAN_CHAINS = 4
export POST_DETAIL_PLACE_TCL = $(XPIC_ROOT)/flow/scripts/post_place.tcl

# clock tree
export PRE_CTS_TCL = $(XPIC_ROOT)/flow/scripts/spares.tcl
export CTS_CLUSTER_SIZE = 8
# the library's fanout limit, which holds clock nets too
export CLOCK_FANOUT = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(XPIC_ROOT)/flow/xpic_part/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
# Register clock pins may see 150 ps at the typical corner, about 200 ps at the slow one. The tree
# stage puts registers over 150 ps at the slow corner, on the placement's estimate, on a leaf net.
export CLOCK_PIN_SLEW = 0.15
export CLOCK_LEAF_REACH = 50
export CLOCK_BUFFER = sg13g2_buf_16

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export CLOCK_MIN_ROUTING_LAYER = Metal4
export PRE_GLOBAL_ROUTE_TCL = $(XPIC_ROOT)/flow/scripts/global_route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(XPIC_ROOT)/flow/xpic_part/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(XPIC_ROOT)/flow/scripts/decap.tcl
export GAP_DECAP_CELL = sg13g2_decap_8
export GAP_DECAP_MARGIN = 0.96
export GAP_DECAP_PITCH = 7.68

# finishing
# Decap cells as filler break the Metal1 rules, so the decap goes in before detailed routing.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export USE_FILL = 1

# ECO round on the routed database (flow/scripts/eco.tcl, make part-eco)
export ECO_GRT_TCL = $(XPIC_ROOT)/flow/scripts/fastroute.tcl $(XPIC_ROOT)/flow/scripts/global_route_layers.tcl
export ECO_MAX_CAP = $(DRIVER_MAX_CAP)
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 0
export ECO_CLOCK_SLEW = 0.20
export ECO_CLOCK_BUFFER = $(CLOCK_BUFFER)
export ECO_CLOCK_FANOUT = $(CLOCK_FANOUT)
# new buffers farther than this from a row are taken out again (um)
export ECO_ROW_REACH = 30
# Setup is repaired to 150 ps over the target: after P4's round sign-off read its new and rerouted
# nets 133 ps slower than the session that repaired them without their wires.
export ECO_SETUP_MARGIN = 0.15
export ECO_HOLD_MARGIN = 0.05
export ECO_ANTENNA_ROUNDS = 3
# the round clears the gap decap near its new cells and fills the gaps again
export ECO_DECAP_CELLS = $(GAP_DECAP_CELL)
export ECO_DECAP_MARGIN = $(GAP_DECAP_MARGIN)
export ECO_DECAP_PITCH = $(GAP_DECAP_PITCH)
