# repair after the tree only: global route keeps the tree's repair, since its
# estimate of the worst slack read 28 ps below the routed result in the
# default run
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
export SKIP_INCREMENTAL_REPAIR = 1
