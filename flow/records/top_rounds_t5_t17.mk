# Rounds of runs T5 to T17c on the earlier RTL's top, kept as their record. Their hand edits name
# cells of that netlist, so this file is no part of the build or of CI: the Makefile does not
# include it. At commit b97dbab these rules stood in flow/top.mk, and make top-eco ran them there.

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
top_eco_results = $(TOP_WORK)/results/ihp-sg13g2/xpic_top/eco_open_shift
top_eco_spef = $(TOP_WORK)/eco_parasitics/xpic_top/parasitics
top_hold_spef = $(TOP_WORK)/eco_parasitics/xpic_top_eco/parasitics
top_shift_spef = $(TOP_WORK)/eco_parasitics/xpic_top_eco_shift/parasitics

top_func_round = $(top_func_results)/5_route.odb
top_hold_round = $(top_hold_results)/5_route.odb
top_setup_round = $(top_setup_results)/5_route.odb
top_shift_round = $(top_shift_results)/5_route.odb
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

# $(call top_round,variant,input results,constraints,corner,parasitics,settings): one ECO round on
# the input's routed database
top_variant = $(TOP_WORK)/results/ihp-sg13g2/xpic_top/$(1)
define top_round
mkdir -p $(call top_variant,$(1))
ln -sf $(2)/5_route.odb $(call top_variant,$(1))/5_route_in.odb
ln -sf $(3) $(call top_variant,$(1))/5_route_in.sdc
ln -sf $(top_results)/1_2_yosys.v $(call top_variant,$(1))/1_2_yosys.v
$(call top_eco_orfs,$(1)) PART_VIEWS=$(PART_ECO_VIEWS) CORNERS=$(4) ECO_SPEF=$(4)=$(5) \
  ECO_FLOW_SDC=$(top_results)/5_route.sdc $(6) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
test -f $(call top_variant,$(1))/5_route.odb
endef
top_func_sdc = $(CURDIR)/constraints/xpic_top.func.sdc
top_shift_sdc = $(CURDIR)/constraints/xpic_top.shift.sdc
top_slow_spef = $(top_shift_spef)/slow_1p08V_125C.spef
top_fast_spef = $(top_shift_spef)/fast_1p32V_m40C.spef
top_edits = ECO_EDIT_TCL=$(CURDIR)/flow/xpic_top/eco_edits.tcl ECO_EDIT_BUFFER=sg13g2_buf_8 \
  ECO_EDIT_DIODE=sg13g2_antennanp

$(top_shift_spef)/slow_1p08V_125C.spef: $(top_shift_results)/6_final.odb
	$(SIGNOFF) run signoff/xpic_top.toml -D part=$(PART_ECO_VIEWS) -D top=$(top_shift_results) --only parasitics --out $(dir $(top_shift_spef))

# Run T10, kept as a record (make top-eco-edit): three rounds on the extracted T9, whose five setup
# misses ran through one select gate placed 1.2 mm off their path, and which left 81 drivers over
# their capacitance limit and 17 nets over the antenna ratio. The slow round moves the gate to its
# loads, sizes the drivers up and puts diodes at the antenna pins; the fast rounds repair hold in
# the functional and the shift mode, the last one adding diodes after routing. The 211 long nets
# that these edits routed again took detours through the spine's congested centre (the sized
# drivers' nets by about half their length), and sign-off read setup -0.927 ns and slews up to 5.3 ns.
top_edit_round = $(call top_variant,eco_edit)/5_route.odb
top_edit_func_round = $(call top_variant,eco_edit_func)/5_route.odb
top_edit_shift_round = $(call top_variant,eco_edit_shift)/5_route.odb

.PHONY: top-eco-edit
top-eco-edit: $(top_edit_shift_round)

$(top_edit_round): $(top_shift_spef)/slow_1p08V_125C.spef flow/xpic_top/eco_edits.tcl
	$(call top_round,eco_edit,$(top_shift_results),$(top_func_sdc),slow,$(top_slow_spef),ECO_REPAIRS="setup hold" \
	  $(top_edits) ECO_EDITS="detour electrical antennas")

$(top_edit_func_round): $(top_edit_round)
	$(call top_round,eco_edit_func,$(call top_variant,eco_edit),$(top_func_sdc),fast,$(top_fast_spef),ECO_REPAIRS=hold \
	  ECO_RELOAD_SDC=1)

