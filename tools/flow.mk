# TOOLS
SYNTH_EXE := $(shell command -v gatesyn)
PNR_EXE   := $(shell command -v laypnr)
EQUIV_EXE := $(shell command -v eqcheck)
FLOW_HOME ?= /opt/orfs/flow

# FOLDERS
# The equivalence checker refuses paths through a link, and build/ may be one.
FLOW_BUILD   = $(or $(realpath $(BUILD)),$(abspath $(BUILD)))/flow
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/albacore_duc/base
FLOW_REPORTS = $(FLOW_BUILD)/reports/asap7/albacore_duc/base
FLOW_LOGS    = $(FLOW_BUILD)/logs/asap7/albacore_duc/base
EQUIV_DIR    = $(FLOW_BUILD)/equiv

# DESIGN
# Synthesis is timed in mission mode; the layout takes every mode's clocks at once.
SYNTH_SDC    ?= constraints/func.sdc
FLOW_SDC     ?= constraints/flow.sdc
DESIGN_JSON  ?= design.json
DESIGN_FILES  = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
FLOW_HOOKS    = $(addprefix flow/,floorplan.tcl pins.tcl macros.tcl pdn.tcl scan_swap.tcl config.mk)

# CONTENT STAMPS
# A stage depends on a stamp of its inputs' content, which is rewritten only when that content
# changes, so a file touched without a change starts nothing. Each make writes its sums to a file
# of its own and renames it into place, because CI runs the checks of the placed design side by
# side and each of them passes through these stamps.
STAMPS = $(FLOW_BUILD)/stamps
define content_stamp
$(STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $(STAMPS)
	@new=$$$$(mktemp $$@.XXXXXX) && sha256sum $(2) > $$$$new && \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef
.PHONY: FORCE
FORCE:

# LIBRARIES
ASAP7_LIBS  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS   = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(ASAP7_LIBS)/asap7sc7p5t_$(group)))
MACRO_LIBS  = $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,$(ASAP7_LIBS)/$(macro).lib)
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIBS  = $(subst $(space),$(comma)$(space),$(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),'$(lib)'))

# PLACE AND ROUTE
# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has no
# scan twin. The -o words keep the stock flow from synthesizing again.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*
ORFS = cd $(FLOW_BUILD) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) NUM_BANDS=$(NUM_BANDS) \
	SDC_FILE=$(abspath $(FLOW_SDC)) FLOW_CONSTRAINTS=$(abspath $(FLOW_SDC)) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	SYNTH_NETLIST_FILES=$(FLOW_RESULTS)/1_2_yosys.v \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place cts grt route final gds equiv

# SYNTHESIS
synth: $(FLOW_RESULTS)/1_2_yosys.v

$(eval $(call content_stamp,synth,$(DESIGN_JSON) $(DESIGN_FILES) $(SYNTH_SDC) tools/synth.tcl))
$(FLOW_RESULTS)/1_2_yosys.v: $(STAMPS)/synth.sum
	@mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS)
	rm -rf $(FLOW_RESULTS)/synth_stages
	FLOW_HOME=$(FLOW_HOME) DESIGN_NAME=albacore_duc NUM_BANDS=$(NUM_BANDS) SYNTH_THREADS=$(THREADS) \
	SYNTH_FILES='$(DESIGN_FILES)' SYNTH_SDC=$(abspath $(SYNTH_SDC)) \
	SYNTH_RESULTS=$(FLOW_RESULTS) SYNTH_REPORTS=$(FLOW_REPORTS) \
	$(SYNTH_EXE) tools/synth.tcl > $(FLOW_LOGS)/1_2_synth.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/1_2_synth.log; exit 1; }
	grep -E 'FLOW-04[012]' $(FLOW_LOGS)/1_2_synth.log

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	@mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_SDC) $@

# FLOORPLAN
floorplan: $(FLOW_RESULTS)/2_floorplan.def

$(eval $(call content_stamp,floorplan,$(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_HOOKS)))
$(FLOW_RESULTS)/2_floorplan.def: $(STAMPS)/floorplan.sum
	$(ORFS) do-1_synth do-floorplan
	ODB_FILE=$(FLOW_RESULTS)/2_floorplan.odb DEF_FILE=$@ \
		$(PNR_EXE) -exit -no_init -threads $(THREADS) $(FLOW_HOME)/scripts/write_def.tcl

# PLACEMENT
# The stock place stage: global placement, with the scan stitch behind it, then repair and
# detailed placement. Reports are made at global placement and after the stage. The report step
# ends by writing a .done file, since the stock run target hides its exit code.
place: $(FLOW_REPORTS)/3_3_place_gp.done $(FLOW_REPORTS)/3_place.done

$(eval $(call content_stamp,place,$(FLOW_RESULTS)/2_floorplan.def flow/scan_stitch.tcl flow/scan_domains.tcl flow/spares.tcl))
$(FLOW_RESULTS)/3_place.odb: $(STAMPS)/place.sum
	$(ORFS) do-place

