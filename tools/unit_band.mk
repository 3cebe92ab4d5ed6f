# BAND PATH UNIT TESTS AND SYNTHESIS
# make -f tools/unit_band.mk unit_band [UNIT_BAND_SEED=N]
# make -f tools/unit_band.mk unit_band_synth
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
UNIT_BAND_BUILD = $(BUILD)/unit_band
UNIT_BAND_TESTS = tests/unit/band_path
UNIT_BAND_VECTORS = $(UNIT_BAND_BUILD)/vectors
UNIT_BAND_SEED ?= 1
UNIT_BAND_THREADS ?= 4
UNIT_BAND_CELLS = -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
UNIT_BAND_SIM = poppy sim --threads 1 --build-threads $(UNIT_BAND_THREADS) -nospecify --timescale 1ps/1ps $(UNIT_BAND_CELLS)
UNIT_BAND_CASES = impulse products extremes late_capture first_beat_sync

UNIT_BAND_COMMON = rtl/albacore_pkg.sv rtl/nco.sv
UNIT_BAND_RTL_basis_generator = $(UNIT_BAND_COMMON) rtl/clock_gate.sv rtl/sram_256x128.sv rtl/basis_products.sv \
  rtl/basis_decimator.sv rtl/basis_generator.sv
UNIT_BAND_RTL_cancel_synth = $(UNIT_BAND_COMMON) rtl/clock_gate.sv rtl/weight_banks.sv rtl/cic_interpolator.sv rtl/cancel_synth.sv
UNIT_BAND_RTL_obs_frontend = $(UNIT_BAND_COMMON) rtl/clock_gate.sv rtl/rf2_128x64.sv rtl/obs_decimator.sv rtl/obs_frontend.sv
UNIT_BAND_SDC_basis_generator = band_tx.sdc
UNIT_BAND_SDC_cancel_synth = band_tx.sdc
UNIT_BAND_SDC_obs_frontend = obs_frontend.sdc

.PHONY: unit_band unit_band_synth

# SIMULATION
# Each run passes only if the simulator exits 0 and the testbench printed its closing line with
# no error.
unit_band:
	@mkdir -p $(UNIT_BAND_BUILD)
	python3 $(UNIT_BAND_TESTS)/band_vectors.py $(UNIT_BAND_VECTORS) --seed $(UNIT_BAND_SEED)
	@for case in $(UNIT_BAND_CASES); do \
	  log=$(UNIT_BAND_BUILD)/tx_$$case.log; \
	  $(UNIT_BAND_SIM) -F $(UNIT_BAND_TESTS)/band_path.f $(UNIT_BAND_TESTS)/band_path_tb.sv --top band_path_tb \
	    --seed $(UNIT_BAND_SEED) +vectors=$(UNIT_BAND_VECTORS)/tx_$$case.txt > $$log 2>&1; \
	  status=$$?; \
	  grep -E 'tx_.*checks' $$log; \
	  if [ $$status -ne 0 ] || ! grep -qE 'tx_.* 0 errors$$' $$log; then \
	    echo "tx_$$case: FAILED (exit $$status), see $$log"; exit 1; \
	  fi; \
	done
	@log=$(UNIT_BAND_BUILD)/obs.log; \
	$(UNIT_BAND_SIM) -F $(UNIT_BAND_TESTS)/band_path.f $(UNIT_BAND_TESTS)/obs_frontend_tb.sv --top obs_frontend_tb \
	  --seed $(UNIT_BAND_SEED) +vectors=$(UNIT_BAND_VECTORS) > $$log 2>&1; \
	status=$$?; \
	grep -E '^obs_frontend_tb:' $$log; \
	if [ $$status -ne 0 ] || ! grep -qE '^obs_frontend_tb:.* 0 errors$$' $$log; then \
	  echo "obs: FAILED (exit $$status), see $$log"; exit 1; \
	fi

