VU_BUILD := build/vu
VU_START := $(VU_BUILD)/start
VU_START_ODB := $(VU_START)/results/asap7/vu/base/3_3_place_gp.odb

.PHONY: vu-start vu-down vu-judge vu-compare vu-ci

# frozen start: synthesis, floorplan and global placement
vu-start:
	flow/vu/flow.sh start $(VU_START)
	flow/vu/flow.sh figures $(VU_START)

# stock downstream flow from a start database: make vu-down RUN=name CONFIG=name [START=odb] [GUARD=tcl]
vu-down:
	@test -n "$(RUN)" -a -n "$(CONFIG)" || { echo "vu-down needs RUN=name and CONFIG=name"; exit 2; }
	flow/vu/flow.sh down $(VU_BUILD)/runs/$(RUN) $(or $(START),$(VU_START_ODB)) $(VU_START) $(CONFIG) $(GUARD)

vu-judge:
	@test -n "$(RUN)" || { echo "vu-judge needs RUN=name"; exit 2; }
	tclsh flow/judge/judge.tcl $(RUN)

vu-compare:
	@test -n "$(A)" -a -n "$(B)" || { echo "vu-compare needs A=baseline and B=candidate"; exit 2; }
	tclsh flow/judge/compare.tcl $(VU_BUILD)/runs/$(A)/figures.json $(VU_BUILD)/runs/$(B)/figures.json \
	  $(if $(NOISE),$(VU_BUILD)/runs/$(NOISE)/figures.json)

vu-ci:
	flow/vu/ci.sh
