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
	$(LSU_DOWN) $(LSU_BUILD)/runs/$(RUN) $(or $(START),$(LSU_START_ODB)) $(LSU_START) $(CONFIG) $(GUARD)

# sdp on the frozen start, then the downstream flow with the guard, in the
# netlist's own repair configuration unless CONFIG names another:
# make lsu-sdp RUN=name [CONFIG=name] [SDP_CONFIG=file]
LSU_SDP_CONFIG := $(if $(filter command line,$(origin SDP_CONFIG)),$(SDP_CONFIG),flow/lsu/sdp.cfg)
LSU_ENGINE := $(if $(LSU_ENGINE_BUILT),,engine)
lsu-sdp: $(LSU_ENGINE)
	@test -n "$(RUN)" || { echo "lsu-sdp needs RUN=name"; exit 2; }
	@test -n "$(or $(CONFIG),$(LSU_REPAIR))" || { echo "lsu-sdp: no CONFIG and no LSU_REPAIR in flow/lsu/$(NETLIST)/measure.mk"; exit 2; }
	$(LSU_FLOW_ENV) flow/lsu/flow.sh sdp $(LSU_BUILD)/runs/$(RUN) $(LSU_START_ODB) $(LSU_SDP_CONFIG)
	$(LSU_DOWN) $(LSU_BUILD)/runs/$(RUN) $(LSU_BUILD)/runs/$(RUN)/sdp/3_3_place_gp_sdp.odb \
	  $(LSU_START) $(or $(CONFIG),$(LSU_REPAIR)) tcl/sdp.tcl

# at most LSU_JUDGE_SLOTS judges at once across both netlists and every make
# (a judge holds about 4 GB in its DRC check and up to 10 GB in its first
# minutes, while its routing check runs; with four judges starting together
# beside two more judges and two routes, the kernel killed two routing
# checks), each holding a lock on one slot file under build/judge-slots
LSU_JUDGE_SLOTS ?= 4

# at most LSU_ROUTE_SLOTS downstream flows at once across both netlists and
# every make (each takes about 3 GB and four threads), each holding a lock on
# one slot file under build/route-slots while it runs. make's own job count
# can then stay high, so that a run waiting for a judge slot holds back no
# route.
LSU_ROUTE_SLOTS ?= 7

# flows and judges together hold at most LSU_RUN_SLOTS slots of build/run-slots,
# so that judges take the places of the routes as these end: in the release
# run at ab6be15, with three judge slots and four routes left the machine
# stood at a load of 11 to 14 on its 15 cores while judges waited
LSU_RUN_SLOTS ?= 8

# $(call LSU_SLOT,KIND,COUNT,FD) waits for a slot of build/KIND-slots and keeps
# it on file descriptor FD for the rest of the recipe line; a flow or judge
# takes its own kind's slot first and then a shared one, on 9 and 8
LSU_SLOT = mkdir -p build/$(1)-slots; while :; do for slot in $$(seq 1 $(2)); do exec $(3)>build/$(1)-slots/$$slot; if flock -n $(3); then break 2; fi; done; sleep 30; done
LSU_DOWN = $(call LSU_SLOT,route,$(LSU_ROUTE_SLOTS),9); $(call LSU_SLOT,run,$(LSU_RUN_SLOTS),8); $(LSU_FLOW_ENV) flow/lsu/flow.sh down

# a judged run is judged again only when its final databases, the judge's
# scripts, the constraints, the sign-off files or sign-off itself change:
# the stamp holds the digest of all of these, written once figures.json is.
# A check whose tool was killed (sign-off's log says "exited with -9" for the
# kernel's kill for want of memory) is no verdict: the judge fails, and the
# next lsu-judge runs only the killed checks again (the judge's JUDGE_REDO),
# as does REDO="check ..." by hand. A judge that finds an SRAM's read data
# over its load limit (flow/lsu/dout_load.tcl) ends with status 3: the run
# is judged, its stamp says "missed", and lsu-judge fails on it until it is
# judged again
LSU_JUDGE_INPUTS := flow/judge/judge.tcl flow/judge/timing.tcl flow/lsu/judge.tcl flow/lsu/in_ps.tcl flow/lsu/dout_load.tcl \
  flow/lsu/func.sdc flow/lsu/common.sdc flow/lsu/ports.sdc signoff/lsu.toml \
  $(if $(filter first,$(NETLIST)),flow/lsu/design.json signoff/lsu.limits.toml,flow/lsu/design-$(NETLIST).json signoff/lsu-$(NETLIST).limits.toml)
