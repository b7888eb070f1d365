# Added to the flow's constraints (flow/xpic_top/flow.sdc) for the top's fast-corner ECO round.
# Scan shift times every input from the clock's mean arrival with no delay (constraints/xpic_top.shift.sdc),
# and holds the control registers on the open control-clock gate. Run T6's flow never saw those
# checks under the functional port budgets and left the AXI inputs 0.464 ns short of hold in shift
# at the slow corner (0.289 ns at the fast), so the hold round takes the shift mode's minimum input
# delays too.
set_input_delay {*}[at_mean_arrival clk] -min 0.0 -add_delay [all_inputs -no_clocks]
