LSU_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LSU_ROOT := $(abspath $(LSU_FLOW)/../..)

# netlist: its RTL parameters and its measurement record (clock and repair)
export LSU_NETLIST ?= first
ifeq ($(wildcard $(LSU_FLOW)/$(LSU_NETLIST)/params.mk),)
$(error no parameter set $(LSU_FLOW)/$(LSU_NETLIST)/params.mk for netlist $(LSU_NETLIST))
endif
ifeq ($(wildcard $(LSU_FLOW)/$(LSU_NETLIST)/measure.mk),)
$(error no measurement record $(LSU_FLOW)/$(LSU_NETLIST)/measure.mk for netlist $(LSU_NETLIST))
endif
include $(LSU_FLOW)/$(LSU_NETLIST)/params.mk
include $(LSU_FLOW)/$(LSU_NETLIST)/measure.mk

# design
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = lsu
export DESIGN_NICKNAME = lsu
export VERILOG_FILES = $(addprefix $(LSU_ROOT)/rtl/lsu/,$(shell cat $(LSU_ROOT)/rtl/lsu/lsu.f))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(LSU_FLOW)/func.sdc

# the hooks read the SDC again after the tree, when SDC_FILE is no longer set
export LSU_SDC = $(LSU_FLOW)/func.sdc
export LSU_GUARD_HOOK = $(LSU_ROOT)/flow/vu/hooks/guard.tcl

# SRAM banks
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(WORK_HOME)/views/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)

# libraries; flow.sh writes the SRAM views under views/ of each run
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(WORK_HOME)/views/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(WORK_HOME)/views/$(SRAM)_fast_1p32V_m55C.lib

# synthesis
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = $(shell awk 'BEGIN { print $(LSU_CLOCK_PERIOD) * 1000 }')

# floorplan: two banks along each long edge of the core, logic between them
export DIE_AREA = 0 0 1651.2 956.34
export CORE_AREA = 17.76 18.9 1633.44 937.44
export MAKE_TRACKS = $(LSU_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(LSU_FLOW)/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACEMENT_TCL = $(LSU_FLOW)/macros.tcl
export TAPCELL_TCL = $(LSU_FLOW)/tapcell.tcl
export PDN_TCL = $(LSU_FLOW)/pdn.tcl

# pins on the left and right edges beside the logic; the SRAMs take the
# rest, and their obstructions cover Metal1 to Metal4
export PLACE_PINS_ARGS = -exclude top:* -exclude bottom:* \
  -exclude left:0-178 -exclude left:778-957 -exclude right:0-178 -exclude right:778-957

# placement
export LAYER_PARASITICS_FILE = $(LSU_FLOW)/setRC.tcl

# the guard hook goes ahead of every stage that runs detailed placement
export PRE_DETAIL_PLACE_TCL = $(LSU_GUARD_HOOK)
export PRE_GLOBAL_ROUTE_TCL = $(LSU_FLOW)/hooks/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(LSU_FLOW)/hooks/post_grt.tcl

# clock tree: the kit's fanout limit of 8 binds the leaves, and the root
# needs buffers along its long wires
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets
export PRE_CTS_TCL = $(LSU_GUARD_HOOK)
export POST_CTS_TCL = $(LSU_FLOW)/hooks/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# repair: sign-off extracts the slow corner with 12% more capacitance than
# the flow's nominal rules, and the SRAM inputs need about 1 ns of hold
# there, so repair aims wide of the hold, slew and capacitance limits
export HOLD_SLACK_MARGIN = 0.2
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SKIP_REPORT_METRICS = 1

# route and final report
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export POST_FINAL_REPORT_TCL = $(LSU_ROOT)/flow/vu/hooks/final_corners.tcl

# downstream repair settings of the named configuration
ifneq ($(LSU_REPAIR_FILE),)
include $(LSU_REPAIR_FILE)
endif
