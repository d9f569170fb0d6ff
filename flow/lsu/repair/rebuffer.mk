# setup repair buffers before it sizes, so that the long SRAM read nets are
# split first; otherwise stock
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
export SETUP_MOVE_SEQUENCE = unbuffer,buffer,sizeup,swap,clone,split
