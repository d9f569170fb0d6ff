# the second start at a 1250 ps core clock; the first start and the 1150 ps build of the second stay in build/vu and build/vu2
VU_BUILD := build/vu3
export VU_BUILD
VU_START := $(VU_BUILD)/start
VU_START_ODB := $(VU_START)/results/asap7/vu/base/3_3_place_gp.odb

.PHONY: vu-start vu-down vu-sdp vu-integrity vu-judge vu-compare vu-ci

# frozen start: synthesis, floorplan and global placement
# The frozen start was built with the flow's default of seven threads, which
# enter the stage stamps; the start keeps that count whatever NUM_CORES the
# downstream runs are given
VU_START_CORES := 7
vu-start:
	NUM_CORES=$(VU_START_CORES) flow/vu/flow.sh start $(VU_START)
	NUM_CORES=$(VU_START_CORES) flow/vu/flow.sh figures $(VU_START)

# stock downstream flow from a start database: make vu-down RUN=name CONFIG=name [START=odb] [GUARD=tcl]
vu-down:
	@test -n "$(RUN)" -a -n "$(CONFIG)" || { echo "vu-down needs RUN=name and CONFIG=name"; exit 2; }
	flow/vu/flow.sh down $(VU_BUILD)/runs/$(RUN) $(or $(START),$(VU_START_ODB)) $(VU_START) $(CONFIG) $(GUARD)

# sdp on the frozen start, then the stock downstream flow with the guard:
# make vu-sdp RUN=name CONFIG=name [SDP_CONFIG=file]
SDP_CONFIG ?= flow/vu/sdp.cfg
# make vu-all builds the engine once, before its runs, and passes
# VU_ENGINE_BUILT=1, since runs side by side that each build it race in one
# CMake build folder
VU_ENGINE := $(if $(VU_ENGINE_BUILT),,engine)
vu-sdp: $(VU_ENGINE)
	@test -n "$(RUN)" -a -n "$(CONFIG)" || { echo "vu-sdp needs RUN=name and CONFIG=name"; exit 2; }
	flow/vu/flow.sh sdp $(VU_BUILD)/runs/$(RUN) $(VU_START_ODB) $(SDP_CONFIG)
	flow/vu/flow.sh down $(VU_BUILD)/runs/$(RUN) $(VU_BUILD)/runs/$(RUN)/sdp/3_3_place_gp_sdp.odb \
	  $(VU_START) $(CONFIG) tcl/sdp.tcl

vu-integrity:
	@test -n "$(RUN)" || { echo "vu-integrity needs RUN=name"; exit 2; }
	flow/vu/integrity.sh $(VU_BUILD)/runs/$(RUN)

vu-judge:
	@test -n "$(RUN)" || { echo "vu-judge needs RUN=name"; exit 2; }
	tclsh flow/judge/judge.tcl $(RUN)

# make vu-compare A=baseline B=candidate [NOISE=rerun] [CONTROL=legal-control]
vu-compare:
	@test -n "$(A)" -a -n "$(B)" || { echo "vu-compare needs A=baseline and B=candidate"; exit 2; }
	tclsh flow/judge/compare.tcl $(if $(CONTROL),-control $(VU_BUILD)/runs/$(CONTROL)/figures.json) \
	  $(VU_BUILD)/runs/$(A)/figures.json $(VU_BUILD)/runs/$(B)/figures.json \
	  $(if $(NOISE),$(VU_BUILD)/runs/$(NOISE)/figures.json)

vu-ci:
	flow/vu/ci.sh

# every recorded result, from committed files: the start, then the four
# repair configurations of the baseline, the unedited rerun of the best, the
# tool's runs with and without trials and the placement bound of the
# baseline, VU_JOBS runs at a time, and last the scatter runs, which need a
# kept array. Detailed routing takes up to 12.1 GB a run, and four routers
# side by side were killed by the out-of-memory handler in 48 GB, so three
# run at a time. make -k goes on past a failed run, and the target still
# fails.
VU_CONFIGS := default margin treeonly rebuffer
VU_BASELINE := default
VU_JOBS ?= 3

