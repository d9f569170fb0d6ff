VU_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
VU_ROOT := $(abspath $(VU_FLOW)/../..)

# design
export PLATFORM = asap7
export DESIGN_NAME = vu
export DESIGN_NICKNAME = vu
export VERILOG_FILES = $(addprefix $(VU_ROOT)/rtl/vu/,$(shell cat $(VU_ROOT)/rtl/vu/vu.f))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(VU_FLOW)/func.sdc

# the hooks read the SDC again after the tree, when SDC_FILE is no longer set
export VU_SDC = $(VU_FLOW)/func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# reduced configuration for CI: two 8-bit lanes, four registers, two banks
ifeq ($(VU_SIZE),ci)
export VERILOG_TOP_PARAMS = LANES 2 W 8 REGS 4 BANKS 2
export VU_CORE_PERIOD = 1000
export VU_HOST_PERIOD = 1500
endif

# libraries: ASAP7 times the slow corner as WC and the fast one as BC
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = $(or $(VU_CORE_PERIOD),$(shell sed -n 's/^set core_period \([0-9.]*\).*/\1/p' $(VU_FLOW)/common.sdc))

# floorplan
ifeq ($(VU_SIZE),ci)
export CORE_UTILIZATION = 20
export CORE_ASPECT_RATIO = 1.5
else
export CORE_UTILIZATION = 65
export CORE_ASPECT_RATIO = 1
endif
export CORE_MARGIN = 2
export MACRO_PLACEMENT_TCL = $(VU_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(VU_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY = 0.70
export LAYER_PARASITICS_FILE = $(VU_FLOW)/setRC.tcl

# the guard hook goes ahead of every stage that runs detailed placement
export PRE_DETAIL_PLACE_TCL = $(VU_FLOW)/hooks/guard.tcl
export PRE_GLOBAL_ROUTE_TCL = $(VU_FLOW)/hooks/guard.tcl

# clock tree
export PRE_CTS_TCL = $(VU_FLOW)/hooks/pre_cts.tcl
export POST_CTS_TCL = $(VU_FLOW)/hooks/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R

# repair
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# route and final report
export POST_FINAL_REPORT_TCL = $(VU_FLOW)/hooks/final_corners.tcl

# downstream repair settings of the named configuration
ifneq ($(VU_REPAIR),)
include $(VU_REPAIR)
endif
