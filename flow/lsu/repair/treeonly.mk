# repair after the tree only: global route keeps the tree's repair and
# skips its own, which is slow here
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
export SKIP_INCREMENTAL_REPAIR = 1
