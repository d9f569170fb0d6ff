# The drop keeps the first netlist's clock unless its routed stock run lies
# outside the window of 5 to 10% of the period below zero at the slow corner
# (doc/lsu.rst, The netlist drop).
#
# At 9.3 ns the default and rebuffer runs stopped in global routing
# (GRT-0232 after antenna repair), treeonly read WNS -2.085 ns (22.4%) and
# drtantenna, the default repair with antennas repaired after detailed
# routing, -1.654 ns (17.8%). Its paths needed 9.3 + 1.654 = 10.954 ns, and
# 10.954 / 1.075 = 10.19, so 10.2 ns.
#
# At 10.2 ns all five stock runs routed. Sign-off's timing check read the
# default at -1.136 ns (11.1%), margin -1.132 ns, drtantenna -1.144 ns,
# rebuffer -1.422 ns and treeonly -1.695 ns, all outside the window
# (runs/lsu-drop.md). Drtantenna needed 10.954 ns at 9.3 ns and
# 10.2 + 1.144 = 11.344 ns at 10.2 ns, 0.433 ns more for each ns of period;
# on that line a WNS of 7.5% of the period asks 6.927 = 0.642 P, so 10.8 ns.
#
# At 10.8 ns the synthesized netlist was the same file as at 10.2 ns, and the
# start read +107.8 ps of setup slack at placement against +527.3 ps at
# 10.2 ns. Sign-off read default -1.476 ns (13.7%), margin -1.010 ns (9.3%),
# rebuffer -1.402 ns, treeonly -2.140 ns and drtantenna -1.374 ns (12.7%).
# Drtantenna has the best TNS (-84.96 ns with the output against margin's
# -93.84 ns), so it is the baseline that the window is judged on, and it lies
# outside. By the rule, its paths need 10.8 + 1.374 = 12.174 ns, and
# 12.174 / 1.075 = 11.32, so 11.3 ns. Over the three periods the routed WNS
# of the best run stayed between -1.0 and -1.7 ns while the start's slack
# at placement moved by 1.1 ns between starts of one netlist, so the window
# of 5% of the period is narrower than the spread between starts.
#
# At 11.3 ns sign-off read treeonly -1.278 ns (11.3%), default -1.516 ns,
# margin -1.584 ns, rebuffer -1.516 ns and drtantenna -1.429 ns. Treeonly has
# the best TNS (-84.24 ns with the output, against drtantenna's -118.53 ns),
# so it is the baseline, and it lies outside the window. By the rule its
# paths need 11.3 + 1.278 = 12.578 ns, and 12.578 / 1.075 = 11.70, so 11.7 ns.
# The period is not moved again: over four periods the baseline's routed WNS
# stayed between -1.1 and -1.7 ns, so it does not follow the period, and the
# window stays missed at 11.3 ns with its cause in the flow's parasitics and
# timing-driven placement (README, known issue 29).
export LSU_CLOCK_PERIOD = 11.3
#
# Repair configuration, the baseline at 11.3 ns (runs/lsu-drop.md)
export LSU_REPAIR = treeonly
