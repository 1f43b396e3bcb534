# TESTBENCH
# The file lists and runs come from designs/map_engine.json, so the bench runs here as sign-off runs it.
# BENCH_READ_CHECK adds the check of the SRAM read enables, which reaches inside the design and so
# stays out of sign-off's build.
BENCH_DESIGN := designs/map_engine.json
BENCH_BUILD := build/tb
BENCH_THREADS ?= 2
BENCH_CPUS ?= 0-$(shell echo $$(( $(BENCH_THREADS) - 1 )))
BENCH_PERIOD ?= 0.833
BENCH_MODELS := models/fakeregfile_128x64.sv models/ICGx1_ASAP7_75t_R.sv

bench_json = $(shell python3 -c 'import json; d = json.load(open("$(BENCH_DESIGN)")); print($(1))')
BENCH_RTL = $(call bench_json," ".join(d["files"]))
BENCH_FILES = $(call bench_json," ".join(d["bench"]["files"]))

# The four-state run is short: reset, configuration, every status code and some random traffic.
BENCH_SHORT_RUN := +test=errors_config +seed=5 +short=1 +period_ns=$(BENCH_PERIOD)
export BENCH_SHORT_RUN

# The design's own files are prerequisites too, since a patched copy (build/b6) may change.
$(BENCH_BUILD)/obj/bench: $(BENCH_DESIGN) $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES)
	mkdir -p $(BENCH_BUILD)
	taskset -c $(BENCH_CPUS) verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j $(BENCH_THREADS) \
	  +define+BENCH_READ_CHECK \
	  --top-module map_engine_tb --Mdir $(BENCH_BUILD)/obj -o bench \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1 || (tail -20 $(BENCH_BUILD)/build.log; exit 1)

# Every run, one after another, each judged by its last line
bench: $(BENCH_BUILD)/obj/bench
	@python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))' > $(BENCH_BUILD)/runs.txt
	@failed=0; number=0; \
	while read -r args; do \
	  number=$$((number + 1)); \
	  log=$(BENCH_BUILD)/run$$number.log; \
	  start=$$(date +%s.%N); \
	  taskset -c $(BENCH_CPUS) $(BENCH_BUILD)/obj/bench $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -v '^- \|^FIGURE ' $$log | grep . | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf '%-4s %6.2f s  %s\n' $$verdict $$seconds "$$args"; \
	  grep '^FIGURE ' $$log | sed 's/^/       /'; \
	  [ $$verdict = PASS ] || grep -m 5 'MISMATCH\|BENCH FAIL\|%Error' $$log | sed 's/^/       /'; \
	done < $(BENCH_BUILD)/runs.txt; \
	exit $$failed

.PHONY: bench