LSU_MISSED = SRAM read data over 0.064 pF: dout_over in $(LSU_BUILD)/runs/$(RUN)/figures.json
LSU_KILLED = $$(for check in placement routing drc timing equiv; do \
  grep -qs 'exited with -[0-9]' $(LSU_BUILD)/runs/$(RUN)/judge/$$check.log && echo $$check; done | xargs)
lsu-judge:
	@test -n "$(RUN)" || { echo "lsu-judge needs RUN=name"; exit 2; }
	@test -f $(LSU_BUILD)/runs/$(RUN)/digests.sha256 || { echo "lsu-judge: $(RUN) is not routed"; exit 2; }
	@key=$$( { cat $(LSU_BUILD)/runs/$(RUN)/digests.sha256; sha256sum $(LSU_JUDGE_INPUTS); \
	  signoff --version 2>&1 | head -1; } | sha256sum | cut -d' ' -f1); \
	stamp=$(LSU_BUILD)/runs/$(RUN)/judge.stamp; \
	redo=""; \
	if [ -f $$stamp ] && [ "$$(head -n 1 $$stamp)" = "$$key" ] && [ -f $(LSU_BUILD)/runs/$(RUN)/figures.json ]; then \
	  redo="$(REDO)"; [ -n "$$redo" ] || redo="$(LSU_KILLED)"; \
	  if [ -z "$$redo" ] && grep -qx missed $$stamp; then echo "lsu-judge $(RUN): up to date, $(LSU_MISSED)"; exit 1; fi; \
	  if [ -z "$$redo" ]; then echo "lsu-judge $(RUN): up to date"; exit 0; fi; \
	elif [ -n "$(REDO)" ]; then echo "lsu-judge: REDO needs a run judged with the present inputs, and $(RUN) is not"; exit 2; fi; \
	rm -f $$stamp; \
	$(call LSU_SLOT,judge,$(LSU_JUDGE_SLOTS),9); \
	echo "lsu-judge $(RUN): judge slot $$slot of $(LSU_JUDGE_SLOTS)$${redo:+, checks again: $$redo}"; \
	$(call LSU_SLOT,run,$(LSU_RUN_SLOTS),8); \
	JUDGE_REDO="$$redo" JUDGE_LOADS=flow/lsu/dout_load.tcl LSU_BUILD=$(LSU_BUILD) LSU_NETLIST=$(NETLIST) \
	  tclsh flow/lsu/judge.tcl $(RUN); status=$$?; \
	case $$status in 0) echo $$key >$$stamp ;; 3) printf '%s\nmissed\n' $$key >$$stamp ;; *) exit 1 ;; esac; \
	killed="$(LSU_KILLED)"; \
	if [ -n "$$killed" ]; then echo "lsu-judge $(RUN): killed, so no verdict: $$killed (the next lsu-judge runs these again)"; exit 1; fi; \
	if [ $$status -eq 3 ]; then echo "lsu-judge $(RUN): $(LSU_MISSED)"; exit 1; fi

# make lsu-compare A=baseline B=candidate [NOISE=rerun] [CONTROL=legalized control]
lsu-compare:
	@test -n "$(A)" -a -n "$(B)" || { echo "lsu-compare needs A=baseline and B=candidate"; exit 2; }
	tclsh flow/lsu/compare.tcl $(if $(CONTROL),-control $(LSU_BUILD)/runs/$(CONTROL)/figures.json) \
	  $(LSU_BUILD)/runs/$(A)/figures.json $(LSU_BUILD)/runs/$(B)/figures.json \
	  $(if $(NOISE),$(LSU_BUILD)/runs/$(NOISE)/figures.json)

# the tool with nothing selected (sdp-none.cfg: no trial): the database it
# writes must be the start's, byte for byte (R23); nothing is routed, since
# its input to the downstream flow is the start itself
.PHONY: lsu-tool-none
lsu-tool-none: $(LSU_ENGINE)
	$(LSU_FLOW_ENV) flow/lsu/flow.sh sdp $(LSU_BUILD)/runs/sdp-none $(LSU_START_ODB) flow/lsu/sdp-none.cfg
	(cd $(dir $(LSU_START_ODB)) && sha256sum 3_3_place_gp.odb | cut -d' ' -f1) >$(LSU_BUILD)/runs/sdp-none/start.digest
	(cd $(LSU_BUILD)/runs/sdp-none/sdp && sha256sum 3_3_place_gp_sdp.odb | cut -d' ' -f1) >$(LSU_BUILD)/runs/sdp-none/sdp.digest
	diff $(LSU_BUILD)/runs/sdp-none/start.digest $(LSU_BUILD)/runs/sdp-none/sdp.digest
	@echo "lsu-tool-none: the tool's database equals the start ($$(cat $(LSU_BUILD)/runs/sdp-none/sdp.digest))"

