# The drop keeps the first netlist's clock unless its routed stock run lies
# outside the window of 5 to 10% of the period below zero at the slow corner
# (doc/lsu.rst, The netlist drop). At 9.3 ns the default and rebuffer runs
# stopped in global routing (GRT-0232 after antenna repair), treeonly read
# WNS -2.085 ns (22.4%) and drtantenna, the default repair with antennas
# repaired after detailed routing, -1.654 ns (17.8%) and TNS -18.15 ns
# (runs/lsu-drop.md). From drtantenna the paths need 9.3 + 1.654 =
# 10.954 ns, and 10.954 / 1.075 = 10.19, so 10.2 ns. The start, its stock
# runs and the repair configuration at that clock are not made yet.
export LSU_CLOCK_PERIOD = 10.2