.PHONY: vu-all vu-all-runs vu-noise vu-tool vu-tool-none vu-tool-sdp

# the scatter steps, of the tool's arrays and of its candidate datapaths on
# the start, run even when a run before them failed, and the target fails
# when either part did
vu-all: engine vu-start
	runs=0; scatter=0; probes=0; \
	$(MAKE) -k -j$(VU_JOBS) VU_ENGINE_BUILT=1 vu-all-runs || runs=$$?; \
	$(MAKE) -k -j$(VU_JOBS) VU_ENGINE_BUILT=1 vu-spread vu-scatter || scatter=$$?; \
	$(MAKE) -k -j$(VU_JOBS) VU_ENGINE_BUILT=1 vu-probes || probes=$$?; \
	echo "vu-all: runs exit $$runs, scatter exit $$scatter, probes exit $$probes"; \
	test $$runs -eq 0 -a $$scatter -eq 0 -a $$probes -eq 0

# the recorded probes: compaction and its control, the two launch probes, and
# the clock paths of the baseline and of every routed probe
VU_PROBES := compact-0.8 compact-1.0 launch-0.3 launch-nearest
.PHONY: vu-probes
vu-probes: vu-probe-0.8 vu-probe-1.0 vu-launch-0.3 vu-launch-nearest
	for run in $(VU_BASELINE) spread-east spread-west spread-north $(VU_PROBES); do \
	  $(MAKE) vu-clock-paths RUN=$$run || exit 1; \
	done

# the baseline and the tool's run first, so that they are read first
vu-all-runs: vu-run-$(VU_BASELINE) vu-tool-sdp vu-noise vu-tool-none \
  $(addprefix vu-run-,$(filter-out $(VU_BASELINE),$(VU_CONFIGS))) vu-tool vu-bound-baseline

vu-run-%:
	$(MAKE) vu-down RUN=$* CONFIG=$*
	$(MAKE) vu-judge RUN=$*

# the rerun must give the baseline's final DEF and netlist. Its databases
# are not compared: 5_1_grt.odb differed between every pair of otherwise
# equal runs recorded (vu-baseline-2.md), and in the release run every
# database from there on differed too, 5_2_route.odb in two internal lists
# that each held an entry once in one file and twice in the other, while the nets,
# guides, DEF and netlist were equal (release-1.0.md). compare then
# shows the noise, and its setup TNS bar is expected to miss (exit 1), not to
# fail (exit 2)
vu-run-rerun:
	$(MAKE) vu-down RUN=rerun CONFIG=$(VU_BASELINE)
	$(MAKE) vu-judge RUN=rerun

vu-noise: vu-run-$(VU_BASELINE) vu-run-rerun
	grep -E ' 6_final\.(def|v)$$' $(VU_BUILD)/runs/$(VU_BASELINE)/digests.sha256 >$(VU_BUILD)/runs/rerun/digests.base
	grep -E ' 6_final\.(def|v)$$' $(VU_BUILD)/runs/rerun/digests.sha256 >$(VU_BUILD)/runs/rerun/digests.rerun
	test $$(wc -l <$(VU_BUILD)/runs/rerun/digests.rerun) -eq 2
	diff $(VU_BUILD)/runs/rerun/digests.base $(VU_BUILD)/runs/rerun/digests.rerun
	tclsh flow/judge/compare.tcl $(VU_BUILD)/runs/$(VU_BASELINE)/figures.json \
	  $(VU_BUILD)/runs/rerun/figures.json || test $$? -eq 1

# sdp with no trial, then with the vu configuration, both on the baseline's
# downstream configuration; compare exits 1 on a missed bar, which is recorded
vu-tool-none:
	$(MAKE) vu-sdp RUN=sdp-none CONFIG=$(VU_BASELINE) SDP_CONFIG=flow/vu/sdp-none.cfg
	$(MAKE) vu-judge RUN=sdp-none

