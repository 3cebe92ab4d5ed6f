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
FLOW_SDC     ?= constraints/func.sdc
DESIGN_JSON  ?= design.json
DESIGN_FILES  = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
FLOW_HOOKS    = $(wildcard flow/*.tcl) flow/config.mk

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
	SDC_FILE=$(abspath $(FLOW_SDC)) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	SYNTH_NETLIST_FILES=$(FLOW_RESULTS)/1_2_yosys.v \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place equiv

# SYNTHESIS
synth: $(FLOW_RESULTS)/1_2_yosys.v

$(FLOW_RESULTS)/1_2_yosys.v: $(DESIGN_JSON) $(DESIGN_FILES) $(FLOW_SDC) tools/synth.tcl
	@mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS)
	rm -rf $(FLOW_RESULTS)/synth_stages
	DESIGN_NAME=albacore_duc NUM_BANDS=$(NUM_BANDS) SYNTH_THREADS=$(THREADS) \
	SYNTH_FILES='$(DESIGN_FILES)' SYNTH_SDC=$(abspath $(FLOW_SDC)) \
	SYNTH_RESULTS=$(FLOW_RESULTS) SYNTH_REPORTS=$(FLOW_REPORTS) \
	$(SYNTH_EXE) tools/synth.tcl > $(FLOW_LOGS)/1_2_synth.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/1_2_synth.log; exit 1; }
	grep -E 'FLOW-04[012]' $(FLOW_LOGS)/1_2_synth.log
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc

# FLOORPLAN
floorplan: $(FLOW_RESULTS)/2_floorplan.def

$(FLOW_RESULTS)/2_floorplan.def: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_HOOKS)
	$(ORFS) do-1_synth do-floorplan
	ODB_FILE=$(FLOW_RESULTS)/2_floorplan.odb DEF_FILE=$@ \
		$(PNR_EXE) -exit -no_init -threads $(THREADS) $(FLOW_HOME)/scripts/write_def.tcl

# PLACEMENT
# The stock place stage: global placement, with the scan stitch behind it, then repair and
# detailed placement. Reports are made at global placement and after the stage. The report step
# ends by writing a .done file, since the stock run target hides its exit code.
place: $(FLOW_REPORTS)/3_3_place_gp.done $(FLOW_REPORTS)/3_place.done

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.def flow/scan_stitch.tcl flow/scan_domains.tcl
	$(ORFS) do-place

$(FLOW_REPORTS)/%.done: $(FLOW_RESULTS)/3_place.odb flow/place_report.tcl
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=$*_report PLACE_REPORT_STAGE=$*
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

