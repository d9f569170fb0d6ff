export PLATFORM       = asap7
export DESIGN_NAME    = tiny
export DESIGN_NICKNAME = tiny_asap7
export VERILOG_FILES  = $(TESTS_CASES)/rtl/tiny.sv
export SDC_FILE       = $(TESTS_CASES)/sdc/tiny_asap7.sdc

# 30 um core height gives more than 100 rows, enough for a tall band
export DIE_AREA       = 0 0 32 32
export CORE_AREA      = 1.08 1.08 30.92 30.92
export PLACE_DENSITY  = 0.30
