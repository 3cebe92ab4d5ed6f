BUILD ?= build
BENCH_BUILD = $(BUILD)/bench
BENCH_TOP = albacore_duc_tb
BENCH_RUNS = tb/runs.txt
BENCH_PERIOD = +period_ns=1
BENCH_RTL = rtl/albacore_pkg.sv $(filter-out rtl/albacore_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  $(sort $(wildcard models/*.sv))
BENCH_SOURCES = tb/albacore_duc_tb.sv
BENCH_INCLUDES = $(wildcard tb/*.svh)
BENCH_BINARY = $(BENCH_BUILD)/verilator/V$(BENCH_TOP)
BENCH_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -O3 \
  --build-jobs 4 --Mdir $(BENCH_BUILD)/verilator --top-module $(BENCH_TOP) -Itb

ifndef SIM_RUN
include tools/sim.mk
endif

.PHONY: bench bench-build bench-sim

# VERILATOR
# Each run's log keeps what the bench printed. A run passes when its last line, after the
# simulator's closing report, is BENCH PASS and no line says BENCH FAIL.
bench_verdict = grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_INCLUDES) $(SIM_RVT_FILES) $(SIM_SLVT_FILE)
	mkdir -p $(BENCH_BUILD)
	$(BENCH_VERILATOR) $(BENCH_RTL) $(SIM_RVT_FILES) $(SIM_SLVT_FILE) $(BENCH_SOURCES) \
	  > $(BENCH_BUILD)/build.log 2>&1 || { tail -n 30 $(BENCH_BUILD)/build.log; exit 1; }

bench-build: $(BENCH_BINARY)

bench: $(BENCH_BINARY)
	@passed=0; failed=0; start=$$(date +%s.%N); \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_BUILD)/$$name.log; \
	  begin=$$(date +%s.%N); \
	  $(BENCH_BINARY) $$args $(BENCH_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	  if $(call bench_verdict,$$log); then passed=$$((passed + 1)); verdict=pass; \
	  else failed=$$((failed + 1)); verdict=FAIL; fi; \
	  printf '%-28s %-4s %6.1f s  %s\n' "$$name" $$verdict $$seconds "$$(grep -c 'BENCH FAIL' $$log) failures"; \
	  grep '^FIGURE' $$log || true; \
	done < $(BENCH_RUNS); \
	echo "bench: $$(echo "$$(date +%s.%N) - $$start" | bc) s for all runs"; \
	echo "bench: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIMULATOR
# The same runs in four-state simulation, built anew for each run.
bench-sim: $(SIM_SLVT_FILE)
	@mkdir -p $(BENCH_BUILD)/sim
	@passed=0; failed=0; \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_BUILD)/sim/$$name.log; \
	  $(call SIM_RUN,$(BENCH_TOP),-Itb $(BENCH_RTL) $(BENCH_SOURCES),$$args $(BENCH_PERIOD)) > $$log 2>&1; \
	  if $(call bench_verdict,$$log); then passed=$$((passed + 1)); verdict=pass; \
	  else failed=$$((failed + 1)); verdict=FAIL; fi; \
	  echo "$$name $$verdict"; \
	done < $(BENCH_RUNS); \
	echo "bench-sim: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
