BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
SCAN_BUILD = $(BUILD)/scan_shift
SCAN_FLOW = $(BUILD)/flow/results/asap7/albacore_duc/base
SCAN_BENCH = tests/scan/scan_shift_tb.sv
SCAN_MODELS = $(sort $(wildcard models/*.sv))
SCAN_TRACE = scripts/scan_chain_trace.py
SCAN_BREAK = tests/scan/break_chain.py
SCAN_SEED ?= 1

# Other checks read NETLIST with a default of their own, so it is taken here only from the command line
# or the environment.
SCAN_NETLIST = $(if $(filter command line environment,$(origin NETLIST)),$(NETLIST),$(SCAN_FLOW)/6_final.v)
SCAN_CHAINS ?= $(subst /results/,/reports/,$(dir $(SCAN_NETLIST)))scan_chains.txt

# The negative run drops one flop from chain 5 and leaves one scan input of chain 11 open.
SCAN_SKIP ?= 5 800
SCAN_OPEN ?= 11 1200

ifndef SIM_RUN
include tools/sim.mk
endif

.PHONY: scan-shift scan-shift-negative

# KIT CELL MODELS
# The kit's functional models are RVT only and the netlist mixes LVT, RVT and SLVT, so each other
# threshold gets a copy with the cell suffix changed. The and-or-invert, or-and and empty cells are all
# read, since a routed netlist holds taps, fill and any cell the repair picks.
SCAN_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_RVT_FILES = $(addprefix $(SCAN_CELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SCAN_CELL_COPIES = $(SCAN_BUILD)/asap7_cells_L.v $(SCAN_BUILD)/asap7_cells_SL.v
SCAN_CELL_MODELS = $(addprefix -v ,$(SCAN_RVT_FILES) $(SCAN_CELL_COPIES))

$(SCAN_BUILD)/asap7_cells_%.v: $(SCAN_RVT_FILES)
	mkdir -p $(dir $@)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# $(call scan_trace,NETLIST,FOLDER) traces the chains into FOLDER and writes the bench's expected values
scan_trace = python3 $(SCAN_TRACE) --netlist $(1) --chains $(SCAN_CHAINS) --expected $(2)/scan_chains.svh \
  --members $(2)/members.txt > $(2)/trace.log 2>&1

# $(call scan_sim,NETLIST,FOLDER) compiles and runs the bench on NETLIST and records its wall time
scan_sim = start=$$(date +%s.%N); \
  $(SIM_CMD) $(SIM_FLAGS) $(SCAN_CELL_MODELS) -I$(2) --top scan_shift_tb $(SCAN_MODELS) $(1) $(SCAN_BENCH) \
    +seed=$(SCAN_SEED) > $(2)/sim.log 2>&1; \
  sim_status=$$?; \
  printf "scan-shift: compile and run of %s took %.1f s\n" $(1) $$(echo "$$(date +%s.%N) - $$start" | bc) | tee -a $(2)/sim.log

scan_inputs = test -f $(SCAN_NETLIST) || { echo "no netlist at $(SCAN_NETLIST)"; exit 1; }; \
  test -f $(SCAN_CHAINS) || { echo "no chain report at $(SCAN_CHAINS)"; exit 1; }

# SHIFT
# The trace and the bench each give a verdict, and both must pass. The bench runs even when the trace
# fails, so that every chain gets its measured length.
scan-shift: $(SCAN_CELL_COPIES)
	@$(scan_inputs)
	@mkdir -p $(SCAN_BUILD)/run
	@$(call scan_trace,$(SCAN_NETLIST),$(SCAN_BUILD)/run); trace_status=$$?; \
	grep -E '^(FAIL|trace:)' $(SCAN_BUILD)/run/trace.log; \
	test -f $(SCAN_BUILD)/run/scan_chains.svh || { tail -n 5 $(SCAN_BUILD)/run/trace.log; exit 1; }; \
	$(call scan_sim,$(SCAN_NETLIST),$(SCAN_BUILD)/run); \
	grep -E '^(pass|FAIL) chain|^scan_shift:|FATAL|[Ee]rror' $(SCAN_BUILD)/run/sim.log; \
	test $$trace_status -eq 0 && test $$sim_status -eq 0 \
	  && grep -Eq '^scan_shift: [1-9][0-9]* passed, 0 failed$$' $(SCAN_BUILD)/run/sim.log

# BROKEN COPY
# The good netlist is traced for its chain order, then copied with the two breaks above. The run passes
# only if both the trace and the bench fail on exactly the two broken chains.
SCAN_BROKEN = $(SCAN_BUILD)/negative

scan-shift-negative: $(SCAN_CELL_COPIES)
	@$(scan_inputs)
	@mkdir -p $(SCAN_BROKEN)/good
	$(call scan_trace,$(SCAN_NETLIST),$(SCAN_BROKEN)/good) || { tail -n 5 $(SCAN_BROKEN)/good/trace.log; exit 1; }
	python3 $(SCAN_BREAK) --netlist $(SCAN_NETLIST) --members $(SCAN_BROKEN)/good/members.txt \
	  --skip $(SCAN_SKIP) --open $(SCAN_OPEN) --output $(SCAN_BROKEN)/broken.v
	! cmp -s $(SCAN_NETLIST) $(SCAN_BROKEN)/broken.v
	@if $(call scan_trace,$(SCAN_BROKEN)/broken.v,$(SCAN_BROKEN)); then \
	  echo "the chain trace passed a broken netlist"; exit 1; fi
	grep -E '^FAIL trace chain $(word 1,$(SCAN_SKIP)): ' $(SCAN_BROKEN)/trace.log
	grep -E '^FAIL trace chain $(word 1,$(SCAN_OPEN)): ' $(SCAN_BROKEN)/trace.log
	@$(call scan_sim,$(SCAN_BROKEN)/broken.v,$(SCAN_BROKEN)); \
	if [ $$sim_status -eq 0 ]; then echo "the shift bench passed a broken netlist"; exit 1; fi
	grep -E '^scan_shift: [0-9]+ passed, 2 failed$$' $(SCAN_BROKEN)/sim.log
	grep -E '^FAIL chain $(word 1,$(SCAN_SKIP)): measured [0-9]+ cycles' $(SCAN_BROKEN)/sim.log
	grep -E '^FAIL chain $(word 1,$(SCAN_OPEN)): .* [1-9][0-9]* unknown' $(SCAN_BROKEN)/sim.log
	@echo "scan-shift-negative: caught"
