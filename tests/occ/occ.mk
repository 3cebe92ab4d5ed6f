BUILD ?= build
OCC_BUILD = $(BUILD)/occ
OCC_SEED ?= 1
OCC_SOURCES = rtl/sync_cell.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/clock_mux.sv rtl/occ_controller.sv \
  rtl/clock_control.sv
OCC_BENCH = tests/occ/occ_tb.sv

ifndef SIM_RUN
include tools/sim.mk
endif

.PHONY: occ-test occ-test-negative occ-broken-count occ-broken-wait occ-broken-gate occ-broken-pclk-mux

# CONTROLLER BENCH
occ-test: $(SIM_SLVT_FILE)
	mkdir -p $(OCC_BUILD)
	$(call SIM_RUN,occ_tb,$(OCC_SOURCES) $(OCC_BENCH),+seed=$(OCC_SEED)) > $(OCC_BUILD)/occ_test.log 2>&1 \
	  || { tail -n 20 $(OCC_BUILD)/occ_test.log; exit 1; }
	grep -E '^occ: [0-9]+ passed, 0 failed$$' $(OCC_BUILD)/occ_test.log

# BROKEN COPIES
# $(call occ_broken,CASE,FILE,SED,MESSAGE) runs the bench with FILE changed by SED. The case passes only if
# the edit took, the bench ran to its summary with failures, and MESSAGE is among them.
occ_broken = mkdir -p $(OCC_BUILD)/$(1) \
  && sed $(3) $(2) > $(OCC_BUILD)/$(1)/$(notdir $(2)) \
  && ! cmp -s $(2) $(OCC_BUILD)/$(1)/$(notdir $(2)) \
  && ! $(call SIM_RUN,occ_tb,$(filter-out $(2),$(OCC_SOURCES)) $(OCC_BUILD)/$(1)/$(notdir $(2)) $(OCC_BENCH),+seed=$(OCC_SEED)) \
       > $(OCC_BUILD)/$(1)/occ_test.log 2>&1 \
  && grep -E '^occ: [0-9]+ passed, [1-9][0-9]* failed$$' $(OCC_BUILD)/$(1)/occ_test.log \
  && grep -q $(4) $(OCC_BUILD)/$(1)/occ_test.log \
  && echo "$(1): caught"

occ-test-negative: occ-broken-count occ-broken-wait occ-broken-gate occ-broken-pclk-mux

# three pulses where two are asked for
occ-broken-count: $(SIM_SLVT_FILE)
	$(call occ_broken,$@,rtl/occ_controller.sv,"s/? 2'd2 : 2'd1/? 2'd3 : 2'd1/",'gave 3 capture pulses')

# one waiting edge in place of four
occ-broken-wait: $(SIM_SLVT_FILE)
	$(call occ_broken,$@,rtl/occ_controller.sv,"s/WAIT_CYCLES = 4/WAIT_CYCLES = 1/",'capture pulse less than four cycles')

# an AND gate in place of the latch-based gate
occ-broken-gate: $(SIM_SLVT_FILE)
	$(call occ_broken,$@,rtl/clock_gate.sv,"s/ICGx1_ASAP7_75t_R/AND2x2_ASAP7_75t_R/; s/\.CLK /.A /; s/\.ENA /.B /; /\.SE /d; s/\.GCLK/.Y /",'high for only')

# pclk test mux selected by scan_en
occ-broken-pclk-mux: $(SIM_SLVT_FILE)
	$(call occ_broken,$@,rtl/clock_control.sv,"s/\.select  (scan_mode)/.select  (scan_en)/",'pclk_core does not follow scan_clk')
