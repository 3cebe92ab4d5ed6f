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

# GATE NETLIST
# The final netlist runs in the same bench, with the kit's functional models for every threshold voltage.
# The kit ships RVT models only, so the LVT and SLVT cells get copies with the suffix changed.
XCHECK_NETLIST ?= $(FLOW_RESULTS)/6_final.v
XCHECK_GATE = $(XCHECK_BUILD)/netlist
XCHECK_PACKAGE = $(filter %_pkg.sv,$(XCHECK_SOURCES))
XCHECK_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XCHECK_RVT_FILES = $(addprefix $(XCHECK_CELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
XCHECK_CELL_COPIES = $(XCHECK_GATE)/asap7_cells_L.v $(XCHECK_GATE)/asap7_cells_SL.v
XCHECK_CELL_MODELS = $(addprefix -v ,$(XCHECK_RVT_FILES) $(XCHECK_CELL_COPIES))

.PHONY: xcheck-netlist-sim xcheck-netlist-sim-negative

$(XCHECK_GATE)/asap7_cells_%.v: $(XCHECK_RVT_FILES)
	mkdir -p $(dir $@)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# $(call xcheck_gate_run,NAME,NETLIST,SEED,FOLDER) runs the bench on a netlist with the band count that the netlist
# was built with, and passes on a zero exit and a clean summary only
xcheck_gate_run = bands=$$(grep -o '\\gen_band\[[0-9]*\]' $(2) | sort -u | wc -l); \
  test $$bands -gt 0 || { echo "no band found in $(2)"; exit 1; }; \
  printf '%s\n' $(XCHECK_MODELS) $(XCHECK_PACKAGE) $(2) $(XCHECK_BENCH) > $(4)/$(1).f; \
  start=$$(date +%s.%N); \
  $(SIM_CMD) $(SIM_FLAGS) $(XCHECK_CELL_MODELS) -D GATE_NETLIST -G NUM_BANDS=$$bands --top xcheck_tb -f $(4)/$(1).f \
    --seed $(3) > $(4)/$(1).log 2>&1; status=$$?; \
  printf "xcheck-netlist: run %s, seed %s, %s bands, exit %s after %.1f s\n" $(1) $(3) $$bands $$status \
    $$(echo "$$(date +%s.%N) - $$start" | bc) | tee -a $(4)/$(1).log; \
  grep -E '^xcheck: ' $(4)/$(1).log; \
  grep -Eq '^xcheck: [0-9]+ passed, [0-9]+ failed$$' $(4)/$(1).log || { echo "no summary in $(4)/$(1).log"; \
    tail -n 20 $(4)/$(1).log; exit 1; }; \
  test $$status -eq 0 && grep -Eq $(XCHECK_PASSED) $(4)/$(1).log

# BENCH ON THE NETLIST
# Each seed runs even when an earlier one failed, and the rule fails at the end.
xcheck-netlist-sim: $(XCHECK_CELL_COPIES)
	@test -f $(XCHECK_NETLIST) || { echo "no netlist at $(XCHECK_NETLIST)"; exit 1; }
	@failed=""; \
	for seed in $(XCHECK_SEEDS); do \
	  ( $(call xcheck_gate_run,seed$$seed,$(XCHECK_NETLIST),$$seed,$(XCHECK_GATE)) ) || failed="$$failed $$seed"; \
	done; \
	echo "xcheck-netlist: seeds failed:$${failed:- none}"; test -z "$$failed"

# BROKEN COPY
# Bit 0 of the CARRIER0_FREQ register takes its own output as data, so it never takes its reset. The bench writes
# no register, so this differs from the good netlist in the reset alone, and the read of CARRIER0_FREQ must
# return unknown data.
XCHECK_GATE_BROKEN = $(XCHECK_GATE)/negative
XCHECK_HOLD_REGISTER ?= u_config_tx.carrier0_register[0]

xcheck-netlist-sim-negative: $(XCHECK_CELL_COPIES)
	@test -f $(XCHECK_NETLIST) || { echo "no netlist at $(XCHECK_NETLIST)"; exit 1; }
	mkdir -p $(XCHECK_GATE_BROKEN)
	python3 tests/xcheck/hold_register.py --netlist $(XCHECK_NETLIST) --register '$(XCHECK_HOLD_REGISTER)' \
	  --output $(XCHECK_GATE_BROKEN)/held.v
	! cmp -s $(XCHECK_NETLIST) $(XCHECK_GATE_BROKEN)/held.v
	@if ( $(call xcheck_gate_run,held,$(XCHECK_GATE_BROKEN)/held.v,1,$(XCHECK_GATE_BROKEN)) ); then \
	  echo "the four-state check passed a netlist with a register that never resets"; exit 1; fi
	grep -E $(XCHECK_FAILED) $(XCHECK_GATE_BROKEN)/held.log
	grep 'apb_rdata first unknown' $(XCHECK_GATE_BROKEN)/held.log
	@echo "xcheck-netlist-sim-negative: caught"