$(top_edit_shift_round): $(top_edit_func_round)
	$(call top_round,eco_edit_shift,$(call top_variant,eco_edit_func),$(top_shift_sdc),fast,$(top_fast_spef),ECO_REPAIRS=hold \
	  ECO_RELOAD_SDC=1 $(top_edits) ECO_DIODE_ROUNDS=3)

# Run T11: the same three rounds on the extracted T9 with edits that route no long net again but
# the antennas' own. The worst setup endpoints get their clock later through a delay cell where
# the paths that they launch and their hold leave 1 ns, and the antenna pins get diodes, before
# the repairs and again after routing.
top_skew_round = $(call top_variant,eco_skew)/5_route.odb
top_skew_func_round = $(call top_variant,eco_skew_func)/5_route.odb
top_skew_edits = $(top_edits) ECO_EDIT_SKEW_ROOM=1.0 ECO_EDIT_SKEW_SLACK=0.1 ECO_EDIT_SKEW_BUFFER=sg13g2_buf_2 \
  ECO_EDIT_SKEW_DELAY=sg13g2_dlygate4sd2_1

$(top_skew_round): $(top_shift_spef)/slow_1p08V_125C.spef flow/xpic_top/eco_edits.tcl
	$(call top_round,eco_skew,$(top_shift_results),$(top_func_sdc),slow,$(top_slow_spef),ECO_REPAIRS="setup hold" \
	  $(top_skew_edits) ECO_EDITS="skew antennas" ECO_DIODE_ROUNDS=2)

$(top_skew_func_round): $(top_skew_round)
	$(call top_round,eco_skew_func,$(call top_variant,eco_skew),$(top_func_sdc),fast,$(top_fast_spef),ECO_REPAIRS=hold \
	  ECO_RELOAD_SDC=1)

# The last round also widens the grid's straps once every signal is routed (flow/xpic_top/pdn_eco.tcl).
top_skew_shift_round = $(call top_variant,eco_skew_shift)/5_route.odb
$(top_skew_shift_round): $(top_skew_func_round) flow/xpic_top/pdn_eco.tcl
	$(call top_round,eco_skew_shift,$(call top_variant,eco_skew_func),$(top_shift_sdc),fast,$(top_fast_spef),ECO_REPAIRS=hold \
	  ECO_RELOAD_SDC=1 $(top_edits) ECO_DIODE_ROUNDS=3 ECO_PDN_TCL=$(CURDIR)/flow/xpic_top/pdn_eco.tcl)

# Run T12: three more rounds on the extracted T11, whose diode nets came back longer from the router
# (the phase loop's clock-gate enable at 5.4 ns of slew behind a nand4_1, setup -1.80 ns there, and
# a buf_1 at 305 fF on the output merge's path, -0.56 ns). Setup repair sizes with the new wires
# in view, the gate without a larger size gets a buffer, and diodes follow routing again.
top_skew_spef = $(TOP_WORK)/eco_parasitics/xpic_top_eco_skew_shift/parasitics
top_fix_round = $(call top_variant,eco_fix)/5_route.odb
top_fix_func_round = $(call top_variant,eco_fix_func)/5_route.odb

$(top_skew_spef)/slow_1p08V_125C.spef: $(top_skew_shift_round)
	$(call top_eco_orfs,eco_skew_shift) PART_VIEWS=$(PART_ECO_VIEWS) do-finish
	$(SIGNOFF) run signoff/xpic_top.toml -D part=$(PART_ECO_VIEWS) -D top=$(call top_variant,eco_skew_shift) --only parasitics --out $(dir $(top_skew_spef))

$(top_fix_round): $(top_skew_spef)/slow_1p08V_125C.spef flow/xpic_top/eco_edits.tcl
	$(call top_round,eco_fix,$(call top_variant,eco_skew_shift),$(top_func_sdc),slow,$(top_skew_spef)/slow_1p08V_125C.spef,ECO_REPAIRS="setup hold" \
	  $(top_edits) ECO_EDITS=drive ECO_DIODE_ROUNDS=2)

$(top_fix_func_round): $(top_fix_round)
	$(call top_round,eco_fix_func,$(call top_variant,eco_fix),$(top_func_sdc),fast,$(top_skew_spef)/fast_1p32V_m40C.spef,ECO_REPAIRS=hold \
	  ECO_RELOAD_SDC=1)

