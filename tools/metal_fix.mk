# METAL FIX 1
# Synthesis of the patched RTL is the reference of the fix's equivalence proof. The layout of
# the fix is a flow variant beside the base: flow/metal_fix.tcl edits a copy of the base's final
# database with one spare gate and writes it as the variant's fill stage, whose final report and
# GDS merge then run as the base's do.
ECO_DIR            = $(BUILD)/eco/metal1
ECO_SOURCES        = $(ECO_DIR)/src
ECO_DESIGN         = $(ECO_DIR)/design.json
ECO_PATCH          = eco/metal_revision.patch
ECO_SYNTH          = $(or $(realpath $(BUILD)),$(abspath $(BUILD)))/eco/metal1/synth
ECO_FILES          = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN) 2>/dev/null)
METAL_FIX_VARIANT  = metal1
METAL_FIX_RESULTS  = $(FLOW_BUILD)/results/asap7/albacore_duc/$(METAL_FIX_VARIANT)
METAL_FIX_REPORTS  = $(FLOW_BUILD)/reports/asap7/albacore_duc/$(METAL_FIX_VARIANT)
METAL_FIX_LOGS     = $(FLOW_BUILD)/logs/asap7/albacore_duc/$(METAL_FIX_VARIANT)
METAL_FIX_PLAN     = $(METAL_FIX_RESULTS)/read_path.txt
SS_CELL_LIBS       = $(filter %_SS_nldm_211120.lib.gz %_SS_nldm_220122.lib.gz %_SS_nldm_220123.lib,$(CELL_LIBS))

# laypnr's detailed_route cures antennas with repeaters or diodes by default; this keeps it to metal.
METAL_FIX_ROUTE_OPTIONS = -bridge_antennas

.PHONY: eco-synth metal-fix

eco-synth: $(ECO_SYNTH)/1_2_yosys.v

$(eval $(call content_stamp,eco_synth,$(ECO_DESIGN) $(ECO_PATCH) $(DESIGN_FILES) $(SYNTH_SDC) tools/synth.tcl))
$(ECO_SYNTH)/1_2_yosys.v: $(STAMPS)/eco_synth.sum
	rm -rf $(ECO_SYNTH) && mkdir -p $(ECO_SYNTH)
	FLOW_HOME=$(FLOW_HOME) DESIGN_NAME=albacore_duc NUM_BANDS=$(NUM_BANDS) SYNTH_THREADS=$(THREADS) \
	SYNTH_FILES='$(ECO_FILES)' SYNTH_SDC=$(abspath $(SYNTH_SDC)) \
	SYNTH_RESULTS=$(ECO_SYNTH) SYNTH_REPORTS=$(ECO_SYNTH) \
	$(SYNTH_EXE) tools/synth.tcl > $(ECO_SYNTH)/1_2_synth.log 2>&1 \
		|| { tail -20 $(ECO_SYNTH)/1_2_synth.log; exit 1; }
	grep -E 'FLOW-04[012]' $(ECO_SYNTH)/1_2_synth.log

metal-fix: $(METAL_FIX_RESULTS)/6_final.gds

$(eval $(call content_stamp,metal_fix,$(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v flow/metal_fix.tcl scripts/eco_read_path.py))
$(METAL_FIX_RESULTS)/6_1_fill.odb: $(STAMPS)/metal_fix.sum
	rm -rf $(METAL_FIX_RESULTS) $(METAL_FIX_REPORTS) $(METAL_FIX_LOGS)
	mkdir -p $(METAL_FIX_RESULTS) $(METAL_FIX_REPORTS) $(METAL_FIX_LOGS)
	cp $(FLOW_RESULTS)/6_final.odb $(METAL_FIX_RESULTS)/base.odb
	for copy in base 6_1_fill 6_final; do cp $(FLOW_RESULTS)/6_final.sdc $(METAL_FIX_RESULTS)/$$copy.sdc; done
	python3 scripts/eco_read_path.py $(FLOW_RESULTS)/6_final.v --liberty $(SS_CELL_LIBS) --out $(METAL_FIX_PLAN)
	$(ORFS) run FLOW_VARIANT=$(METAL_FIX_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/metal_fix.tcl RUN_LOG_NAME_STEM=metal_fix \
		METAL_FIX_PLAN=$(METAL_FIX_PLAN) METAL_FIX_ROUTE_OPTIONS="$(METAL_FIX_ROUTE_OPTIONS)"
	test -f $@
	cat $(METAL_FIX_REPORTS)/metal_fix.txt

$(METAL_FIX_RESULTS)/6_final.def: $(METAL_FIX_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(METAL_FIX_VARIANT) do-6_report
	test -f $@

$(METAL_FIX_RESULTS)/6_final.gds: $(METAL_FIX_RESULTS)/6_final.def
	$(ORFS) FLOW_VARIANT=$(METAL_FIX_VARIANT) do-gds
	test -f $@
