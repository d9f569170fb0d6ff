# The drop keeps the first netlist's clock unless its routed stock run lies
# outside the window of 5 to 10% of the period below zero at the slow corner
# (doc/lsu.rst, The netlist drop). Not yet checked: no routed run of the drop
# exists. Its repair configuration is chosen from its own baseline runs.
export LSU_CLOCK_PERIOD = 9.3