top_fix_shift_round = $(call top_variant,eco_fix_shift)/5_route.odb
$(top_fix_shift_round): $(top_fix_func_round)
	$(call top_round,eco_fix_shift,$(call top_variant,eco_fix_func),$(top_shift_sdc),fast,$(top_skew_spef)/fast_1p32V_m40C.spef,ECO_REPAIRS=hold \
	  ECO_RELOAD_SDC=1 $(top_edits) ECO_DIODE_ROUNDS=3)

# Run T13: three more rounds on the extracted T12. Every round since T10 that routed a long spine net
# again got it back longer (T12: the net from u_part0/res_valid's buffer at 965 fF after a pin swap,
# 5.2 ns of slew, setup -0.50 ns). The slow round cuts each net with over 0.25 ns of wire delay on a
# path within 0.3 ns of a setup miss, and each net over its slew limit, into stretches of about
# 400 um with repeaters, and then holds every other net of over 100 fF and its cells (dont_touch),
# so that setup repair neither sizes nor swaps pins on them, and the two port registers that take
# their clock over 0.5 ns after the ports' mean arrival take it from higher up their tree
# (flow/xpic_top/eco_repeat.tcl).
top_fix_spef = $(TOP_WORK)/eco_parasitics/xpic_top_eco_fix_shift/parasitics
top_fix_done = $(call top_variant,eco_fix_shift)/6_final.gds.filled
top_rep_round = $(call top_variant,eco_rep)/5_route.odb
top_rep_func_round = $(call top_variant,eco_rep_func)/5_route.odb
top_repeat_edits = ECO_EDIT_TCL=$(CURDIR)/flow/xpic_top/eco_repeat.tcl ECO_EDIT_BUFFER=sg13g2_buf_8 \
  ECO_EDIT_DIODE=sg13g2_antennanp ECO_EDIT_REPEAT_SLACK=0.3 ECO_EDIT_REPEAT_WIRE=0.25 ECO_EDIT_REPEAT_REACH=400 \
  ECO_EDIT_REPEAT_BUFFER=sg13g2_buf_8 ECO_EDIT_KEEP_CAP=100 ECO_EDIT_PORT_SKEW=0.4 ECO_EDIT_PORT_TARGET=0.1

$(top_fix_done): $(top_fix_shift_round) $(part_eco_views)
	$(call top_eco_orfs,eco_fix_shift) PART_VIEWS=$(PART_VIEWS) do-finish
	$(call top_eco_orfs,eco_fix_shift) PART_VIEWS=$(PART_VIEWS) do-gds
	$(call gds_fill,$(call top_variant,eco_fix_shift)/6_final.gds)
	touch $@

$(top_fix_spef)/slow_1p08V_125C.spef: $(top_fix_done)
	$(SIGNOFF) run signoff/xpic_top.toml -D part=$(PART_ECO_VIEWS) -D top=$(call top_variant,eco_fix_shift) --only parasitics --out $(dir $(top_fix_spef))

$(top_rep_round): $(top_fix_spef)/slow_1p08V_125C.spef flow/xpic_top/eco_repeat.tcl flow/xpic_top/eco_edits.tcl
	$(call top_round,eco_rep,$(call top_variant,eco_fix_shift),$(top_func_sdc),slow,$(top_fix_spef)/slow_1p08V_125C.spef,ECO_REPAIRS="setup hold" \
	  $(top_repeat_edits) ECO_EDITS="repeat port_clock keep" ECO_SETUP_ARGS="-skip_buffering -skip_pin_swap" ECO_DIODE_ROUNDS=2)

$(top_rep_func_round): $(top_rep_round)
	$(call top_round,eco_rep_func,$(call top_variant,eco_rep),$(top_func_sdc),fast,$(top_fix_spef)/fast_1p32V_m40C.spef,ECO_REPAIRS=hold \
	  ECO_RELOAD_SDC=1 $(top_repeat_edits) ECO_EDITS=release)

