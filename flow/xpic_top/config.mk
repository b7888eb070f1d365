export DESIGN_NAME = xpic_top
export PLATFORM = ihp-sg13g2
export XPIC_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

# synthesis
# The partition is a hardened macro at this level. The front end resolves every module, so the
# partition's RTL is elaborated and then kept as a black box, with its memories known from their Liberty.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = xpic_part
spine_rtl = \
  xpic_top.sv \
  reset_sync.sv \
  ctrl_clock.sv \
  clock_gate.sv \
  spine_reset.sv \
  wsp_wrapper.sv \
  axi_csr.sv \
  input_port.sv \
  pilot_pattern.sv \
  splitter.sv \
  pilot_est.sv \
  phase_loop.sv \
  cordic_vector.sv \
  cordic_rotate.sv \
  output_merge.sv \
  refresh_monitor.sv
part_rtl = \
  xpic_part.sv \
  rx_write.sv \
  smoother.sv \
  pilot_res.sv \
  product_sum.sv \
  interp.sv \
  inv_engine.sv \
  inv_mult.sv \
  inv_queue.sv \
  inv_hold.sv \
  equalizer.sv \
  mbist.sv \
  sram_256x48.sv \
  sram_512x64.sv
export VERILOG_FILES = $(addprefix $(XPIC_ROOT)/rtl/,$(spine_rtl) $(part_rtl))

export SDC_FILE = $(XPIC_ROOT)/flow/xpic_top/flow.sdc
export XPIC_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 8333
export ABC_AREA = 1

# partition views and corners
# Synthesis runs with PART_VIEWS empty, so it never waits for the partition. No SRAM is placed at
# this level, and their Liberty only lets the partition's RTL elaborate.
PART_VIEWS ?= $(XPIC_ROOT)/build/flow/results/ihp-sg13g2/xpic_part/eco_final
sram_macros = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(sram_macros),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(sram_macros),$(PLATFORM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(sram_macros),$(PLATFORM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
ifneq ($(PART_VIEWS),)
export ADDITIONAL_LEFS = $(PART_VIEWS)/xpic_part.lef
export ADDITIONAL_GDS = $(PART_VIEWS)/6_final.gds
ADDITIONAL_SLOW_LIBS += $(PART_VIEWS)/xpic_part_slow.lib
ADDITIONAL_FAST_LIBS += $(PART_VIEWS)/xpic_part_fast.lib
ADDITIONAL_TYP_LIBS += $(PART_VIEWS)/xpic_part_typ.lib
endif
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
# One corner: the control clock is generated, and with two corners loaded its latency mixes them, so
# that run T5's repair after global routing stayed 1,500 moves on one control-block register at
# -1.57 ns and left the spine's own long nets unrepaired (-1.98 ns at sign-off). The same netlist
# repaired at the slow corner alone reached +0.03 ns in 19 s. Fast-corner hold is the ECO round's.
export CORNERS = slow
export LIB_FILES = $(SLOW_LIB_FILES)

# floorplan
# The partitions sit 4 sites in from the die's sides above 15 rows of south margin for the clock trunk,
# with channels of 7 rows (26.46 um). The spine's rows are 4.8 um clear of the partitions and 3,723.30 um
# high, so at 325.44 um wide they hold the spine's 499,000 um2 of cells after scan replacement at 42%.
export DIE_AREA = 0 0 4795.20 3730.86
export CORE_AREA = 2.88 3.78 4792.32 3727.08
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(XPIC_ROOT)/flow/scripts/make_tracks.tcl
export FASTROUTE_TCL = $(XPIC_ROOT)/flow/scripts/fastroute.tcl
export POST_FLOORPLAN_TCL = $(XPIC_ROOT)/flow/scripts/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(XPIC_ROOT)/flow/xpic_top/floorplan.tcl
export PDN_TCL = $(XPIC_ROOT)/flow/xpic_top/pdn.tcl
export POST_PDN_TCL = $(XPIC_ROOT)/flow/xpic_top/taps.tcl

# placement
export PLACE_DENSITY = 0.55
# Global placement left one of the output merge's registers 220 um over the eastern partition, beyond
# the legaliser's default reach of 500 sites (run T18: DPL-0036), so the legaliser may move a cell
# up to 600 um along the rows and 400 um across them.
export DETAIL_PLACEMENT_ARGS = -max_displacement {600 400}

# The channels hold no cells, so a port buffer at the spine drives a wire across a whole partition.
# Footprint matching keeps repair from sizing up a buf_1 there.
export BUFFER_PORTS_ARGS = -buffer_cell sg13g2_buf_8

# The spine's chains take scan_in[19:16] and scan_out[19:16], and the lower bits belong to the partitions.
export POST_GLOBAL_PLACE_TCL = $(XPIC_ROOT)/flow/scripts/scan_stitch.tcl
export SCAN_CHAINS = 4
export SCAN_CHAIN_OFFSET = 16
export POST_DETAIL_PLACE_TCL = $(XPIC_ROOT)/flow/scripts/post_place.tcl

# clock tree
# The trunk and the H are placed by hand and the tree builder works on the spine's nets below them,
# so CTS_ARGS is set in the hook from CTS_BASE_ARGS.
export PRE_CTS_TCL = $(XPIC_ROOT)/flow/xpic_top/pre_cts.tcl
export CLOCK_TRUNK_CELL = sg13g2_buf_16
export CLOCK_TRUNK_PITCH = 600
export CTS_BASE_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -distance_between_buffers 300
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(XPIC_ROOT)/flow/xpic_top/post_cts.tcl
export CLOCK_BALANCE_CELL = sg13g2_dlygate4sd3_1
export CLOCK_BALANCE_LIMIT = 16
export PART_VIEWS
export HOLD_SLACK_MARGIN = 0.05

# routing
# signals up to TopMetal1, TopMetal2 for the grid alone
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(XPIC_ROOT)/flow/xpic_top/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(XPIC_ROOT)/flow/scripts/post_global_route.tcl
# T4's wires broke the rule on 123 nets after a repair at a margin of 30, and each antenna round
# after detailed routing reran the router over the whole top for about an hour
export ANTENNA_RATIO_MARGIN = 50

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export USE_FILL = 1

# The router runs to its end, and make top-route skips the flow's antenna repair after it
# (SKIP_ANTENNA_REPAIR_POST_DRT): its diodes moved cells, and the full detailed route that followed
# had not converged after 20 iterations in run T18 (T4's second and third rounds took an hour each
# for 14 nets and one). The slow ECO round puts a diode beside each gate over the ratio instead.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1
export PRE_FINAL_REPORT_TCL = $(XPIC_ROOT)/flow/xpic_top/final_names.tcl

# ECO round on the routed database (flow/scripts/eco.tcl, make top-eco), with the partition's settings
export ECO_GRT_TCL = $(XPIC_ROOT)/flow/scripts/fastroute.tcl $(XPIC_ROOT)/flow/xpic_top/global_route_layers.tcl
export ECO_MAX_CAP = 0.27
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 0
export ECO_CLOCK_SLEW = 0.20
export ECO_CLOCK_BUFFER = sg13g2_buf_16
# the library's fanout limit, which holds clock nets too
export ECO_CLOCK_FANOUT = 8
# new buffers farther than this from a row are taken out again (um)
export ECO_ROW_REACH = 30
# Setup is repaired to 150 ps over the target: after P4's round sign-off read its new and rerouted
# nets 133 ps slower than the session that repaired them without their wires.
export ECO_SETUP_MARGIN = 0.15
export ECO_HOLD_MARGIN = 0.05
export ECO_ANTENNA_ROUNDS = 3
