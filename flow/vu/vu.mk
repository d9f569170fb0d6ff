# the second start at a 1250 ps core clock; the first start and the 1150 ps build of the second stay in build/vu and build/vu2
VU_BUILD := build/vu3
export VU_BUILD
VU_START := $(VU_BUILD)/start
VU_START_ODB := $(VU_START)/results/asap7/vu/base/3_3_place_gp.odb

.PHONY: vu-start vu-down vu-sdp vu-integrity vu-judge vu-compare vu-ci

# frozen start: synthesis, floorplan and global placement
vu-start:
	flow/vu/flow.sh start $(VU_START)
	flow/vu/flow.sh figures $(VU_START)

# stock downstream flow from a start database: make vu-down RUN=name CONFIG=name [START=odb] [GUARD=tcl]
vu-down:
	@test -n "$(RUN)" -a -n "$(CONFIG)" || { echo "vu-down needs RUN=name and CONFIG=name"; exit 2; }
	flow/vu/flow.sh down $(VU_BUILD)/runs/$(RUN) $(or $(START),$(VU_START_ODB)) $(VU_START) $(CONFIG) $(GUARD)

# sdp on the frozen start, then the stock downstream flow with the guard:
# make vu-sdp RUN=name CONFIG=name [SDP_CONFIG=file]
SDP_CONFIG ?= flow/vu/sdp.cfg
vu-sdp: engine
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

vu-compare:
	@test -n "$(A)" -a -n "$(B)" || { echo "vu-compare needs A=baseline and B=candidate"; exit 2; }
	tclsh flow/judge/compare.tcl $(VU_BUILD)/runs/$(A)/figures.json $(VU_BUILD)/runs/$(B)/figures.json \
	  $(if $(NOISE),$(VU_BUILD)/runs/$(NOISE)/figures.json)

vu-ci:
	flow/vu/ci.sh

# every recorded result, from committed files: the start, the four repair
# configurations of the baseline, two at a time, the unedited rerun of the
# best, the tool's runs with and without trials, the placement bound of the
# baseline and the scatter runs
VU_CONFIGS := default margin treeonly rebuffer
VU_BASELINE := default

.PHONY: vu-all vu-noise vu-tool

vu-all: vu-start
	$(MAKE) -j2 $(addprefix vu-run-,$(VU_CONFIGS))
	$(MAKE) vu-noise
	$(MAKE) vu-tool
	$(MAKE) vu-bound RUN=$(VU_BASELINE)
	$(MAKE) -j2 vu-scatter

vu-run-%:
	$(MAKE) vu-down RUN=$* CONFIG=$*
	$(MAKE) vu-judge RUN=$*

# the rerun must give the baseline's digests; compare then shows the noise,
# and its setup TNS bar is expected to miss (exit 1), not to fail (exit 2)
vu-noise:
	$(MAKE) vu-down RUN=rerun CONFIG=$(VU_BASELINE)
	$(MAKE) vu-judge RUN=rerun
	diff $(VU_BUILD)/runs/$(VU_BASELINE)/digests.sha256 $(VU_BUILD)/runs/rerun/digests.sha256
	tclsh flow/judge/compare.tcl $(VU_BUILD)/runs/$(VU_BASELINE)/figures.json \
	  $(VU_BUILD)/runs/rerun/figures.json || test $$? -eq 1

# sdp with no trial, then with the vu configuration, both on the baseline's
# downstream configuration; compare exits 1 on a missed bar, which is recorded
vu-tool:
	$(MAKE) vu-sdp RUN=sdp-none CONFIG=$(VU_BASELINE) SDP_CONFIG=flow/vu/sdp-none.cfg
	$(MAKE) vu-judge RUN=sdp-none
	$(MAKE) vu-sdp RUN=sdp CONFIG=$(VU_BASELINE)
	$(MAKE) vu-judge RUN=sdp
	$(MAKE) vu-integrity RUN=sdp
	tclsh flow/judge/compare.tcl $(VU_BUILD)/runs/$(VU_BASELINE)/figures.json \
	  $(VU_BUILD)/runs/sdp/figures.json $(VU_BUILD)/runs/rerun/figures.json || test $$? -eq 1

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

# placement bound of a routed and judged run: make vu-bound RUN=name [OUT=dir]
.PHONY: vu-bound vu-swing
vu-bound:
	@test -n "$(RUN)" || { echo "vu-bound needs RUN=name"; exit 2; }
	BOUND_RUN=$(VU_BUILD)/runs/$(RUN) BOUND_OUT=$(or $(OUT),$(VU_BUILD)/bound/$(RUN)) \
	  openroad -no_init -no_splash -threads 2 -exit flow/vu/bound.tcl

# TNS change of a candidate run against the baseline, split by stage and
# factor, with the flow of the commit that made both runs:
# make vu-swing A=baseline B=candidate REV=commit [OUT=dir]
vu-swing:
	@test -n "$(A)" -a -n "$(B)" -a -n "$(REV)" || { echo "vu-swing needs A=baseline, B=candidate and REV=commit"; exit 2; }
	flow/vu/swing.sh $(or $(OUT),$(VU_BUILD)/swing/$(B)) $(VU_BUILD)/runs/$(A) $(VU_BUILD)/runs/$(B) $(REV)
