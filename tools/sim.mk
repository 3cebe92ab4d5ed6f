# SIMULATOR
SIM_CMD ?= poppy sim
SIM_THREADS ?= 1
SIM_BUILD_THREADS ?= 4
SIM_FLAGS = --threads $(SIM_THREADS) --build-threads $(SIM_BUILD_THREADS) -nospecify --timescale 1ps/1fs

# KIT CELL MODELS
# The kit ships functional models for RVT only. The SLVT models are the same files with the cell suffix
# changed, written into the build folder.
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
SIM_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_RVT_FILES = $(addprefix $(SIM_CELL_DIR)/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
SIM_SLVT_FILE = $(BUILD)/occ/asap7_slvt_cells.v
SIM_CELL_MODELS = $(addprefix -v ,$(SIM_RVT_FILES) $(SIM_SLVT_FILE))

$(SIM_SLVT_FILE): $(SIM_RVT_FILES)
	mkdir -p $(dir $@)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $^ > $@

# $(call SIM_RUN,TOP,SOURCES,PLUSARGS) compiles and runs one testbench, after $(SIM_SLVT_FILE) is made
SIM_RUN = $(SIM_CMD) $(SIM_FLAGS) $(SIM_CELL_MODELS) --top $(1) $(2) $(3)
