export DESIGN_NAME = shehnai_desc
export DESIGN_NICKNAME = shehnai_desc
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
export VERILOG_INCLUDE_DIRS = $(RTL_DIR)
export SDC_FILE = $(PROJECT_DIR)/flow/sdc/shehnai_desc_func.sdc

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export SYNTH_BLACKBOXES = desc_tile