# the legalized control: the start legalized once by the steps of the tool's
# hand-off legalization (flow/common/legalize_start.tcl), then the netlist's
# repair configuration without the guard (R23)
.PHONY: lsu-legal-control lsu-sdp-legal lsu-integrity
LSU_LEGAL_ODB := $(LSU_BUILD)/runs/legal-control/legal/3_3_place_gp_legal.odb
lsu-legal-control:
	@test -n "$(or $(CONFIG),$(LSU_REPAIR))" || { echo "lsu-legal-control: no CONFIG and no LSU_REPAIR"; exit 2; }
	mkdir -p $(dir $(LSU_LEGAL_ODB))
	LEGAL_START_ODB=$(LSU_START_ODB) LEGAL_OUT_ODB=$(LSU_LEGAL_ODB) \
	  openroad -no_init -no_splash -threads 1 -exit flow/common/legalize_start.tcl \
	  >$(dir $(LSU_LEGAL_ODB))legalize.log 2>&1 || { tail -n 20 $(dir $(LSU_LEGAL_ODB))legalize.log; exit 1; }
	grep '^legalize_start:' $(dir $(LSU_LEGAL_ODB))legalize.log
	$(LSU_DOWN) $(LSU_BUILD)/runs/legal-control $(LSU_LEGAL_ODB) $(LSU_START) \
	  $(or $(CONFIG),$(LSU_REPAIR))
	$(MAKE) lsu-judge RUN=legal-control

# the tool with handoff_legalize 1, on the netlist's repair configuration
lsu-sdp-legal:
	$(MAKE) lsu-sdp RUN=sdp-legal SDP_CONFIG=flow/lsu/sdp-legal.cfg
	$(MAKE) lsu-judge RUN=sdp-legal
	$(MAKE) lsu-integrity RUN=sdp-legal

# share of array cells on their planned sites after detailed placement,
# global routing and detailed routing: make lsu-integrity RUN=name
lsu-integrity:
	@test -n "$(RUN)" || { echo "lsu-integrity needs RUN=name"; exit 2; }
	INTEGRITY_RESULTS=results/ihp-sg13g2/lsu/base flow/vu/integrity.sh $(LSU_BUILD)/runs/$(RUN)

# the tool's run with the default setting, judged, with its integrity; its
# first step, the tool itself, is a target of its own, so that the scatter
# or spread runs of lsu-all can start once the tool's report is written
.PHONY: lsu-tool-sdp lsu-tool-sdp-step
lsu-tool-sdp-step: $(LSU_ENGINE)
	$(LSU_FLOW_ENV) flow/lsu/flow.sh sdp $(LSU_BUILD)/runs/sdp $(LSU_START_ODB) flow/lsu/sdp.cfg

lsu-tool-sdp: lsu-tool-sdp-step
	$(MAKE) lsu-sdp RUN=sdp
	$(MAKE) lsu-judge RUN=sdp
	$(MAKE) lsu-integrity RUN=sdp

# scatter: the tool's result with its arrays moved as a whole by one site
# east or west or one row north, each through the netlist's repair
# configuration with the guard
LSU_SCATTER_east := 1 0
LSU_SCATTER_west := -1 0
LSU_SCATTER_north := 0 1
.PHONY: lsu-scatter
lsu-scatter: $(addprefix lsu-scatter-,east west north)
lsu-scatter-%:
	mkdir -p $(LSU_BUILD)/runs/scatter-$*/shift
	SHIFT_IN=$(LSU_BUILD)/runs/sdp/sdp/3_3_place_gp_sdp.odb \
	  SHIFT_OUT=$(LSU_BUILD)/runs/scatter-$*/shift/3_3_place_gp_shift.odb \
	  SHIFT_SITES=$(word 1,$(LSU_SCATTER_$*)) SHIFT_ROWS=$(word 2,$(LSU_SCATTER_$*)) \
	  openroad -no_init -no_splash -exit flow/vu/shift.tcl
	$(LSU_DOWN) $(LSU_BUILD)/runs/scatter-$* \
	  $(LSU_BUILD)/runs/scatter-$*/shift/3_3_place_gp_shift.odb $(LSU_START) $(LSU_REPAIR) tcl/sdp.tcl
	$(MAKE) lsu-judge RUN=scatter-$*
	$(MAKE) lsu-integrity RUN=scatter-$*