top_rep_shift_round = $(call top_variant,eco_rep_shift)/5_route.odb
$(top_rep_shift_round): $(top_rep_func_round)
	$(call top_round,eco_rep_shift,$(call top_variant,eco_rep_func),$(top_shift_sdc),fast,$(top_fix_spef)/fast_1p32V_m40C.spef,ECO_REPAIRS=hold \
	  ECO_RELOAD_SDC=1 $(top_repeat_edits) ECO_EDITS=release ECO_DIODE_ROUNDS=3)

# Run T14: three more rounds on the extracted T13. T13's move of cpe_valid up to the phase loop's
# gated root put a 918 um branch on that net, which delayed every gated register by about 0.25 ns
# (hold -0.24 ns) and gave cpe_valid 865 ps of clock slew, so each far port register now takes its
# clock through a chain of buffers from its net's driver, and the round times the root net
# without its old wire. The slow round also cuts the nets whose drivers are over their capacitance
# limit (the spine's long nets to the partitions) and gives each signal driver over the fanout
# limit of 8 a buffer for each far group of loads. Run T14b takes the same rounds without those
# two edits.
top_rep_done = $(call top_variant,eco_rep_shift)/6_final.gds.filled
top_rep_spef = $(TOP_WORK)/eco_parasitics/xpic_top_eco_rep_shift/parasitics
top_isolate_edits = $(top_repeat_edits) ECO_EDIT_CLOCK_REACH=300 ECO_EDIT_CLOCK_BUFFER=sg13g2_buf_16

$(top_rep_done): $(top_rep_shift_round) $(part_eco_views)
	$(call top_eco_orfs,eco_rep_shift) PART_VIEWS=$(PART_VIEWS) do-finish
	$(call top_eco_orfs,eco_rep_shift) PART_VIEWS=$(PART_VIEWS) do-gds
	$(call gds_fill,$(call top_variant,eco_rep_shift)/6_final.gds)
	touch $@

$(top_rep_spef)/slow_1p08V_125C.spef: $(top_rep_done)
	$(SIGNOFF) run signoff/xpic_top.toml -D part=$(PART_ECO_VIEWS) -D top=$(call top_variant,eco_rep_shift) --only parasitics --out $(dir $(top_rep_spef))

# slow round, func and shift rounds of a variant: name, edits
define top_t14
$(call top_variant,$(1))/5_route.odb: $(top_rep_spef)/slow_1p08V_125C.spef flow/xpic_top/eco_repeat.tcl flow/xpic_top/eco_edits.tcl
	$$(call top_round,$(1),$(call top_variant,eco_rep_shift),$(top_func_sdc),slow,$(top_rep_spef)/slow_1p08V_125C.spef,ECO_REPAIRS="setup hold" \
	  $(top_isolate_edits) $(2) ECO_SETUP_ARGS="-skip_buffering -skip_pin_swap" ECO_DIODE_ROUNDS=2)

$(call top_variant,$(1)_func)/5_route.odb: $(call top_variant,$(1))/5_route.odb
	$$(call top_round,$(1)_func,$(call top_variant,$(1)),$(top_func_sdc),fast,$(top_rep_spef)/fast_1p32V_m40C.spef,ECO_REPAIRS=hold \
	  ECO_RELOAD_SDC=1 $(top_isolate_edits) ECO_EDITS="release renew_isolated")

$(call top_variant,$(1)_shift)/5_route.odb: $(call top_variant,$(1)_func)/5_route.odb
	$$(call top_round,$(1)_shift,$(call top_variant,$(1)_func),$(top_shift_sdc),fast,$(top_rep_spef)/fast_1p32V_m40C.spef,ECO_REPAIRS=hold \
	  ECO_RELOAD_SDC=1 $(top_isolate_edits) ECO_EDITS="release renew_isolated" ECO_DIODE_ROUNDS=3)
endef

$(eval $(call top_t14,eco_cap,ECO_EDIT_REPEAT_CAP=1 ECO_EDITS="clock_isolate repeat fanout keep"))
$(eval $(call top_t14,eco_iso,ECO_EDITS="clock_isolate repeat keep"))

# T14's slow round did not converge in detailed route, so T14b's rounds follow, and
# make top-eco-cap repeats T14 as its record.
.PHONY: top-eco-cap
top-eco-cap: $(call top_variant,eco_cap_shift)/5_route.odb

top_iso_done = $(call top_variant,eco_iso_shift)/6_final.gds.filled
top_iso_spef = $(TOP_WORK)/eco_parasitics/xpic_top_eco_iso_shift/parasitics

