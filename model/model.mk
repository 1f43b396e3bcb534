# MODEL CHECKING
MODEL_BUILD := build/model
MODEL_LIMIT := 300
MODEL_THREADS := 2
MODEL_CFLAGS := -O2 -mcx16 -std=gnu11

# The bank model ends each run with the pipeline idle, which the checker would
# report as a deadlock. Draining is checked by an invariant of the model.
MODEL_OPTIONS_bank_pipeline := --deadlock-detection off
MODEL_OPTIONS_issue_stage :=

# Run name, model, constant override (NAME=VALUE or -), and expected result:
# pass, or the property that must fail, with dots for spaces.
# Release 1.1's issue stage is the patched copy that make eco-sources writes.
MODEL_SOURCE_bank_pipeline := model/bank_pipeline.m
MODEL_SOURCE_issue_stage := build/eco/model/issue_stage.m

MODEL_RUNS := \
  bank_pipeline|bank_pipeline|-|pass \
  issue_stage|issue_stage|-|pass \
  bank_two_entries|bank_pipeline|FAULT=1|response.equals.the.issue-order.result \
  bank_fixed_writeback|bank_pipeline|FAULT=2|memory.equals.the.issue-order.result \
  issue_old_config|issue_stage|OLD_CONFIG_RULE=1|request.starves.at.the.issue.stage \
  issue_bubble_flips|issue_stage|BUBBLE_FLIPS=1|request.starves.at.the.issue.stage \
  issue_no_slot_rule|issue_stage|FAULT=1|two.responses.in.one.cycle.of.a.port \
  issue_no_bubble|issue_stage|FAULT=2|operation.issued.with.a.stale.descriptor \
  issue_shared_summed|issue_stage|FAULT=3|two.responses.in.one.cycle.of.a.port

MODEL_NAMES := $(foreach run,$(MODEL_RUNS),$(word 1,$(subst |, ,$(run))))

.PHONY: model model-tool
model: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).result)

build/eco/model/issue_stage.m: $(ECO_SOURCES)/patched
	@cat $^

model-tool:
	@command -v rumur >/dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@command -v cc >/dev/null || { echo "model: no C compiler"; exit 1; }

# One run: generate the verifier, compile it, check within the time limit.
# A run that is expected to fail must stop on exactly the named property.
define MODEL_RULE
$(MODEL_BUILD)/$(1).result: $(MODEL_SOURCE_$(2)) model/model.mk | model-tool
	@mkdir -p $(MODEL_BUILD)
	@if [ "$(3)" = "-" ]; then cp $(MODEL_SOURCE_$(2)) $(MODEL_BUILD)/$(1).m; \
	else sed 's/^\(  $(firstword $(subst =, ,$(3))) :\) [0-9]*;/\1 $(lastword $(subst =, ,$(3)));/' \
	       $(MODEL_SOURCE_$(2)) > $(MODEL_BUILD)/$(1).m; \
	     grep -q '^  $(firstword $(subst =, ,$(3))) : $(lastword $(subst =, ,$(3)));' $(MODEL_BUILD)/$(1).m \
	       || { echo "model $(1): constant $(3) not set"; exit 1; }; fi
	rumur --threads $(MODEL_THREADS) $(MODEL_OPTIONS_$(2)) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@start=$$$$(date +%s); \
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$(1).log | tail -1); \
	if [ $$$$status -eq 124 ]; then echo "model $(1): time limit of $(MODEL_LIMIT) s reached"; exit 1; fi; \
	if [ "$(4)" = "pass" ]; then \
	  [ $$$$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log \
	    || { echo "model $(1): FAIL (exit $$$$status), see $(MODEL_BUILD)/$(1).log"; exit 1; }; \
	  echo "model $(1): pass, $$$$states, $$$$seconds s" > $$@; \
	else \
	  [ $$$$status -ne 0 ] && grep 'failed' $(MODEL_BUILD)/$(1).log | grep -q '$(4)' \
	    || { echo "model $(1): planted fault not caught by '$(4)' (exit $$$$status)"; exit 1; }; \
	  echo "model $(1): planted fault caught by '$(4)', $$$$states, $$$$seconds s" > $$@; \
	fi
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call MODEL_RULE,$(word 1,$(subst |, ,$(run))),$(word 2,$(subst |, ,$(run))),$(word 3,$(subst |, ,$(run))),$(word 4,$(subst |, ,$(run))))))