# the unedited rerun of the baseline: its final DEF and netlist must equal the
# baseline's; compare then shows the noise (exit 1 on its missed bar is kept)
.PHONY: lsu-noise
lsu-noise:
	$(MAKE) lsu-down RUN=rerun CONFIG=$(LSU_REPAIR)
	$(MAKE) lsu-judge RUN=rerun
	grep -E ' 6_final\.(def|v)$$' $(LSU_BUILD)/runs/$(LSU_REPAIR)/digests.sha256 >$(LSU_BUILD)/runs/rerun/digests.base
	grep -E ' 6_final\.(def|v)$$' $(LSU_BUILD)/runs/rerun/digests.sha256 >$(LSU_BUILD)/runs/rerun/digests.rerun
	test $$(wc -l <$(LSU_BUILD)/runs/rerun/digests.rerun) -eq 2
	diff $(LSU_BUILD)/runs/rerun/digests.base $(LSU_BUILD)/runs/rerun/digests.rerun
	tclsh flow/lsu/compare.tcl $(LSU_BUILD)/runs/$(LSU_REPAIR)/figures.json \
	  $(LSU_BUILD)/runs/rerun/figures.json || test $$? -eq 1

# every recorded result of a netlist from committed files: the start, the
# four repair configurations, the unedited rerun of the chosen one, the
# tool with nothing selected, the legalized control, the tool's run, the
# placement bound of the chosen configuration, and the scatter runs where
# the tool kept an array, or else the spread runs, which stand for the
# scatter while the tool keeps no array. make -k goes on past a failed run, and the target still fails.
# The drop also runs drtantenna, since its default run stopped in global
# routing (runs/lsu-drop.md). lsu-all takes both netlists side by side and
# then the refusal of the first change list on the drop's start. A run whose
# stages and judge are up to date is not made again.
LSU_CONFIGS := default margin rebuffer treeonly $(if $(filter drop,$(NETLIST)),drtantenna)
LSU_JOBS ?= 12
.PHONY: lsu-all lsu-netlist lsu-all-runs lsu-run-% lsu-rerun lsu-followers
lsu-all: engine
	status=0; \
	$(MAKE) -k -j2 lsu-netlist-first lsu-netlist-drop || status=1; \
	$(MAKE) lsu-drop-refusal || status=1; \
	exit $$status

# the two netlists side by side, each with its own LSU_JOBS; every run of a
# netlist is one job, and the route and judge slots, not the job count, bound
# how many flows and judges run at once
lsu-netlist-%:
	$(MAKE) lsu-netlist NETLIST=$*

lsu-netlist: lsu-start
	$(MAKE) -k -j$(LSU_JOBS) LSU_ENGINE_BUILT=1 lsu-all-runs

lsu-all-runs: $(addprefix lsu-run-,$(LSU_CONFIGS)) lsu-tool-none lsu-legal-control lsu-tool-sdp lsu-rerun lsu-followers
	$(MAKE) lsu-noise
	$(MAKE) lsu-bound RUN=$(LSU_REPAIR)

# the rerun routed and judged beside the other runs; lsu-noise then finds it
# up to date and compares
lsu-rerun:
	$(MAKE) lsu-down RUN=rerun CONFIG=$(LSU_REPAIR)
	$(MAKE) lsu-judge RUN=rerun

# once the tool's report is written: its scatter where it kept an array, or
# else the spread runs
lsu-followers: lsu-tool-sdp-step
	if sed -n '/^arrays/,/^$$/p' $(LSU_REPORT) 2>/dev/null | awk '$$4 == "kept" { found = 1 } END { exit !found }'; then \
	  echo "lsu-netlist: the tool kept an array, so its scatter is made"; \
	  $(MAKE) -k LSU_ENGINE_BUILT=1 lsu-scatter; \
	else \
	  echo "lsu-netlist: the tool kept no array (or its report is missing), so the spread runs stand for its scatter"; \
	  $(MAKE) -k LSU_ENGINE_BUILT=1 lsu-spread; \
	fi