$(top_iso_done): $(call top_variant,eco_iso_shift)/5_route.odb $(part_eco_views)
	$(call top_eco_orfs,eco_iso_shift) PART_VIEWS=$(PART_VIEWS) do-finish
	$(call top_eco_orfs,eco_iso_shift) PART_VIEWS=$(PART_VIEWS) do-gds
	$(call gds_fill,$(call top_variant,eco_iso_shift)/6_final.gds)
	touch $@

$(top_iso_spef)/slow_1p08V_125C.spef: $(top_iso_done)
	$(SIGNOFF) run signoff/xpic_top.toml -D part=$(PART_ECO_VIEWS) -D top=$(call top_variant,eco_iso_shift) --only parasitics --out $(dir $(top_iso_spef))

# Run T15: three more rounds on the extracted T14b (flow/xpic_top/eco_close.tcl). The cells that
# take over 0.4 ns to drive a long net on the worst paths grow, the phase loop's held values that
# flat timing reads short of hold get a delay cell, and the control clock's root drives four
# buffers where it drove 32. Run T15b also sizes up the drivers over their capacitance limit: two
# stayed over it, but the 249 nets routed again came back longer and left 32 partition inputs
# over their slew limit (5.66 ns), so T15 gives the final top and make top-eco-size-cap keeps T15b
# as its record.
top_close_edits = ECO_EDIT_TCL=$(CURDIR)/flow/xpic_top/eco_close.tcl ECO_EDIT_BUFFER=sg13g2_buf_8 \
  ECO_EDIT_DIODE=sg13g2_antennanp ECO_EDIT_KEEP_CAP=100 ECO_EDIT_SIZE_SLACK=0.1 ECO_EDIT_SIZE_DELAY=0.4 \
  ECO_EDIT_SIZE_LOAD=50 ECO_EDIT_SIZE_HEADROOM=5 'ECO_EDIT_HOLD_PINS=u_phase_loop.held_*/D' \
  ECO_EDIT_HOLD_TARGET=0.3 ECO_EDIT_HOLD_ROOM=1.0 ECO_EDIT_HOLD_CELL=sg13g2_dlygate4sd1_1 \
  ECO_CLOCK_FANOUT=8 ECO_CLOCK_BUFFER=sg13g2_buf_16

# slow round, func and shift rounds of a variant: name, edits
define top_t15
$(call top_variant,$(1))/5_route.odb: $(top_iso_spef)/slow_1p08V_125C.spef flow/xpic_top/eco_close.tcl \
  flow/xpic_top/eco_repeat.tcl flow/xpic_top/eco_edits.tcl
	$$(call top_round,$(1),$(call top_variant,eco_iso_shift),$(top_func_sdc),slow,$(top_iso_spef)/slow_1p08V_125C.spef,ECO_REPAIRS="setup hold" \
	  $(top_close_edits) $(2) ECO_SETUP_ARGS="-skip_buffering -skip_pin_swap" ECO_DIODE_ROUNDS=2)

$(call top_variant,$(1)_func)/5_route.odb: $(call top_variant,$(1))/5_route.odb
	$$(call top_round,$(1)_func,$(call top_variant,$(1)),$(top_func_sdc),fast,$(top_iso_spef)/fast_1p32V_m40C.spef,ECO_REPAIRS=hold \
	  ECO_RELOAD_SDC=1 $(top_close_edits) ECO_EDITS=release)

$(call top_variant,$(1)_shift)/5_route.odb: $(call top_variant,$(1)_func)/5_route.odb
	$$(call top_round,$(1)_shift,$(call top_variant,$(1)_func),$(top_shift_sdc),fast,$(top_iso_spef)/fast_1p32V_m40C.spef,ECO_REPAIRS=hold \
	  ECO_RELOAD_SDC=1 $(top_close_edits) ECO_EDITS=release ECO_DIODE_ROUNDS=3)
endef

$(eval $(call top_t15,eco_size,ECO_EDITS="path_size hold_delay clock_fanout keep"))
$(eval $(call top_t15,eco_size_cap,ECO_EDITS="path_size hold_delay clock_fanout electrical keep"))

