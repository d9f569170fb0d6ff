# NETLIST picks the parameter set and measurement record under flow/lsu
# (first or drop); each netlist has its own build folder
NETLIST ?= first
LSU_BUILD ?= build/lsu-$(NETLIST)
LSU_START := $(LSU_BUILD)/start
LSU_START_ODB := $(LSU_START)/results/ihp-sg13g2/lsu/base/3_3_place_gp.odb

# the downstream repair configuration that the netlist's measurement chose
LSU_REPAIR := $(shell sed -n 's/^export LSU_REPAIR = //p' flow/lsu/$(NETLIST)/measure.mk 2>/dev/null)

# at most four threads a run; the start keeps its count, which enters the
# stage stamps, whatever the downstream runs are given
LSU_START_CORES := 4
LSU_CORES := $(or $(NUM_CORES),4)
LSU_FLOW_ENV = LSU_NETLIST=$(NETLIST) NUM_CORES=$(LSU_CORES)

.PHONY: lsu-start lsu-down lsu-sdp lsu-judge lsu-compare

# frozen start: synthesis, floorplan and global placement
lsu-start:
	LSU_NETLIST=$(NETLIST) NUM_CORES=$(LSU_START_CORES) flow/lsu/flow.sh start $(LSU_START)
	LSU_NETLIST=$(NETLIST) NUM_CORES=$(LSU_START_CORES) flow/lsu/flow.sh figures $(LSU_START)

# stock downstream flow from a start database: make lsu-down RUN=name CONFIG=name [START=odb] [GUARD=tcl]
lsu-down:
	@test -n "$(RUN)" -a -n "$(CONFIG)" || { echo "lsu-down needs RUN=name and CONFIG=name"; exit 2; }
	$(LSU_FLOW_ENV) flow/lsu/flow.sh down $(LSU_BUILD)/runs/$(RUN) $(or $(START),$(LSU_START_ODB)) $(LSU_START) $(CONFIG) $(GUARD)

# sdp on the frozen start, then the downstream flow with the guard, in the
# netlist's own repair configuration unless CONFIG names another:
# make lsu-sdp RUN=name [CONFIG=name] [SDP_CONFIG=file]
LSU_SDP_CONFIG := $(if $(filter command line,$(origin SDP_CONFIG)),$(SDP_CONFIG),flow/lsu/sdp.cfg)
LSU_ENGINE := $(if $(LSU_ENGINE_BUILT),,engine)
lsu-sdp: $(LSU_ENGINE)
	@test -n "$(RUN)" || { echo "lsu-sdp needs RUN=name"; exit 2; }
	@test -n "$(or $(CONFIG),$(LSU_REPAIR))" || { echo "lsu-sdp: no CONFIG and no LSU_REPAIR in flow/lsu/$(NETLIST)/measure.mk"; exit 2; }
	$(LSU_FLOW_ENV) flow/lsu/flow.sh sdp $(LSU_BUILD)/runs/$(RUN) $(LSU_START_ODB) $(LSU_SDP_CONFIG)
	$(LSU_FLOW_ENV) flow/lsu/flow.sh down $(LSU_BUILD)/runs/$(RUN) $(LSU_BUILD)/runs/$(RUN)/sdp/3_3_place_gp_sdp.odb \
	  $(LSU_START) $(or $(CONFIG),$(LSU_REPAIR)) tcl/sdp.tcl

lsu-judge:
	@test -n "$(RUN)" || { echo "lsu-judge needs RUN=name"; exit 2; }
	LSU_BUILD=$(LSU_BUILD) LSU_NETLIST=$(NETLIST) tclsh flow/lsu/judge.tcl $(RUN)

# make lsu-compare A=baseline B=candidate [NOISE=rerun] [CONTROL=legalized control]
lsu-compare:
	@test -n "$(A)" -a -n "$(B)" || { echo "lsu-compare needs A=baseline and B=candidate"; exit 2; }
	tclsh flow/lsu/compare.tcl $(if $(CONTROL),-control $(LSU_BUILD)/runs/$(CONTROL)/figures.json) \
	  $(LSU_BUILD)/runs/$(A)/figures.json $(LSU_BUILD)/runs/$(B)/figures.json \
	  $(if $(NOISE),$(LSU_BUILD)/runs/$(NOISE)/figures.json)

# every recorded result from committed files: so far the start and the
# default run at the recorded clock
.PHONY: lsu-all lsu-run-%
lsu-all: lsu-start
	$(MAKE) lsu-run-default

lsu-run-%:
	$(MAKE) lsu-down RUN=$* CONFIG=$*
	$(MAKE) lsu-judge RUN=$*