lsu-run-%:
	$(MAKE) lsu-down RUN=$* CONFIG=$*
	$(MAKE) lsu-judge RUN=$*

# scatter while the tool keeps no array, so that its result is the start:
# the cells of every candidate datapath of the tool's run (those with a
# slack in its report) moved as a whole by one site east or west or one row
# north on the start, left to the flow's legalization, and routed through
# the netlist's repair configuration
LSU_REPORT := $(LSU_BUILD)/runs/sdp/sdp/sdp/report.txt
.PHONY: lsu-spread
lsu-spread: $(addprefix lsu-spread-,east west north legal-east legal-west)

# lsu-spread-legal-east and -west legalize the shifted start once by the
# steps of the tool's hand-off legalization before the flow, as samples of
# the setting on
lsu-spread-legal-%: LSU_SPREAD_LEGALIZE = 2
LSU_SPREAD_LEGALIZE ?= 0
lsu-spread-%: LSU_SPREAD_SHIFT = $(LSU_SCATTER_$(patsubst legal-%,%,$*))
lsu-spread-%:
	@test -f $(LSU_REPORT) || { echo "lsu-spread needs the report of the lsu-tool-sdp run"; exit 2; }
	mkdir -p $(LSU_BUILD)/runs/spread-$*/shift
	paths=$$(sed -n '/^datapaths/,/^$$/p' $(LSU_REPORT) | awk 'NR > 2 && NF >= 7 && $$7 != "-" { print $$1 }' | tr '\n' ' '); \
	test -n "$$paths" || { echo "lsu-spread: no candidate datapath in $(LSU_REPORT)"; exit 2; }; \
	echo "lsu-spread-$*: datapaths $$paths"; \
	PROBE_ODB=$(LSU_START_ODB) PROBE_PLAN=$(LSU_BUILD)/runs/sdp/sdp/sdp/plan.txt \
	  PROBE_PATHS="$$paths" PROBE_FACTOR=1 PROBE_SHIFT="$(LSU_SPREAD_SHIFT)" PROBE_LEGALIZE=$(LSU_SPREAD_LEGALIZE) \
	  PROBE_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(LSU_BUILD)/runs/sdp/views/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib" \
	  PROBE_SDC=flow/lsu/func.sdc VU_FLOW=$(CURDIR)/flow/lsu \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 PROBE_OUT=$(LSU_BUILD)/runs/spread-$*/shift/3_3_place_gp_spread.odb \
	  openroad -no_init -no_splash -threads 1 -exit flow/vu/compact_probe.tcl \
	  >$(LSU_BUILD)/runs/spread-$*/shift/spread.log 2>&1 || { tail -n 20 $(LSU_BUILD)/runs/spread-$*/shift/spread.log; exit 1; }
	$(LSU_DOWN) $(LSU_BUILD)/runs/spread-$* \
	  $(LSU_BUILD)/runs/spread-$*/shift/3_3_place_gp_spread.odb $(LSU_START) $(LSU_REPAIR)
	$(MAKE) lsu-judge RUN=spread-$*

# the first netlist's change list replayed on the drop's start must be
# refused with SDP-008 and leave the database as it was
LSU_FIRST_BUILD ?= build/lsu-first
LSU_DROP_BUILD ?= build/lsu-drop
.PHONY: lsu-drop-refusal
lsu-drop-refusal:
	REFUSE_ODB=$(LSU_DROP_BUILD)/start/results/ihp-sg13g2/lsu/base/3_3_place_gp.odb \
	  REFUSE_CHANGES=$(LSU_FIRST_BUILD)/runs/sdp/sdp/sdp/changes.tcl \
	  openroad -no_init -no_splash -threads 1 -exit flow/common/refuse.tcl >$(LSU_DROP_BUILD)/refusal.log 2>&1; \
	  status=$$?; grep '^refuse:' $(LSU_DROP_BUILD)/refusal.log; exit $$status

# placement bound of a routed and judged run: make lsu-bound RUN=name [OUT=dir]
.PHONY: lsu-bound
lsu-bound:
	@test -n "$(RUN)" || { echo "lsu-bound needs RUN=name"; exit 2; }
	LSU_NETLIST=$(NETLIST) flow/lsu/bound.sh $(LSU_BUILD)/runs/$(RUN) $(or $(OUT),$(LSU_BUILD)/bound/$(RUN))
