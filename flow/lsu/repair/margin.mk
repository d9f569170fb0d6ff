# repair aims 0.1 ns past zero at every step, which routing then uses up
export SETUP_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100
