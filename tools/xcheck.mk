BUILD ?= build
XCHECK_BUILD = $(BUILD)/xcheck
XCHECK_SEEDS ?= 1 2 3
XCHECK_BENCH = tests/xcheck/xcheck_tb.sv
XCHECK_DESIGN = design.json
XCHECK_SOURCES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(XCHECK_DESIGN))
XCHECK_MODELS = $(sort $(wildcard models/*.sv))
XCHECK_PASSED = '^xcheck: [0-9]+ passed, 0 failed$$'
XCHECK_FAILED = '^xcheck: [0-9]+ passed, [1-9][0-9]* failed$$'

ifndef SIM_RUN
include tools/sim.mk
endif

.PHONY: xcheck-sim xcheck-sim-negative

# FILE LISTS
$(XCHECK_BUILD)/files.f: $(XCHECK_DESIGN) $(XCHECK_BENCH) tools/xcheck.mk
	mkdir -p $(dir $@)
	printf '%s\n' $(XCHECK_MODELS) $(XCHECK_SOURCES) $(XCHECK_BENCH) > $@

# $(call xcheck_run,NAME,FILES,SEED,OPTIONS) runs the bench once and passes on a zero exit and a clean summary only
xcheck_run = $(call SIM_RUN,xcheck_tb,-f $(2),--seed $(3) $(4)) > $(XCHECK_BUILD)/$(1).log 2>&1 \
    || { grep -E '^xcheck: ' $(XCHECK_BUILD)/$(1).log; tail -n 20 $(XCHECK_BUILD)/$(1).log; exit 1; }; \
  grep -E '^xcheck: ' $(XCHECK_BUILD)/$(1).log; \
  grep -Eq $(XCHECK_PASSED) $(XCHECK_BUILD)/$(1).log

# BENCH
# Three start phases of the clocks with the planned band count, and one run with three bands.
xcheck-sim: $(XCHECK_BUILD)/files.f $(SIM_SLVT_FILE)
	for seed in $(XCHECK_SEEDS); do \
	  $(call xcheck_run,seed$$seed,$(XCHECK_BUILD)/files.f,$$seed,) || exit 1; \
	done
	$(call xcheck_run,bands3,$(XCHECK_BUILD)/files.f,4,-G NUM_BANDS=3)

# BROKEN COPY
# The weight bank select of every band loses its reset. It is read back through the weight registers only, so
# the run must end with unknown read data and a failed summary.
XCHECK_BROKEN = $(XCHECK_BUILD)/negative

xcheck-sim-negative: $(XCHECK_BUILD)/files.f $(SIM_SLVT_FILE)
	mkdir -p $(XCHECK_BROKEN)
	sed -e '/if (!rst_n) begin/{n;/active <= 1.b0;/d}' rtl/weight_banks.sv > $(XCHECK_BROKEN)/weight_banks.sv
	! cmp -s rtl/weight_banks.sv $(XCHECK_BROKEN)/weight_banks.sv
	sed 's#^rtl/weight_banks.sv$$#$(XCHECK_BROKEN)/weight_banks.sv#' $(XCHECK_BUILD)/files.f > $(XCHECK_BROKEN)/files.f
	! cmp -s $(XCHECK_BUILD)/files.f $(XCHECK_BROKEN)/files.f
	if $(call SIM_RUN,xcheck_tb,-f $(XCHECK_BROKEN)/files.f,--seed 1) > $(XCHECK_BROKEN)/test.log 2>&1; then \
	  echo "the four-state check passed a bank select without reset"; exit 1; fi
	grep -E $(XCHECK_FAILED) $(XCHECK_BROKEN)/test.log
	grep 'apb_rdata first unknown' $(XCHECK_BROKEN)/test.log
	echo "xcheck-sim-negative: caught"
