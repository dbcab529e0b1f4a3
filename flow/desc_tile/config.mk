export DESIGN_NAME = desc_tile
export DESIGN_NICKNAME = desc_tile
export PLATFORM = asap7

export VERILOG_FILES = $(filter %.v,$(TILE_RTL))
export VERILOG_INCLUDE_DIRS = $(RTL_DIR)
export SDC_FILE = $(PROJECT_DIR)/flow/sdc/desc_tile_func.sdc

# SYNTHESIS
# Slow-corner mapping with all three flavours, LVT first so that flops and clock buffers are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
