# CARRIER PATH UNIT TESTS AND SYNTHESIS
# make -f tools/unit_carrier.mk unit_carrier [UNIT_CARRIER_SEED=N]
# make -f tools/unit_carrier.mk unit_carrier_synth
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
UNIT_CARRIER_BUILD = $(BUILD)/unit_carrier
UNIT_CARRIER_TESTS = tests/unit/carrier_path
UNIT_CARRIER_SEED ?= 1
UNIT_CARRIER_THREADS ?= 4
UNIT_CARRIER_CELLS = -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
UNIT_CARRIER_SIM = poppy sim --threads 1 --build-threads $(UNIT_CARRIER_THREADS) -nospecify $(UNIT_CARRIER_CELLS)

UNIT_CARRIER_RTL = rtl/albacore_pkg.sv rtl/nco.sv rtl/complex_multiplier.sv rtl/carrier_input.sv \
  rtl/carrier_delay.sv rtl/halfband_first.sv rtl/halfband_second.sv rtl/composite_sum.sv \
  rtl/carrier_upconverter.sv rtl/rf2_128x64.sv
UNIT_CARRIER_TOPS = carrier_path_unit carrier_upconverter

.PHONY: unit_carrier unit_carrier_synth

# SIMULATION
# Each run passes only if the simulator exits 0 and the testbench printed its closing line with no
# error. The path runs with two and with three bands.
UNIT_CARRIER_RUNS = arithmetic:arithmetic:2 carrier_path:carrier_path:2 carrier_path_3:carrier_path:3

unit_carrier:
	@mkdir -p $(UNIT_CARRIER_BUILD)
	@for run in $(UNIT_CARRIER_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; test=$${rest%%:*}; bands=$${rest#*:}; \
	  log=$(UNIT_CARRIER_BUILD)/$$name.log; \
	  parameters=; [ $$test = carrier_path ] && parameters="-G NUM_BANDS=$$bands"; \
	  $(UNIT_CARRIER_SIM) -F $(UNIT_CARRIER_TESTS)/$$test.f --top $${test}_tb $$parameters \
	    --seed $(UNIT_CARRIER_SEED) > $$log 2>&1; \
	  status=$$?; \
	  echo "$$name:"; \
	  grep -E '^(carrier latency|saturated samples|arithmetic:|carrier path:)' $$log; \
	  if [ $$status -ne 0 ] || ! grep -qE '^(arithmetic|carrier path):.* 0 errors$$' $$log; then \
	    echo "$$name: FAILED (exit $$status), see $$log"; exit 1; \
	  fi; \
	done

# SYNTHESIS
# The path alone and the upconverter alone, through the project's synthesis script, at 1 GHz.
unit_carrier_synth:
	@for top in $(UNIT_CARRIER_TOPS); do \
	  out=$(UNIT_CARRIER_BUILD)/synth/$$top; \
	  rm -rf $$out && mkdir -p $$out/results $$out/reports; \
	  DESIGN_NAME=$$top NUM_BANDS=2 SYNTH_THREADS=$(UNIT_CARRIER_THREADS) FLOW_HOME=$(FLOW_HOME) \
	  SYNTH_FILES='$(UNIT_CARRIER_RTL) $(UNIT_CARRIER_TESTS)/carrier_path_unit.sv' \
	  SYNTH_SDC=$(abspath $(UNIT_CARRIER_TESTS)/carrier_path.sdc) \
	  SYNTH_RESULTS=$$out/results SYNTH_REPORTS=$$out/reports \
	  gatesyn tools/synth.tcl > $$out/synth.log 2>&1 || { tail -20 $$out/synth.log; exit 1; }; \
	  echo "$$top:"; \
	  grep -E 'FLOW-04[026]' $$out/synth.log; \
	  grep -q 'FLOW-040.*is met' $$out/synth.log || { echo "$$top: clock missed"; exit 1; }; \
	done