.PHONY: top-eco-size-cap
top-eco-size-cap: $(call top_variant,eco_size_cap_shift)/5_route.odb

# Run T16: three more rounds on the extracted T15, with the partition's last views. The spine's
# first chain changes between the control clock's branch and clk's own tree 45 times, and each
# change gets a lockup latch (flow/xpic_top/eco_lockup.tcl); the rounds then repair as T15's did,
# but for hold at the slow corner: with the partition's last views the phase loop's held values
# from the partitions have 0.036 ns there, inside the flow's 0.05 ns margin, and their nets are
# held, so repair found no load to buffer (RSZ-3009 in T16's first try).
top_size_results = $(call top_variant,eco_size_shift)
top_size_done = $(top_size_results)/6_final.gds.filled
top_size_spef = $(TOP_WORK)/eco_parasitics/xpic_top_eco_size_shift/parasitics
top_lockup_edits = $(filter-out ECO_EDIT_TCL=%,$(top_close_edits)) ECO_EDIT_TCL=$(CURDIR)/flow/xpic_top/eco_lockup.tcl \
  ECO_EDIT_LOCKUP_CELL=sg13g2_dllrq_1 ECO_EDIT_LOCKUP_TIE=sg13g2_tiehi 'ECO_EDIT_LOCKUP_GATE=*u_ctrl_clock*' \
  ECO_EDIT_LOCKUP_FANOUT=8 PART_VIEWS=$(PART_FINAL_VIEWS)

$(top_size_done): $(top_size_results)/5_route.odb $(part_final_views)
	$(call top_eco_orfs,eco_size_shift) PART_VIEWS=$(PART_FINAL_VIEWS) do-finish
	$(call top_eco_orfs,eco_size_shift) PART_VIEWS=$(PART_FINAL_VIEWS) do-gds
	$(call gds_fill,$(top_size_results)/6_final.gds)
	touch $@

$(top_size_spef)/slow_1p08V_125C.spef: $(top_size_done)
	$(SIGNOFF) run signoff/xpic_top.toml -D part=$(PART_FINAL_VIEWS) -D top=$(top_size_results) --only parasitics --out $(dir $(top_size_spef))

$(call top_variant,eco_lock)/5_route.odb: $(top_size_spef)/slow_1p08V_125C.spef flow/xpic_top/eco_lockup.tcl \
  flow/xpic_top/eco_close.tcl flow/xpic_top/eco_repeat.tcl flow/xpic_top/eco_edits.tcl
	$(call top_round,eco_lock,$(top_size_results),$(top_func_sdc),slow,$(top_size_spef)/slow_1p08V_125C.spef,ECO_REPAIRS=setup \
	  $(top_lockup_edits) ECO_EDITS="lockup keep" ECO_SETUP_ARGS="-skip_buffering -skip_pin_swap" ECO_DIODE_ROUNDS=2)

$(call top_variant,eco_lock_func)/5_route.odb: $(call top_variant,eco_lock)/5_route.odb
	$(call top_round,eco_lock_func,$(call top_variant,eco_lock),$(top_func_sdc),fast,$(top_size_spef)/fast_1p32V_m40C.spef,ECO_REPAIRS=hold \
	  ECO_RELOAD_SDC=1 $(top_lockup_edits) ECO_EDITS=release)

$(call top_variant,eco_lock_shift)/5_route.odb: $(call top_variant,eco_lock_func)/5_route.odb
	$(call top_round,eco_lock_shift,$(call top_variant,eco_lock_func),$(top_shift_sdc),fast,$(top_size_spef)/fast_1p32V_m40C.spef,ECO_REPAIRS=hold \
	  ECO_RELOAD_SDC=1 $(top_lockup_edits) ECO_EDITS=release ECO_DIODE_ROUNDS=3)

# Run T17: three more rounds on the extracted T16. The 74 drivers over their capacitance limit at
# the slow corner (42 buf_1 and 31 buf_2 on the spine's long nets to the partitions, and one
# register) grow in place,
# and their nets are routed again along the global routes that they had
# (flow/xpic_top/eco_drive.tcl); the slow round repairs nothing else, and the fast rounds repair
# hold in the functional and the shift mode as T16's did.
top_lock_results = $(call top_variant,eco_lock_shift)
top_lock_done = $(top_lock_results)/6_final.gds.filled
top_lock_spef = $(TOP_WORK)/eco_parasitics/xpic_top_eco_lock_shift/parasitics
top_drive_edits = $(filter-out ECO_EDIT_TCL=%,$(top_lockup_edits)) ECO_EDIT_TCL=$(CURDIR)/flow/xpic_top/eco_drive.tcl \
  ECO_EDIT_CAP_ROOM=1.5

