export VERILOG_TOP_PARAMS = LANES 2 LANE_BITS 16 ENTRIES 2 FWD_STAGE 1

# The reduced netlist fills a tenth of the core, and the routability passes
# of global placement then took four of the start's five minutes, so CI
# places it by wire length and timing alone.
export GPL_ROUTABILITY_DRIVEN = 0