vu-tool-sdp:
	$(MAKE) vu-sdp RUN=sdp CONFIG=$(VU_BASELINE)
	$(MAKE) vu-judge RUN=sdp
	$(MAKE) vu-integrity RUN=sdp

vu-tool: vu-run-$(VU_BASELINE) vu-tool-sdp vu-run-rerun
	tclsh flow/judge/compare.tcl $(VU_BUILD)/runs/$(VU_BASELINE)/figures.json \
	  $(VU_BUILD)/runs/sdp/figures.json $(VU_BUILD)/runs/rerun/figures.json || test $$? -eq 1

vu-bound-baseline: vu-run-$(VU_BASELINE)
	$(MAKE) vu-bound RUN=$(VU_BASELINE)

# hand-off legalization. The legalized control is the start legalized once
# by the steps of the tool's hand-off (flow/common/legalize_start.tcl) and
# then taken through the baseline's flow without the guard. Those steps give
# the frozen start the same placement as the compaction probe's control
# (vu-probe-1.0), which needs the packed run's plan and is kept for its
# record. vu-sdp-legal is the tool with handoff_legalize 1; judge it with
# make vu-compare A=default B=sdp-legal NOISE=rerun CONTROL=legal-control
.PHONY: vu-legal-control vu-sdp-legal
LEGAL_CONTROL_ODB := $(VU_BUILD)/runs/legal-control/legal/3_3_place_gp_legal.odb
vu-legal-control:
	mkdir -p $(dir $(LEGAL_CONTROL_ODB))
	LEGAL_START_ODB=$(VU_START_ODB) LEGAL_OUT_ODB=$(LEGAL_CONTROL_ODB) \
	  openroad -no_init -no_splash -threads 1 -exit flow/common/legalize_start.tcl
	flow/vu/flow.sh down $(VU_BUILD)/runs/legal-control $(LEGAL_CONTROL_ODB) $(VU_START) $(VU_BASELINE)
	$(MAKE) vu-judge RUN=legal-control

vu-sdp-legal:
	$(MAKE) vu-sdp RUN=sdp-legal CONFIG=$(VU_BASELINE) SDP_CONFIG=flow/vu/sdp-legal.cfg
	$(MAKE) vu-judge RUN=sdp-legal
	$(MAKE) vu-integrity RUN=sdp-legal

# scatter: the tool's result with its arrays moved as a whole by one site
# east or west or one row north, each through the baseline's flow
SCATTER_east := 1 0
SCATTER_west := -1 0
SCATTER_north := 0 1

.PHONY: vu-scatter

vu-scatter: $(addprefix vu-scatter-,east west north)

vu-scatter-%:
	mkdir -p $(VU_BUILD)/runs/scatter-$*/shift
	SHIFT_IN=$(VU_BUILD)/runs/sdp/sdp/3_3_place_gp_sdp.odb \
	  SHIFT_OUT=$(VU_BUILD)/runs/scatter-$*/shift/3_3_place_gp_shift.odb \
	  SHIFT_SITES=$(word 1,$(SCATTER_$*)) SHIFT_ROWS=$(word 2,$(SCATTER_$*)) \
	  openroad -no_init -no_splash -exit flow/vu/shift.tcl
	flow/vu/flow.sh down $(VU_BUILD)/runs/scatter-$* $(VU_BUILD)/runs/scatter-$*/shift/3_3_place_gp_shift.odb \
	  $(VU_START) $(VU_BASELINE) tcl/sdp.tcl
	$(MAKE) vu-judge RUN=scatter-$*
	$(MAKE) vu-integrity RUN=scatter-$*

# the baseline's scatter while the tool keeps no array, so that its result is
# the start: the cells of the tool's candidate datapaths (SPREAD_PATHS of the
# plan of the vu-tool-sdp run, its product and accumulator lanes) moved as a
# whole by one site east or west or one row north on the start, left to the
# flow's legalization, routed through the baseline's flow and judged. The
# numbers are the third start's: product lanes 73 to 80 and accumulator lanes
# 83 to 90 of its plan (14 to 21 and 24 to 31 on the second start)
SPREAD_PATHS ?= 73 74 75 76 77 78 79 80 83 84 85 86 87 88 89 90