$(top_lock_done): $(top_lock_results)/5_route.odb $(part_final_views)
	$(call top_eco_orfs,eco_lock_shift) PART_VIEWS=$(PART_FINAL_VIEWS) do-finish
	$(call top_eco_orfs,eco_lock_shift) PART_VIEWS=$(PART_FINAL_VIEWS) do-gds
	$(call gds_fill,$(top_lock_results)/6_final.gds)
	touch $@

$(top_lock_spef)/slow_1p08V_125C.spef: $(top_lock_done)
	$(SIGNOFF) run signoff/xpic_top.toml -D part=$(PART_FINAL_VIEWS) -D top=$(top_lock_results) --only parasitics --out $(dir $(top_lock_spef))

$(call top_variant,eco_drive)/5_route.odb: $(top_lock_spef)/slow_1p08V_125C.spef flow/xpic_top/eco_drive.tcl \
  flow/xpic_top/eco_lockup.tcl flow/xpic_top/eco_close.tcl flow/xpic_top/eco_repeat.tcl flow/xpic_top/eco_edits.tcl
	$(call top_round,eco_drive,$(top_lock_results),$(top_func_sdc),slow,$(top_lock_spef)/slow_1p08V_125C.spef,ECO_REPAIRS=none \
	  $(top_drive_edits) ECO_GUIDED_EDITS=guided_drive ECO_DIODE_ROUNDS=2)

$(call top_variant,eco_drive_func)/5_route.odb: $(call top_variant,eco_drive)/5_route.odb
	$(call top_round,eco_drive_func,$(call top_variant,eco_drive),$(top_func_sdc),fast,$(top_lock_spef)/fast_1p32V_m40C.spef,ECO_REPAIRS=hold \
	  ECO_RELOAD_SDC=1 $(top_drive_edits) ECO_EDITS=release)

$(call top_variant,eco_drive_shift)/5_route.odb: $(call top_variant,eco_drive_func)/5_route.odb
	$(call top_round,eco_drive_shift,$(call top_variant,eco_drive_func),$(top_shift_sdc),fast,$(top_lock_spef)/fast_1p32V_m40C.spef,ECO_REPAIRS=hold \
	  ECO_RELOAD_SDC=1 $(top_drive_edits) ECO_EDITS=release ECO_DIODE_ROUNDS=3)

# Run T17b: three more rounds on the extracted T17, which left three drivers 0.5 to 2% over their
# capacitance limit and one partition input net 1.6% over its slew limit, all four near the resized
# nets: the same edit, also on every driver within 10% of its limit.
top_drive_results = $(call top_variant,eco_drive_shift)
top_drive_done = $(top_drive_results)/6_final.gds.filled
top_drive_spef = $(TOP_WORK)/eco_parasitics/xpic_top_eco_drive_shift/parasitics

$(top_drive_done): $(top_drive_results)/5_route.odb $(part_final_views)
	$(call top_eco_orfs,eco_drive_shift) PART_VIEWS=$(PART_FINAL_VIEWS) do-finish
	$(call top_eco_orfs,eco_drive_shift) PART_VIEWS=$(PART_FINAL_VIEWS) do-gds
	$(call gds_fill,$(top_drive_results)/6_final.gds)
	touch $@

$(top_drive_spef)/slow_1p08V_125C.spef: $(top_drive_done)
	$(SIGNOFF) run signoff/xpic_top.toml -D part=$(PART_FINAL_VIEWS) -D top=$(top_drive_results) --only parasitics --out $(dir $(top_drive_spef))

$(call top_variant,eco_drive2)/5_route.odb: $(top_drive_spef)/slow_1p08V_125C.spef flow/xpic_top/eco_drive.tcl \
  flow/xpic_top/eco_lockup.tcl flow/xpic_top/eco_close.tcl flow/xpic_top/eco_repeat.tcl flow/xpic_top/eco_edits.tcl
	$(call top_round,eco_drive2,$(top_drive_results),$(top_func_sdc),slow,$(top_drive_spef)/slow_1p08V_125C.spef,ECO_REPAIRS=none \
	  $(top_drive_edits) ECO_EDIT_CAP_NEAR=0.9 ECO_GUIDED_EDITS=guided_drive ECO_DIODE_ROUNDS=2)

