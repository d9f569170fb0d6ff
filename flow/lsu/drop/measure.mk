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
# (runs/lsu-drop.md). The paths need more time as the period grows, since
# the flow repairs less: drtantenna needed 10.954 ns at 9.3 ns and
# 10.2 + 1.144 = 11.344 ns at 10.2 ns, 0.433 ns more for each ns of period.
# With need(P) = 11.344 + 0.433 (P - 10.2), a WNS of 7.5% of the period
# asks need(P) = 1.075 P, so 6.927 = 0.642 P and P = 10.79, so 10.8 ns;
# the window lies between P = 10.39 (10%) and 11.23 ns (5%) on that line.
export LSU_CLOCK_PERIOD = 10.8
