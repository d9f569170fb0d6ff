# repair_design keeps 20% off the slew and capacitance limits, so that drivers
# are sized ahead of timing repair and routed nets lose less to slew
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