$(FLOW_REPORTS)/3_3_place_gp.done $(FLOW_REPORTS)/3_place.done: $(FLOW_REPORTS)/%.done: $(FLOW_RESULTS)/3_place.odb flow/place_report.tcl
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=$*_report PLACE_REPORT_STAGE=$*
	test -f $@

# CLOCK TREE
# The tree, then the constraints read again and timing repaired (flow/cts_finish.tcl).
cts: $(FLOW_RESULTS)/4_cts.odb

$(eval $(call content_stamp,cts,$(FLOW_RESULTS)/3_place.odb $(FLOW_SDC) flow/cts_prepare.tcl flow/clock_gates.tcl flow/cts_finish.tcl flow/config.mk))
$(FLOW_RESULTS)/4_cts.odb: $(STAMPS)/cts.sum
	$(ORFS) do-cts
	ODB_FILE=$@ DEF_FILE=$(FLOW_RESULTS)/4_cts.def \
		$(PNR_EXE) -exit -no_init -threads $(THREADS) $(FLOW_HOME)/scripts/write_def.tcl

# ROUTING
# Global routing with repair on its parasitics, then detailed routing and filler cells.
grt: $(FLOW_RESULTS)/5_1_grt.odb

$(eval $(call content_stamp,grt,$(FLOW_RESULTS)/4_cts.odb))
$(FLOW_RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sum
	$(ORFS) do-5_1_grt
	ODB_FILE=$@ DEF_FILE=$(FLOW_RESULTS)/5_1_grt.def \
		$(PNR_EXE) -exit -no_init -threads $(THREADS) $(FLOW_HOME)/scripts/write_def.tcl

route: $(FLOW_RESULTS)/5_route.odb

# The route ECO (flow/eco_route.tcl) routes again the nets of the markers that the router left,
# on the routed and filled database, and its result is the routed stage's.
$(eval $(call content_stamp,route,$(FLOW_RESULTS)/5_1_grt.odb flow/eco_route.tcl))
$(FLOW_RESULTS)/5_route.odb: $(STAMPS)/route.sum
	$(ORFS) do-5_2_route do-5_3_fillcell
	rm -f $(FLOW_RESULTS)/5_4_route_eco.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_route_eco
	test -f $(FLOW_RESULTS)/5_4_route_eco.odb
	cp $(FLOW_RESULTS)/5_4_route_eco.odb $@
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_route.sdc

# FINISH
# The final report writes 6_final.odb, .def, .v and .spef; the GDS merge follows.
final: $(FLOW_RESULTS)/6_final.def
gds: $(FLOW_RESULTS)/6_final.gds

$(eval $(call content_stamp,final,$(FLOW_RESULTS)/5_route.odb flow/final_report.tcl))
$(FLOW_RESULTS)/6_final.def: $(STAMPS)/final.sum
	$(ORFS) do-finish
	test -f $@

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def
	$(ORFS) do-gds
	test -f $@

# EQUIVALENCE
# The reference drops the scan outputs and the proof holds scan_en at 0, so the stitched chains
# are outside it. The inputs lie one folder below the job, with no link on the way. Where the
# reference's findings name x, undriven nets or case pragmas, an x of the RTL may take any value.
# The three resets are named, since registers without a reset may power up in states that the
# RTL does not reach; without them the proof ends with no answer.
equiv: $(EQUIV_DIR)/equiv.pass

$(EQUIV_DIR)/equiv.pass: $(FLOW_REPORTS)/3_place.done tools/flow.mk
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp -r $(FLOW_RESULTS)/synth_stages $(EQUIV_DIR)/in/stages
	$(SYNTH_EXE) ref --top albacore_duc -G NUM_BANDS=$(NUM_BANDS) --threads $(THREADS) $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),--lib $(lib)) \
		--remove-port scan_out --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v $(DESIGN_FILES) \
		> $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	perl -0pe 's/,\s*scan_out\);/);/; s/\n\s*scan_out,//; s/^ output \[15:0\] scan_out;/ wire [15:0] scan_out;/m' \
		$(FLOW_RESULTS)/3_place.v > $(EQUIV_DIR)/in/net.v
	golden_x=free; grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/ref.found && golden_x=dont_care; \
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: albacore_duc" \
		"verilog_design2_top: albacore_duc" \
		"liberty_files: [$(EQUIV_LIBS)]" \
		"mode: replace" \
		"golden_x: $$golden_x" \
		"coarse_cells: true" \
		"clock: [tx_clk, obs_clk, pclk, scan_clk]" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"reset: {tx_rst_n: 0, obs_rst_n: 0, presetn: 0}" \
		"reset_cycles: 4" \
		"hints: ['in/stages']" \
		"report_json: equiv.json" \
		"log_file: equiv.log" \
		"threads: $(THREADS)" \
		"budget_wall_s: 3600" \
		> $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_EXE) --config job.yaml > equiv.out 2>&1; status=$$?; tail -5 equiv.out; \
		test $$status -eq 0 && touch equiv.pass
	test -f $@

