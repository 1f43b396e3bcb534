# NETLIST SIMULATIONS
# Scan shift through every chain, the bench's latency runs and a four-state
# reset check, all on the final netlists in NETLIST_DIR (map_slice/ and
# map_engine/ below it).
NETLIST_DIR ?= build
NETLIST_STAGE ?= 6_final
OWN_SIM_BUILD ?= build/own_sims
OWN_SIM_THREADS ?= $(THREADS)
OWN_SIM_CPUS ?= $(CPUS)
OWN_SIM_PIN := taskset -c $(OWN_SIM_CPUS)

# CELL MODELS
# The kit's models exist for RVT only. LVT and SLVT copies are made by
# renaming, and every clock gate is the project's ICGx1 model, since the
# kit's gates are left out.
KIT_CELL_DIR := $(PLATFORM_DIR)/verilog/stdcell
KIT_CELL_FILES := $(foreach group,AO INVBUF OA SIMPLE,$(KIT_CELL_DIR)/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
  $(KIT_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
CELL_MODELS := $(OWN_SIM_BUILD)/cells/cells_R.v $(OWN_SIM_BUILD)/cells/cells_L.v \
  $(OWN_SIM_BUILD)/cells/cells_SL.v $(OWN_SIM_BUILD)/cells/clock_gates.v
OWN_SIM_MODELS := $(CELL_MODELS) models/ICGx1_ASAP7_75t_R.sv models/fakeregfile_128x64.sv

$(CELL_MODELS) &: $(KIT_CELL_FILES) tools/own_sim.mk
	mkdir -p $(OWN_SIM_BUILD)/cells
	cat $(KIT_CELL_FILES) | awk '/^module ICG/ { skip = 1 } !skip { print } /^endmodule/ { skip = 0 }' \
	  > $(OWN_SIM_BUILD)/cells/cells_R.v
	for vt in L SL; do \
	  sed -e "s/^module \([A-Za-z0-9]*\)_ASAP7_75t_R\b/module \1_ASAP7_75t_$$vt/" $(OWN_SIM_BUILD)/cells/cells_R.v \
	    > $(OWN_SIM_BUILD)/cells/cells_$$vt.v; \
	done
	for name in $$(grep -h -o '^module ICG[A-Za-z0-9]*_ASAP7_75t_R' $(KIT_CELL_FILES) | sed 's/^module //; s/_R$$//'); do \
	  for vt in R L SL; do \
	    [ $${name}_$$vt = ICGx1_ASAP7_75t_R ] && continue; \
	    printf 'module %s_%s (output GCLK, input ENA, input SE, input CLK);\n' $$name $$vt; \
	    printf '  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\nendmodule\n'; \
	  done; \
	done > $(OWN_SIM_BUILD)/cells/clock_gates.v

# NETLISTS
# Copies without fill, tap and decap cells, rewritten only when their text
# changes, so that a simulator build is redone only for a new netlist.
SIM_SLICE_NETLIST := $(OWN_SIM_BUILD)/netlists/map_slice.v
SIM_TOP_NETLIST := $(OWN_SIM_BUILD)/netlists/map_engine.v

$(SIM_SLICE_NETLIST) $(SIM_TOP_NETLIST): $(OWN_SIM_BUILD)/netlists/%.v: FORCE
	@mkdir -p $(@D)
	grep -v -E '^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$$' $(NETLIST_DIR)/$*/$(NETLIST_STAGE).v > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: new netlist"; fi

# SIMULATOR
OWN_SIM_BUILD_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j $(OWN_SIM_THREADS)
OWN_SIM_RUN_FLAGS := +verilator+rand+reset+2

# Builds the binary $(2)/obj/sim of top module $(1) from the files $(3),
# with extra options $(4).
define own_sim_build
	@mkdir -p $(2)
	$(OWN_SIM_PIN) poppy verilate $(OWN_SIM_BUILD_FLAGS) $(4) --top-module $(1) --Mdir $(2)/obj -o sim \
	  $(3) > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
endef

# SCAN SHIFT
# Chain lengths and polarities come from the trace of the netlist, and the
# testbench shifts a random pattern through every chain with scan_en at 1.
SCAN_PERIOD_NS := 10
SCAN_SEED ?= 1
SCAN_SLICE := $(OWN_SIM_BUILD)/scan_slice
SCAN_TOP := $(OWN_SIM_BUILD)/scan_top
SCAN_FAULT := $(OWN_SIM_BUILD)/scan_fault

$(SCAN_SLICE)/chains.args: $(SIM_SLICE_NETLIST) tests/scan_chains.py
	@mkdir -p $(@D)
	set -o pipefail; python3 tests/scan_chains.py $(NETLIST_DIR)/map_slice/$(NETLIST_STAGE).v --top map_slice \
	  --plusargs $@.new \
	  --order $(@D)/chains.order | tee $(@D)/chains.log
	mv $@.new $@

$(SCAN_TOP)/chains.args: $(SIM_TOP_NETLIST) $(SIM_SLICE_NETLIST) tests/scan_chains.py
	@mkdir -p $(@D)
	set -o pipefail; python3 tests/scan_chains.py $(NETLIST_DIR)/map_engine/$(NETLIST_STAGE).v \
	  $(NETLIST_DIR)/map_slice/$(NETLIST_STAGE).v --top map_engine \
	  --plusargs $@.new --order $(@D)/chains.order | tee $(@D)/chains.log
	mv $@.new $@

$(SCAN_SLICE)/obj/sim: $(OWN_SIM_MODELS) $(SIM_SLICE_NETLIST) tests/scan_shift_tb.sv
	$(call own_sim_build,scan_shift_tb,$(SCAN_SLICE),$^)

$(SCAN_TOP)/obj/sim: $(OWN_SIM_MODELS) $(SIM_SLICE_NETLIST) $(SIM_TOP_NETLIST) tests/scan_shift_tb.sv
	$(call own_sim_build,scan_shift_tb,$(SCAN_TOP),$^,-DSCAN_TOP)

# Runs the shift binary of folder $(1) with the chains of $(2) into $(1)/$(3).
# Passes only on exit 0 with SCAN SHIFT PASS as the last line.
define scan_run
	$(OWN_SIM_PIN) $(1)/obj/sim $$(cat $(2)) +seed=$(SCAN_SEED) +period_ns=$(SCAN_PERIOD_NS) $(OWN_SIM_RUN_FLAGS) \
	  > $(1)/$(3) 2>&1; status=$$?; \
	grep '^chain\|^  chain\|^FIGURE\|FAIL' $(1)/$(3); \
	last=$$(grep -v '^- ' $(1)/$(3) | grep . | tail -1); \
	echo "scan shift: exit $$status, last line: $$last"; \
	[ $$status -eq 0 ] && [ "$$last" = "SCAN SHIFT PASS" ]
endef

scan-shift-slice: $(SCAN_SLICE)/obj/sim $(SCAN_SLICE)/chains.args
	@$(call scan_run,$(SCAN_SLICE),$(SCAN_SLICE)/chains.args,run.log)

scan-shift-top: $(SCAN_TOP)/obj/sim $(SCAN_TOP)/chains.args
	@$(call scan_run,$(SCAN_TOP),$(SCAN_TOP)/chains.args,run.log)

# One flop in the middle of slice chain 2 is bypassed in a copy of the
# netlist. The trace must report it, and the shift, run with the lengths of
# the intact netlist, must fail.
$(SCAN_FAULT)/map_slice.v: $(SIM_SLICE_NETLIST) tests/cases/scan_skip_flop.py tests/scan_chains.py
	@mkdir -p $(@D)
	python3 tests/cases/scan_skip_flop.py $(SIM_SLICE_NETLIST) $@ --chain 2

$(SCAN_FAULT)/obj/sim: $(OWN_SIM_MODELS) $(SCAN_FAULT)/map_slice.v tests/scan_shift_tb.sv
	$(call own_sim_build,scan_shift_tb,$(SCAN_FAULT),$^)

scan-shift-fault: $(SCAN_FAULT)/obj/sim $(SCAN_SLICE)/chains.args
	@python3 tests/scan_chains.py $(SCAN_FAULT)/map_slice.v --top map_slice > $(SCAN_FAULT)/chains.log; \
	status=$$?; grep '^FAIL\|CHAINS' $(SCAN_FAULT)/chains.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL 1 scan flops on no chain' $(SCAN_FAULT)/chains.log; then \
	  echo "scan-shift-fault: the trace did not report the bypassed flop"; exit 1; \
	fi
	@if $(call scan_run,$(SCAN_FAULT),$(SCAN_SLICE)/chains.args,run.log); then \
	  echo "scan-shift-fault: the shift passed on the faulty netlist"; exit 1; \
	fi; \
	grep -q 'SCAN SHIFT FAIL: 1 of 4 chains' $(SCAN_FAULT)/run.log || \
	  { echo "scan-shift-fault: the shift failed, but not on chain 2 alone"; exit 1; }
	@echo "scan-shift-fault: both checks failed on the bypassed flop, as they must"

# BENCH ON THE ROUTED ENGINE
# The project's bench against the top's netlist with the slice's netlist as
# map_slice. Zero delay: a functional simulation, not a timing one.
NETLIST_BENCH := $(OWN_SIM_BUILD)/bench
NETLIST_BENCH_PERIOD ?= 0.833
NETLIST_LATENCY_RUN := +test=latency +seed=2
NETLIST_BENCH_RUNS := "+test=latency +seed=2" "+test=errors_config +seed=5" "+test=workload +seed=1"

# The package gives the bench its sizes: the derivative's has six banks.
OWN_SIM_PKG ?= rtl/map_pkg.sv
NETLIST_BENCH_FILES = $(OWN_SIM_PKG) $(OWN_SIM_MODELS) $(SIM_SLICE_NETLIST) $(SIM_TOP_NETLIST) $(BENCH_FILES)

$(NETLIST_BENCH)/obj/sim: $(OWN_SIM_MODELS) $(OWN_SIM_PKG) $(SIM_SLICE_NETLIST) $(SIM_TOP_NETLIST) \
  $(BENCH_DESIGN) $(wildcard tb/*.sv)
	$(call own_sim_build,map_engine_tb,$(NETLIST_BENCH),$(NETLIST_BENCH_FILES))

# Runs the bench binary with plusargs $(1) into log $(2); passes on exit 0
# with BENCH PASS as the last line that is not a figure.
define netlist_bench_run
	$(OWN_SIM_PIN) $(NETLIST_BENCH)/obj/sim $(1) +period_ns=$(NETLIST_BENCH_PERIOD) $(OWN_SIM_RUN_FLAGS) \
	  > $(2) 2>&1; status=$$?; \
	last=$$(grep -v '^- \|^FIGURE ' $(2) | grep . | tail -1); \
	grep '^FIGURE ' $(2); grep -m 5 'MISMATCH\|BENCH FAIL\|%Error\|%Fatal' $(2); \
	echo "$(1): exit $$status, last line: $$last"; \
	[ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]
endef

# Both latencies must be printed once and lie within the specification's
# limits, which are read from the sign-off limits.
define LATENCY_CHECK
import os, re, sys, tomllib
goals = tomllib.load(open(os.environ.get("LATENCY_LIMITS", "signoff/map_engine.limits.toml"), "rb"))["goal"]
limits = {goal["figure"]: goal["max"] for goal in goals if "max" in goal}
text = open(sys.argv[1]).read()
failed = False
names = os.environ.get("LATENCY_FIGURES", "fa_latency_cycles sr_latency_cycles").split()
for name in names:
    found = re.findall(r"^FIGURE " + name + r" (\d+)$$", text, re.M)
    # A SUM_LOOKUP of a shared map is a non-summed read, as a FETCH_ADD is.
    limit = limits["bench_" + ("fa_latency_cycles" if name == "shared_sum_latency_cycles" else name)]
    passed = len(found) == 1 and int(found[0]) <= limit
    failed |= not passed
    print(f"{'PASS' if passed else 'FAIL'} {name} {','.join(found) or 'missing'} (at most {limit})")
sys.exit(1 if failed else 0)
endef
export LATENCY_CHECK
LATENCY_FIGURES ?= fa_latency_cycles sr_latency_cycles
export LATENCY_FIGURES
LATENCY_LIMITS ?= signoff/map_engine.limits.toml
export LATENCY_LIMITS

netlist-latency: $(NETLIST_BENCH)/obj/sim
	@$(call netlist_bench_run,$(NETLIST_LATENCY_RUN),$(NETLIST_BENCH)/latency.log)
	@python3 -c "$$LATENCY_CHECK" $(NETLIST_BENCH)/latency.log

# A copy of the latency log with the fetch-add figure raised past its limit,
# and one with the summed-read figure removed, must both fail the check.
$(NETLIST_BENCH)/latency.log:
	@echo "$@ is missing: run make netlist-latency first"; exit 1

netlist-latency-fault: $(NETLIST_BENCH)/latency.log
	@sed 's/^FIGURE fa_latency_cycles .*/FIGURE fa_latency_cycles 17/' $< > $(NETLIST_BENCH)/latency_over.log
	@grep -v '^FIGURE sr_latency_cycles' $< > $(NETLIST_BENCH)/latency_missing.log
	@for log in latency_over latency_missing; do \
	  if python3 -c "$$LATENCY_CHECK" $(NETLIST_BENCH)/$$log.log; then \
	    echo "netlist-latency-fault: the check passed $$log.log"; exit 1; \
	  fi; \
	done
	@echo "netlist-latency-fault: the check failed on both edited logs, as it must"

netlist-bench: $(NETLIST_BENCH)/obj/sim
	@failed=0; number=0; \
	for args in $(NETLIST_BENCH_RUNS); do \
	  number=$$((number + 1)); \
	  if ! { $(call netlist_bench_run,$$args,$(NETLIST_BENCH)/run$$number.log); }; then failed=1; fi; \
	done; exit $$failed

# FOUR-STATE RESET CHECK
# The simulator's four-state run of the top's netlist from X, with the kit's
# cell models and their specify blocks off.
XPROP_BUILD := $(OWN_SIM_BUILD)/xprop
XPROP_SEED ?= 3

XPROP_FILES = $(OWN_SIM_PKG) $(OWN_SIM_MODELS) $(SIM_SLICE_NETLIST) $(SIM_TOP_NETLIST) tests/xprop_tb.sv

# Runs the four-state bench with plusargs $(1) into $(XPROP_BUILD)/$(2); passes
# on exit 0 with XPROP PASS as the last line.
define xprop_run
	(cd $(XPROP_BUILD) && $(OWN_SIM_PIN) poppy sim -f files.f --top xprop_tb --seed $(XPROP_SEED) -nospecify \
	  --threads $(OWN_SIM_THREADS) --build-threads $(OWN_SIM_THREADS) --timescale 1ns/1ps $(1)) \
	  > $(XPROP_BUILD)/$(2) 2>&1; \
	status=$$?; \
	grep -m 10 'X AFTER RESET\|^FIGURE\|FAIL\|rror' $(XPROP_BUILD)/$(2); \
	last=$$(grep -v '^FIGURE ' $(XPROP_BUILD)/$(2) | grep . | tail -1); \
	echo "four-state netlist run: exit $$status, last line: $$last"; \
	[ $$status -eq 0 ] && [ "$$last" = "XPROP PASS" ]
endef

$(XPROP_BUILD)/files.f: $(XPROP_FILES)
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(XPROP_FILES)) > $@

xprop-netlist: $(XPROP_BUILD)/files.f
	@$(call xprop_run,,run.log)

# Checked from the start, before reset has acted, the outputs must be seen
# unknown and the run must fail.
xprop-netlist-fault: $(XPROP_BUILD)/files.f
	@if $(call xprop_run,+armed_edge=1,fault.log); then \
	  echo "xprop-netlist-fault: no unknown output was seen before reset"; exit 1; \
	fi; \
	grep -q 'X AFTER RESET at edge 2:' $(XPROP_BUILD)/fault.log || \
	  { echo "xprop-netlist-fault: the run failed, but not on an unknown output at edge 2"; exit 1; }
	@echo "xprop-netlist-fault: the checker failed on the outputs before reset, as it must"

.PHONY: scan-shift-slice scan-shift-top scan-shift-fault netlist-latency netlist-latency-fault netlist-bench \
  xprop-netlist xprop-netlist-fault
