# FOUR-STATE BENCH RUN
# Poppy runs the bench's short run from X. It exits 1 on $error or a failed assertion, RTL assertions
# included, and the bench's last line must be BENCH PASS.
FOUR_STATE_BUILD := build/tb/four_state

bench-four-state: $(BENCH_DESIGN) $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(BENCH_MODELS)
	mkdir -p $(FOUR_STATE_BUILD)
	python3 -c 'import json; d = json.load(open("$(BENCH_DESIGN)")); \
	  print("\n".join("$(CURDIR)/" + name for name in d["files"] + "$(BENCH_MODELS)".split() + d["bench"]["files"]))' \
	  > $(FOUR_STATE_BUILD)/files.f
	cd $(FOUR_STATE_BUILD) && taskset -c $(BENCH_CPUS) poppy sim -f files.f --top map_engine_tb --seed 5 \
	  --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) --timescale 1ns/1ps $(BENCH_SHORT_RUN) > run.log 2>&1; \
	  status=$$?; \
	  grep -m 10 'ERROR\|MISMATCH\|BENCH FAIL' run.log; \
	  last=$$(grep -v '^FIGURE ' run.log | grep . | tail -1); \
	  echo "four-state run: exit $$status, last line: $$last"; \
	  [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]

.PHONY: bench-four-state
