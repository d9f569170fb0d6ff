# stock repair, with antennas repaired after detailed routing alone: on the
# drop the diodes that global routing inserted crowded the pin edges, and
# its incremental route stopped with GRT-0232
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
export SKIP_ANTENNA_REPAIR = 1
