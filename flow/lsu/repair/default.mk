# stock repair: no setup margin, every violating endpoint
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