$(call top_variant,eco_drive2_func)/5_route.odb: $(call top_variant,eco_drive2)/5_route.odb
	$(call top_round,eco_drive2_func,$(call top_variant,eco_drive2),$(top_func_sdc),fast,$(top_drive_spef)/fast_1p32V_m40C.spef,ECO_REPAIRS=hold \
	  ECO_RELOAD_SDC=1 $(top_drive_edits) ECO_EDITS=release)

$(call top_variant,eco_drive2_shift)/5_route.odb: $(call top_variant,eco_drive2_func)/5_route.odb
	$(call top_round,eco_drive2_shift,$(call top_variant,eco_drive2_func),$(top_shift_sdc),fast,$(top_drive_spef)/fast_1p32V_m40C.spef,ECO_REPAIRS=hold \
	  ECO_RELOAD_SDC=1 $(top_drive_edits) ECO_EDITS=release ECO_DIODE_ROUNDS=3)

# Run T17c: three more rounds on the extracted T17b, whose clock leaves of two of the three resized
# registers came back from the router open at the register's clock pin (sign-off's routing item):
# the two nets are routed again from new guides, and the fast rounds repair hold as before.
top_drive2_results = $(call top_variant,eco_drive2_shift)
top_drive2_done = $(top_drive2_results)/6_final.gds.filled
top_drive2_spef = $(TOP_WORK)/eco_parasitics/xpic_top_eco_drive2_shift/parasitics
top_open_nets = clknet_leaf_213_clk_spine_0_net_regs clknet_leaf_27_clk_spine_0_net_regs

$(top_drive2_done): $(top_drive2_results)/5_route.odb $(part_final_views)
	$(call top_eco_orfs,eco_drive2_shift) PART_VIEWS=$(PART_FINAL_VIEWS) do-finish
	$(call top_eco_orfs,eco_drive2_shift) PART_VIEWS=$(PART_FINAL_VIEWS) do-gds
	$(call gds_fill,$(top_drive2_results)/6_final.gds)
	touch $@

$(top_drive2_spef)/slow_1p08V_125C.spef: $(top_drive2_done)
	$(SIGNOFF) run signoff/xpic_top.toml -D part=$(PART_FINAL_VIEWS) -D top=$(top_drive2_results) --only parasitics --out $(dir $(top_drive2_spef))

$(call top_variant,eco_open)/5_route.odb: $(top_drive2_spef)/slow_1p08V_125C.spef flow/xpic_top/eco_drive.tcl \
  flow/xpic_top/eco_lockup.tcl flow/xpic_top/eco_close.tcl flow/xpic_top/eco_repeat.tcl flow/xpic_top/eco_edits.tcl
	$(call top_round,eco_open,$(top_drive2_results),$(top_func_sdc),slow,$(top_drive2_spef)/slow_1p08V_125C.spef,ECO_REPAIRS=none \
	  $(top_drive_edits) ECO_EDITS=reroute 'ECO_EDIT_REROUTE_NETS=$(top_open_nets)' ECO_DIODE_ROUNDS=2)

$(call top_variant,eco_open_func)/5_route.odb: $(call top_variant,eco_open)/5_route.odb
	$(call top_round,eco_open_func,$(call top_variant,eco_open),$(top_func_sdc),fast,$(top_drive2_spef)/fast_1p32V_m40C.spef,ECO_REPAIRS=hold \
	  ECO_RELOAD_SDC=1 $(top_drive_edits) ECO_EDITS=release)

$(call top_variant,eco_open_shift)/5_route.odb: $(call top_variant,eco_open_func)/5_route.odb
	$(call top_round,eco_open_shift,$(call top_variant,eco_open_func),$(top_shift_sdc),fast,$(top_drive2_spef)/fast_1p32V_m40C.spef,ECO_REPAIRS=hold \
	  ECO_RELOAD_SDC=1 $(top_drive_edits) ECO_EDITS=release ECO_DIODE_ROUNDS=3)

