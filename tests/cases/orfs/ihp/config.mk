export PLATFORM       = ihp-sg13g2
export DESIGN_NAME    = tiny
export DESIGN_NICKNAME = tiny_ihp
export VERILOG_FILES  = $(TESTS_CASES)/rtl/tiny.sv
export SDC_FILE       = $(TESTS_CASES)/sdc/tiny_ihp.sdc

export DIE_AREA       = 0 0 160 160
export CORE_AREA      = 20 20 140 140
export PLACE_DENSITY  = 0.40
