MODEL_BUILD := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

# run: source, expected outcome, constants changed from the source's values
MODEL_msg := lsu_msg pass
MODEL_msg-guard-off := lsu_msg data DRAIN_GUARD=0
MODEL_msg-youngest-only := lsu_msg data BUG_YOUNGEST_ONLY=1
MODEL_msg-no-older-mask := lsu_msg data BUG_NO_OLDER_MASK=1
MODEL_msg-drain-youngest := lsu_msg order BUG_DRAIN_YOUNGEST=1
MODEL_msg-load-waits-drain := lsu_msg live BUG_LOAD_WAITS_DRAIN=1

MODEL_pipe1 := lsu_pipe pass FWD_STAGE=1
MODEL_pipe2 := lsu_pipe pass FWD_STAGE=2
MODEL_pipe1-guard-off := lsu_pipe data FWD_STAGE=1 DRAIN_GUARD=0
MODEL_pipe2-guard-off := lsu_pipe data FWD_STAGE=2 DRAIN_GUARD=0
MODEL_pipe1-youngest-only := lsu_pipe data FWD_STAGE=1 BUG_YOUNGEST_ONLY=1
MODEL_pipe2-youngest-only := lsu_pipe data FWD_STAGE=2 BUG_YOUNGEST_ONLY=1
MODEL_pipe1-no-older-mask := lsu_pipe data FWD_STAGE=1 BUG_NO_OLDER_MASK=1
MODEL_pipe2-no-older-mask := lsu_pipe data FWD_STAGE=2 BUG_NO_OLDER_MASK=1
MODEL_pipe1-no-load-stall := lsu_pipe data FWD_STAGE=1 BUG_NO_LOAD_STALL=1
MODEL_pipe2-no-load-stall := lsu_pipe pass FWD_STAGE=2 BUG_NO_LOAD_STALL=1
MODEL_pipe1-drain-youngest := lsu_pipe order FWD_STAGE=1 BUG_DRAIN_YOUNGEST=1
MODEL_pipe2-drain-youngest := lsu_pipe order FWD_STAGE=2 BUG_DRAIN_YOUNGEST=1
MODEL_pipe1-fixed-priority := lsu_pipe wait FWD_STAGE=1 BUG_FIXED_PRIORITY=1
MODEL_pipe2-fixed-priority := lsu_pipe wait FWD_STAGE=2 BUG_FIXED_PRIORITY=1

MODEL_RUNS := $(patsubst MODEL_%,%,$(filter MODEL_msg% MODEL_pipe%,$(.VARIABLES)))

# the message model ends in an idle state once its requests are used up, so
# rumur's deadlock check is off there and its liveness properties cover progress
MODEL_RUMUR_lsu_msg := --deadlock-detection off
MODEL_RUMUR_lsu_pipe :=

MODEL_MESSAGE_data := load byte differs from the youngest older store
MODEL_MESSAGE_order := ahead of an older store to its word
MODEL_MESSAGE_wait := granted within LANES cycles
MODEL_MESSAGE_live := liveness property .* violated

.PHONY: model

model: $(foreach run,$(sort $(MODEL_RUNS)),$(MODEL_BUILD)/$(run).result)
	@printf '%-28s %-12s %12s %12s %8s\n' run result states rules seconds
	@cat $^

$(MODEL_BUILD)/%.result: model/lsu_msg.m model/lsu_pipe.m model/model.mk
	@mkdir -p $(MODEL_BUILD)
	@set -- $(MODEL_$*); source=$$1; expect=$$2; shift 2; \
	test -n "$$source" || { echo "$*: no such model run"; exit 1; }; \
	model=$(MODEL_BUILD)/$*.m; \
	cp model/$$source.m $$model; \
	for setting in "$$@"; do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$name: [0-9]*;/  $$name: $$value;/" $$model; \
	  grep -q "^  $$name: $$value;" $$model || { echo "$*: $$source has no constant $$name"; exit 1; }; \
	done; \
	case $$source in \
	  lsu_msg) flags="$(MODEL_RUMUR_lsu_msg)";; \
	  *) flags="$(MODEL_RUMUR_lsu_pipe)";; \
	esac; \
	rumur --threads $(MODEL_THREADS) $$flags --output $(MODEL_BUILD)/$*.c $$model || exit 1; \
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread || exit 1; \
	start=$$(date +%s.%N); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.out 2>&1; status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if [ $$status -eq 124 ]; then echo "$*: ran past $(MODEL_TIMEOUT) s, cut the model down"; exit 1; fi; \
	if [ $$status -eq 0 ] && grep -q '^	No error found\.' $(MODEL_BUILD)/$*.out; then \
	  result=pass; \
	elif [ $$status -eq 1 ] && grep -q 'error(s) found' $(MODEL_BUILD)/$*.out; then \
	  result=fail; \
	else \
	  echo "$*: verifier exit $$status without a verdict, see $(MODEL_BUILD)/$*.out"; exit 1; \
	fi; \
	counts=$$(grep -E '^	[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$*.out | awk '{print $$1, $$3}'); \
	if [ $$expect = pass ]; then \
	  [ $$result = pass ] || { echo "$*: expected a pass, got a counterexample, see $(MODEL_BUILD)/$*.out"; exit 1; }; \
	  [ -n "$$counts" ] || { echo "$*: no state count in $(MODEL_BUILD)/$*.out"; exit 1; }; \
	else \
	  [ $$result = fail ] || { echo "$*: expected a $$expect counterexample, got a pass"; exit 1; }; \
	  case $$expect in \
	    data) message='$(MODEL_MESSAGE_data)';; \
	    order) message='$(MODEL_MESSAGE_order)';; \
	    wait) message='$(MODEL_MESSAGE_wait)';; \
	    live) message='$(MODEL_MESSAGE_live)';; \
	  esac; \
	  grep -q "$$message" $(MODEL_BUILD)/$*.out || { echo "$*: failed, but not on the $$expect check"; exit 1; }; \
	  counts="$${counts:-- -}"; \
	  result="fail($$expect)"; \
	fi; \
	set -- $$counts; \
	printf '%-28s %-12s %12s %12s %8.1f\n' $* $$result $$1 $$2 $$seconds > $@