# vu-spread-legal-east and -west do the same, and legalize the shifted start
# once with the flow's detailed placement steps before the flow, as the
# compaction probe's control did
.PHONY: vu-spread

vu-spread: $(addprefix vu-spread-,east west north legal-east legal-west)

vu-spread-legal-%: SPREAD_LEGALIZE = 1
SPREAD_LEGALIZE ?= 0
vu-spread-%: SPREAD_SHIFT = $(SCATTER_$(patsubst legal-%,%,$*))
vu-spread-%:
	@test -f $(VU_BUILD)/runs/sdp/sdp/sdp/plan.txt || { echo "vu-spread needs the plan of the vu-tool-sdp run"; exit 2; }
	mkdir -p $(VU_BUILD)/runs/spread-$*/shift
	PROBE_ODB=$(VU_START_ODB) PROBE_PLAN=$(VU_BUILD)/runs/sdp/sdp/sdp/plan.txt \
	  PROBE_PATHS="$(SPREAD_PATHS)" PROBE_FACTOR=1 PROBE_SHIFT="$(SPREAD_SHIFT)" PROBE_LEGALIZE=$(SPREAD_LEGALIZE) \
	  PROBE_LIBS="$(PROBE_LIBS)" PROBE_SDC=flow/vu/func.sdc VU_FLOW=$(CURDIR)/flow/vu \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PROBE_OUT=$(VU_BUILD)/runs/spread-$*/shift/3_3_place_gp_spread.odb \
	  openroad -no_init -no_splash -threads 1 -exit flow/vu/compact_probe.tcl
	flow/vu/flow.sh down $(VU_BUILD)/runs/spread-$* $(VU_BUILD)/runs/spread-$*/shift/3_3_place_gp_spread.odb \
	  $(VU_START) $(VU_BASELINE)
	$(MAKE) vu-judge RUN=spread-$*

# placement bound of a routed and judged run: make vu-bound RUN=name [OUT=dir]
.PHONY: vu-bound vu-swing
vu-bound:
	@test -n "$(RUN)" || { echo "vu-bound needs RUN=name"; exit 2; }
	BOUND_RUN=$(VU_BUILD)/runs/$(RUN) BOUND_OUT=$(or $(OUT),$(VU_BUILD)/bound/$(RUN)) \
	  openroad -no_init -no_splash -threads 2 -exit flow/vu/bound.tcl

# clock paths of a routed and judged run: make vu-clock-paths RUN=name [OUT=dir]
.PHONY: vu-clock-paths
vu-clock-paths:
	@test -n "$(RUN)" || { echo "vu-clock-paths needs RUN=name"; exit 2; }
	CLOCK_RUN=$(VU_BUILD)/runs/$(RUN) CLOCK_OUT=$(or $(OUT),$(VU_BUILD)/clock/$(RUN)) \
	  openroad -no_init -no_splash -threads 2 -exit flow/vu/clock_paths.tcl

# TNS change of a candidate run against the baseline, split by stage and
# factor, with the flow of the commit that made both runs:
# make vu-swing A=baseline B=candidate REV=commit [OUT=dir]
vu-swing:
	@test -n "$(A)" -a -n "$(B)" -a -n "$(REV)" || { echo "vu-swing needs A=baseline, B=candidate and REV=commit"; exit 2; }
	flow/vu/swing.sh $(or $(OUT),$(VU_BUILD)/swing/$(B)) $(VU_BUILD)/runs/$(A) $(VU_BUILD)/runs/$(B) $(REV)

