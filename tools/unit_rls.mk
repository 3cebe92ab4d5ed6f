BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
RLS_BUILD ?= $(BUILD)/unit_rls
RLS_SEED ?= 1
RLS_DIR = tests/unit/rls_engine
RLS_FILES = $(RLS_DIR)/files.f
RLS_RTL = rtl/albacore_pkg.sv rtl/sync_cell.sv rtl/clock_gate.sv rtl/rf2_64x64.sv \
  rtl/rls_mac.sv rtl/rls_divider.sv rtl/rls_band_control.sv rtl/rls_sequencer.sv rtl/rls_engine.sv

# SIMULATOR
# The clock gates are the kit's cells, so their library model comes in as a library file.
RLS_CELLS = -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RLS_SIM = poppy sim --threads 1 --build-threads 4 -nospecify --timescale 1ps/1fs $(RLS_CELLS)

.PHONY: unit-rls unit-rls-negative unit-rls-synth

# UNIT TEST, ONE TO THREE BANDS
unit-rls:
	mkdir -p $(RLS_BUILD)
	for bands in 1 2 3; do \
	  $(RLS_SIM) -G NUM_BANDS=$$bands -f $(RLS_FILES) --top rls_engine_tb --seed $(RLS_SEED) \
	    > $(RLS_BUILD)/bands_$$bands.log 2>&1 || { tail -n 20 $(RLS_BUILD)/bands_$$bands.log; exit 1; }; \
	  grep -E '^rls_engine: [0-9]+ passed, 0 failed$$' $(RLS_BUILD)/bands_$$bands.log || exit 1; \
	  grep '^rls_engine: longest' $(RLS_BUILD)/bands_$$bands.log; \
	done

# BROKEN ENGINE
# A copy that divides P by 1 + 2^-(m+1) instead of 1 + 2^-m, and one that forgets a pair that
# failed its tag check, so that the pair is tried again before another entry arrives. The
# bench must run to its summary and fail on each.
unit-rls-negative:
	mkdir -p $(RLS_BUILD)/negative
	sed 's/>>> job_m_\(re\|im\))/>>> (job_m_\1 + 4'"'"'d1))/g' rtl/rls_sequencer.sv > $(RLS_BUILD)/negative/rls_sequencer.sv
	! cmp -s rtl/rls_sequencer.sv $(RLS_BUILD)/negative/rls_sequencer.sv
	sed 's|^rtl/rls_sequencer.sv$$|$(RLS_BUILD)/negative/rls_sequencer.sv|' $(RLS_FILES) > $(RLS_BUILD)/negative/files.f
	! $(RLS_SIM) -G NUM_BANDS=2 -f $(RLS_BUILD)/negative/files.f --top rls_engine_tb --seed $(RLS_SEED) \
	  > $(RLS_BUILD)/negative/bands_2.log 2>&1
	grep -E '^rls_engine: [0-9]+ passed, [1-9][0-9]* failed$$' $(RLS_BUILD)/negative/bands_2.log
	grep -q 'P entries differ' $(RLS_BUILD)/negative/bands_2.log
	grep -q 'P00 after one update without excitation' $(RLS_BUILD)/negative/bands_2.log
	mkdir -p $(RLS_BUILD)/negative_failed
	sed 's/else if (pair_failed)$$/else if (1'"'"'b0)/' rtl/rls_band_control.sv > $(RLS_BUILD)/negative_failed/rls_band_control.sv
	! cmp -s rtl/rls_band_control.sv $(RLS_BUILD)/negative_failed/rls_band_control.sv
	sed 's|^rtl/rls_band_control.sv$$|$(RLS_BUILD)/negative_failed/rls_band_control.sv|' $(RLS_FILES) \
	  > $(RLS_BUILD)/negative_failed/files.f
	! $(RLS_SIM) -G NUM_BANDS=2 -f $(RLS_BUILD)/negative_failed/files.f --top rls_engine_tb --seed $(RLS_SEED) \
	  > $(RLS_BUILD)/negative_failed/bands_2.log 2>&1
	grep -E '^rls_engine: [0-9]+ passed, [1-9][0-9]* failed$$' $(RLS_BUILD)/negative_failed/bands_2.log
	grep -q 'band 1 pair k [0-9]* tried again with no entry since it failed' $(RLS_BUILD)/negative_failed/bands_2.log

# SYNTHESIS OF THE UNIT
# Two bands at the slow corner with the project's synthesis script, then the accumulator
# loop on its own.
unit-rls-synth:
	mkdir -p $(RLS_BUILD)/synth
	DESIGN_NAME=rls_engine NUM_BANDS=2 SYNTH_THREADS=4 FLOW_HOME=$(FLOW_HOME) \
	SYNTH_RESULTS=$(abspath $(RLS_BUILD)/synth) SYNTH_REPORTS=$(abspath $(RLS_BUILD)/synth) \
	SYNTH_SDC=$(RLS_DIR)/rls_engine.sdc SYNTH_FILES="$(RLS_RTL)" TMPDIR=/tmp \
	gatesyn -e 'source tools/synth.tcl' \
	  'report_checks -from [get_cells u_mac.sum_*] -to [get_cells u_mac.sum_*] > $(abspath $(RLS_BUILD)/synth)/accumulator_loop.txt' \
	  > $(RLS_BUILD)/synth/synth.log 2>&1 || { tail -n 20 $(RLS_BUILD)/synth/synth.log; exit 1; }
	grep -E 'FLOW-040' $(RLS_BUILD)/synth/synth.log
	grep -E 'slack' $(RLS_BUILD)/synth/accumulator_loop.txt
