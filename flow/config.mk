export DESIGN_NAME = albacore_duc
export PLATFORM    = asap7
export DESIGN_DIR  = $(patsubst %/,%,$(dir $(abspath $(DESIGN_CONFIG))))

# LIBRARIES
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

export ADDITIONAL_LEFS += $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS += $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY  = fake.*

# CONSTRAINTS
# The layout is timed with every mode's clocks at once. The stages after the clock tree read the
# file again under its own name, since SDC_FILE is not kept past synthesis.
export FLOW_CONSTRAINTS = $(DESIGN_DIR)/../constraints/flow.sdc
export SDC_FILE ?= $(FLOW_CONSTRAINTS)

# SYNTHESIS
# The netlist comes from the project's own synthesis step; this copy is never rebuilt here.
export SYNTH_NETLIST_FILES ?= $(RESULTS_DIR)/1_2_yosys.v

# FLOORPLAN
# Outline frozen at RTL freeze: an L in a 263.52 um box, from 53% starting utilization over the L
# (doc/floorplan.rst).
export DIE_AREA = 0 0 263.52 0 263.52 131.76 131.76 131.76 131.76 263.52 0 263.52
export PRE_FLOORPLAN_TCL  = $(DESIGN_DIR)/floorplan.tcl
export FOOTPRINT_TCL      = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl

# MACROS AND TAPS
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 1.08 1.08
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# POWER GRID
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl

# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/controllers.tcl
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The scan stitch hook also places the spare cells (spares.tcl), after the chains so that none
# joins one, and fixes them in the rows before legalization.
export POST_GLOBAL_PLACE_TCL  = $(DESIGN_DIR)/scan_stitch.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# CLOCK TREE
# SLVT buffers keep the tree within the insertion budget. Timing is repaired after the constraints
# are read again with the tree's latencies, in the hook below. Hold is repaired with 10 ps in hand:
# on one routed layout sign-off read hold at FF at most 9.2 ps worse than the flow on any
# endpoint, with no class of path worse on average than 1 ps (runs/hold_margin.rst).
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export PRE_CTS_TCL            = $(DESIGN_DIR)/cts_prepare.tcl
export POST_CTS_TCL           = $(DESIGN_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10

# FINISH
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/final_report.tcl