# SYNTHESIS
# Each unit alone through the project's synthesis script, tx units at 1 GHz and the front end at
# 750 MHz with its tx read port at 1 GHz.
unit_band_synth:
	@for unit in basis_generator cancel_synth obs_frontend; do \
	  out=$(UNIT_BAND_BUILD)/synth/$$unit; \
	  rm -rf $$out && mkdir -p $$out/results $$out/reports; \
	  case $$unit in \
	    basis_generator) files='$(UNIT_BAND_RTL_basis_generator)'; sdc=$(UNIT_BAND_SDC_basis_generator);; \
	    cancel_synth) files='$(UNIT_BAND_RTL_cancel_synth)'; sdc=$(UNIT_BAND_SDC_cancel_synth);; \
	    obs_frontend) files='$(UNIT_BAND_RTL_obs_frontend)'; sdc=$(UNIT_BAND_SDC_obs_frontend);; \
	  esac; \
	  DESIGN_NAME=$${unit}_unit NUM_BANDS=2 SYNTH_THREADS=$(UNIT_BAND_THREADS) FLOW_HOME=$(FLOW_HOME) \
	  SYNTH_FILES="$$files $(UNIT_BAND_TESTS)/$${unit}_unit.sv" \
	  SYNTH_SDC=$(abspath $(UNIT_BAND_TESTS))/$$sdc \
	  SYNTH_RESULTS=$$out/results SYNTH_REPORTS=$$out/reports \
	  gatesyn tools/synth.tcl > $$out/synth.log 2>&1 || { tail -20 $$out/synth.log; exit 1; }; \
	  echo "$$unit:"; \
	  grep -E 'FLOW-04[026]' $$out/synth.log; \
	  grep -q 'FLOW-040.*is met' $$out/synth.log || { echo "$$unit: clock missed"; exit 1; }; \
	done

# NEGATIVE CHECK
# One expected anti-signal sample and one expected error entry are changed, and each bench must
# then fail.
.PHONY: unit_band_negative
unit_band_negative: unit_band
	@awk 'NR == 1200 { $$26 = "deadbeef" } { print }' \
	  $(UNIT_BAND_VECTORS)/tx_impulse.txt > $(UNIT_BAND_BUILD)/tx_broken.txt
	@if $(UNIT_BAND_SIM) -F $(UNIT_BAND_TESTS)/band_path.f $(UNIT_BAND_TESTS)/band_path_tb.sv --top band_path_tb \
	  --seed $(UNIT_BAND_SEED) +vectors=$(UNIT_BAND_BUILD)/tx_broken.txt > $(UNIT_BAND_BUILD)/tx_broken.log 2>&1; then \
	  echo "tx bench passed a changed anti-signal sample"; exit 1; \
	fi; grep -m1 'anti_signal is' $(UNIT_BAND_BUILD)/tx_broken.log
	@rm -rf $(UNIT_BAND_BUILD)/obs_broken && cp -r $(UNIT_BAND_VECTORS) $(UNIT_BAND_BUILD)/obs_broken
	@awk 'NR == 100 { $$2 = "0123456789abcdef" } { print }' \
	  $(UNIT_BAND_VECTORS)/obs_entries.txt > $(UNIT_BAND_BUILD)/obs_broken/obs_entries.txt
	@if $(UNIT_BAND_SIM) -F $(UNIT_BAND_TESTS)/band_path.f $(UNIT_BAND_TESTS)/obs_frontend_tb.sv --top obs_frontend_tb \
	  --seed $(UNIT_BAND_SEED) +vectors=$(UNIT_BAND_BUILD)/obs_broken > $(UNIT_BAND_BUILD)/obs_broken.log 2>&1; then \
	  echo "obs bench passed a changed error entry"; exit 1; \
	fi; grep -m1 'error_read_data is' $(UNIT_BAND_BUILD)/obs_broken.log
	@echo "both benches failed on the changed vectors"
