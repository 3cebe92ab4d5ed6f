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

$(eval $(call content_stamp,metal_fix,$(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v flow/metal_fix.tcl flow/markers.tcl scripts/eco_read_path.py))
$(METAL_FIX_RESULTS)/6_1_fill.odb: $(STAMPS)/metal_fix.sum
	rm -rf $(METAL_FIX_RESULTS) $(METAL_FIX_REPORTS) $(METAL_FIX_LOGS)
	mkdir -p $(METAL_FIX_RESULTS) $(METAL_FIX_REPORTS) $(METAL_FIX_LOGS)
	cp $(FLOW_RESULTS)/6_final.odb $(METAL_FIX_RESULTS)/base.odb
	for copy in base 6_1_fill 6_final; do cp $(FLOW_RESULTS)/6_final.sdc $(METAL_FIX_RESULTS)/$$copy.sdc; done
	report=$(FLOW_REPORTS)/5_4_route_eco_drc.rpt; test -f $$report || report=$(FLOW_REPORTS)/5_route_drc.rpt; \
		cp $$report $(METAL_FIX_RESULTS)/base_markers.rpt
	python3 scripts/eco_read_path.py $(FLOW_RESULTS)/6_final.v --liberty $(SS_CELL_LIBS) --out $(METAL_FIX_PLAN)
	$(ORFS) run FLOW_VARIANT=$(METAL_FIX_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/metal_fix.tcl RUN_LOG_NAME_STEM=metal_fix \
		METAL_FIX_PLAN=$(METAL_FIX_PLAN) METAL_FIX_BASE_MARKERS=$(METAL_FIX_RESULTS)/base_markers.rpt METAL_FIX_ROUTE_OPTIONS="$(METAL_FIX_ROUTE_OPTIONS)"
	test -f $@
	cat $(METAL_FIX_REPORTS)/metal_fix.txt

$(METAL_FIX_RESULTS)/6_final.def: $(METAL_FIX_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(METAL_FIX_VARIANT) do-6_report
	test -f $@

$(METAL_FIX_RESULTS)/6_final.gds: $(METAL_FIX_RESULTS)/6_final.def
	$(ORFS) FLOW_VARIANT=$(METAL_FIX_VARIANT) do-gds
	test -f $@

# TIMING OF THE CHANGED PATHS
# Both layouts are extracted as the hand-off views are. The paths through the output of the
# inverter that drives read_data[8] are timed in each mode at SS and FF, one session each, and
# scripts/spare_eco_table.py sets them side by side.
METAL_FIX_TIMING  = $(METAL_FIX_RESULTS)/timing
METAL_FIX_THROUGH = _210138_/Y
METAL_FIX_MODES   = func shift capture
METAL_FIX_CORNERS = SS FF

.PHONY: metal-fix-timing
metal-fix-timing:
	test -f $(METAL_FIX_RESULTS)/6_final.odb || { echo "no layout of the fix: run make metal-fix"; exit 1; }
	rm -rf $(METAL_FIX_TIMING) && mkdir -p $(METAL_FIX_TIMING)
	cp $(FLOW_RESULTS)/6_final.odb $(METAL_FIX_TIMING)/base.odb
	cp $(METAL_FIX_RESULTS)/6_final.odb $(METAL_FIX_TIMING)/metal1.odb
	printf '%s\n' base metal1 | xargs -P 2 -I LAYOUT sh -c ' \
	  VIEW_ODB=$(METAL_FIX_TIMING)/LAYOUT.odb VIEW_SPEF=$(METAL_FIX_TIMING)/LAYOUT.spef \
	    $(HANDOFF_RUN) -threads 2 flow/handoff_parasitics.tcl > $(METAL_FIX_TIMING)/LAYOUT.extract.log 2>&1 \
	  || { tail -5 $(METAL_FIX_TIMING)/LAYOUT.extract.log; exit 1; }'
	printf '%s\n' $(foreach layout,base metal1,$(foreach mode,$(METAL_FIX_MODES),$(foreach corner,$(METAL_FIX_CORNERS),$(layout).$(mode).$(corner)))) \
	| xargs -P 4 -I RUN sh -c ' \
	  layout=$${1%%.*}; rest=$${1#*.}; mode=$${rest%.*}; corner=$${rest#*.}; \
	  TIMING_CORNER=$$corner TIMING_ODB=$(METAL_FIX_TIMING)/$$layout.odb TIMING_SPEF=$(METAL_FIX_TIMING)/$$layout.spef \
	  TIMING_SDC=constraints/$$mode.sdc TIMING_THROUGH="$(METAL_FIX_THROUGH)" TIMING_OUT=$(METAL_FIX_TIMING)/$$1.txt \
	    $(HANDOFF_RUN) -threads 1 scripts/spare_eco_timing.tcl > $(METAL_FIX_TIMING)/$$1.log 2>&1 \
	  || { echo "timing $$1 failed"; tail -5 $(METAL_FIX_TIMING)/$$1.log; exit 1; }' sh RUN
	python3 scripts/spare_eco_table.py --dir $(METAL_FIX_TIMING) --load "$(METAL_FIX_THROUGH)" --before base --after metal1 \
		--modes $(METAL_FIX_MODES) --corners $(METAL_FIX_CORNERS) > $(METAL_FIX_TIMING)/table.txt; \
		status=$$?; cat $(METAL_FIX_TIMING)/table.txt; exit $$status
