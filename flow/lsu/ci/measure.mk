# the first netlist's clock and repair configuration
export LSU_CLOCK_PERIOD = 9.3
export LSU_REPAIR = default