# compaction probe: the cells of the datapaths PROBE_PATHS of the packed run's
# plan (its accumulator lanes, 83 to 90 on the third start and 24 to 31 on the
# second) pulled in about their median centre by the factor, the whole design
# made legal by the flow's detailed placement, then routed through the
# baseline's flow and judged; make vu-probe-0.8, and vu-probe-1.0 for the
# control that moves nothing
PROBE_PATHS ?= 83 84 85 86 87 88 89 90
# the slow corner's libraries as sdp.cfg names them; the shell expands FLOW_HOME
PROBE_LIBS = $(shell sed -n 's/^corner slow slow //p' flow/vu/sdp.cfg)

# the packed run is made once, ahead of the probes, which would otherwise
# write its folder side by side
.PHONY: vu-probe-% vu-packed-route
vu-packed-route: $(VU_ENGINE)
	NUM_CORES=3 flow/vu/flow.sh sdp $(VU_BUILD)/runs/sdp-packed-route $(VU_START_ODB) flow/vu/sdp-packed-route.cfg

vu-probe-%: vu-packed-route
	mkdir -p $(VU_BUILD)/probe
	PROBE_ODB=$(VU_START_ODB) PROBE_PLAN=$(VU_BUILD)/runs/sdp-packed-route/sdp/sdp/plan.txt \
	  PROBE_PATHS="$(if $(filter 1.0,$*),none,$(PROBE_PATHS))" PROBE_FACTOR=$* PROBE_LIBS="$(PROBE_LIBS)" \
	  PROBE_SDC=flow/vu/func.sdc VU_FLOW=$(CURDIR)/flow/vu PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  PROBE_OUT=$(VU_BUILD)/probe/compact-$*.odb \
	  openroad -no_init -no_splash -threads 1 -exit flow/vu/compact_probe.tcl
	flow/vu/flow.sh down $(VU_BUILD)/runs/compact-$* $(VU_BUILD)/probe/compact-$*.odb $(VU_START) $(VU_BASELINE)
	$(MAKE) vu-judge RUN=compact-$*

# clock probe: the launch registers of the product datapaths of the tool's
# plan gathered at their capture registers (flow/vu/launch_probe.tcl), left to
# the flow's legalization, routed through the baseline's flow and judged;
# make vu-launch-0.3 for a launch spread of 0.3 about the capture centre
# (73 to 80 on the third start, 14 to 21 on the second)
LAUNCH_PATHS ?= 73 74 75 76 77 78 79 80

# make vu-launch-nearest moves each launch register onto its nearest capture
# register instead
.PHONY: vu-launch-% vu-launch-nearest
vu-launch-nearest:
	$(MAKE) vu-launch-1 LAUNCH_RUN=launch-nearest LAUNCH_TARGET=nearest

LAUNCH_TARGET ?= centre
vu-launch-%: LAUNCH_RUN ?= launch-$*
vu-launch-%:
	@test -f $(VU_BUILD)/runs/sdp/sdp/sdp/plan.txt || { echo "vu-launch needs the plan of the vu-tool-sdp run"; exit 2; }
	mkdir -p $(VU_BUILD)/runs/$(LAUNCH_RUN)/shift
	PROBE_ODB=$(VU_START_ODB) PROBE_PLAN=$(VU_BUILD)/runs/sdp/sdp/sdp/plan.txt \
	  PROBE_PATHS="$(LAUNCH_PATHS)" PROBE_FACTOR=$* PROBE_TARGET=$(LAUNCH_TARGET) PROBE_LIBS="$(PROBE_LIBS)" \
	  PROBE_SDC=flow/vu/func.sdc VU_FLOW=$(CURDIR)/flow/vu PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  PROBE_OUT=$(VU_BUILD)/runs/$(LAUNCH_RUN)/shift/3_3_place_gp_launch.odb \
	  openroad -no_init -no_splash -threads 1 -exit flow/vu/launch_probe.tcl
	flow/vu/flow.sh down $(VU_BUILD)/runs/$(LAUNCH_RUN) $(VU_BUILD)/runs/$(LAUNCH_RUN)/shift/3_3_place_gp_launch.odb \
	  $(VU_START) $(VU_BASELINE)
	$(MAKE) vu-judge RUN=$(LAUNCH_RUN)
