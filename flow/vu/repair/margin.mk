# repair aims 30 ps past zero at every step, which routing then uses up
export SETUP_SLACK_MARGIN = 30
export TNS_END_PERCENT = 100
