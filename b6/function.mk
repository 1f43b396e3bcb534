# REACH AT SIX BANKS
# The derivative's bench runs with reach_monitor bound into every slice's
# steering, and reach_count.py adds up its lines over the runs in
# B6_REACH_RUNS (every run by default). An item without a hit fails.
B6_REACH_BUILD := build/b6_reach
B6_REACH_CPUS ?= 12-13
B6_REACH_RUNS ?= $(shell seq 1 $$(python3 -c 'import json; print(len(json.load(open("designs/map_engine_b6.json"))["bench"]["plusargs"]))'))
B6_REACH_MODELS := models/fakeregfile_128x64.sv models/ICGx1_ASAP7_75t_R.sv b6/reach_monitor.sv

$(B6_REACH_BUILD)/obj/bench: $(B6_SOURCES)/patched b6/reach_monitor.sv

b6-reach: b6-sources
	status=0; \
	$(MAKE) --no-print-directory bench BENCH_DESIGN=designs/map_engine_b6.json BENCH_BUILD=$(B6_REACH_BUILD) \
	  BENCH_MODELS="$(B6_REACH_MODELS)" BENCH_THREADS=2 BENCH_CPUS=$(B6_REACH_CPUS) BENCH_PERIOD=0.833 || status=1; \
	$(MAKE) --no-print-directory b6-reach-count || status=1; \
	exit $$status

b6-reach-count:
	python3 b6/reach_count.py $(B6_REACH_BUILD)/runs.txt $(foreach run,$(B6_REACH_RUNS),$(B6_REACH_BUILD)/run$(run).log)

.PHONY: b6-reach b6-reach-count

# MODELS AT SIX BANKS
# The issue-stage model takes the bank count and the replica bank step as
# constants. These runs set the derivative's (6 and 4) in a copy of
# build/b6's model, with each planted fault of model/model.mk beside them.
# The bank-pipeline model has neither constant and is not run here.
# One slice instead of two keeps a run within the time limit, because at six
# banks with two slices the clean run passed 300 s. Requests in two slices
# never share a bank, as requests in two banks of one slice do not.
B6_MODEL_BUILD := build/model_b6
B6_MODEL_SIZES := BANKS=6 REPLICA_BANK_STEP=4 SLICES=1

# The clean run at these sizes takes 400 to 450 s on two cores of its own,
# past model/model.mk's 300 s, so the limit of these runs is 900 s.
B6_MODEL_LIMIT := 900

# Run name, constants beyond the sizes (NAME=VALUE, commas between, or -), expected result
B6_MODEL_RUNS := \
  issue_stage|-|pass \
  issue_old_config|OLD_CONFIG_RULE=1|request.starves.at.the.issue.stage \
  issue_bubble_flips|BUBBLE_FLIPS=1|request.starves.at.the.issue.stage \
  issue_no_slot_rule|FAULT=1|two.responses.in.one.cycle.of.a.port \
  issue_no_bubble|FAULT=2|operation.issued.with.a.stale.descriptor \
  issue_shared_summed|FAULT=3|two.responses.in.one.cycle.of.a.port

B6_MODEL_NAMES := $(foreach run,$(B6_MODEL_RUNS),$(word 1,$(subst |, ,$(run))))

b6-model: $(foreach name,$(B6_MODEL_NAMES),$(B6_MODEL_BUILD)/$(name).result)
	@cat $^

.PHONY: b6-model

define B6_MODEL_RULE
$(B6_MODEL_BUILD)/$(1).result: $(B6_SOURCES)/patched b6/function.mk | model-tool
	@mkdir -p $(B6_MODEL_BUILD)
	cp $(B6_SOURCES)/model/issue_stage.m $(B6_MODEL_BUILD)/$(1).m
	@for setting in $(B6_MODEL_SIZES) $(if $(filter -,$(2)),,$(subst $(comma), ,$(2))); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  sed -i "s/^\(  $$$$name :\) [0-9]*;/\1 $$$$value;/" $(B6_MODEL_BUILD)/$(1).m; \
	  grep -q "^  $$$$name : $$$$value;" $(B6_MODEL_BUILD)/$(1).m || { echo "b6 model $(1): constant $$$$setting not set"; exit 1; }; \
	done
	rumur --threads $$(MODEL_THREADS) --output $(B6_MODEL_BUILD)/$(1).c $(B6_MODEL_BUILD)/$(1).m
	cc $$(MODEL_CFLAGS) -o $(B6_MODEL_BUILD)/$(1) $(B6_MODEL_BUILD)/$(1).c -lpthread
	@start=$$$$(date +%s); \
	timeout $(B6_MODEL_LIMIT) $(B6_MODEL_BUILD)/$(1) > $(B6_MODEL_BUILD)/$(1).log 2>&1; status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(grep -o '[0-9]* states, [0-9]* rules fired' $(B6_MODEL_BUILD)/$(1).log | tail -1); \
	if [ $$$$status -eq 124 ]; then echo "b6 model $(1): time limit of $(B6_MODEL_LIMIT) s reached"; exit 1; fi; \
	if [ "$(3)" = "pass" ]; then \
	  [ $$$$status -eq 0 ] && grep -q 'No error found' $(B6_MODEL_BUILD)/$(1).log \
	    || { echo "b6 model $(1): FAIL (exit $$$$status), see $(B6_MODEL_BUILD)/$(1).log"; exit 1; }; \
	  echo "b6 model $(1): pass, $$$$states, $$$$seconds s" > $$@; \
	else \
	  [ $$$$status -ne 0 ] && grep 'failed' $(B6_MODEL_BUILD)/$(1).log | grep -q '$(3)' \
	    || { echo "b6 model $(1): planted fault not caught by '$(3)' (exit $$$$status)"; exit 1; }; \
	  echo "b6 model $(1): planted fault caught by '$(3)', $$$$states, $$$$seconds s" > $$@; \
	fi
endef

comma := ,
$(foreach run,$(B6_MODEL_RUNS),$(eval $(call B6_MODEL_RULE,$(word 1,$(subst |, ,$(run))),$(word 2,$(subst |, ,$(run))),$(word 3,$(subst |, ,$(run))))))
