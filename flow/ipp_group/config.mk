export PLATFORM = asap7
export DESIGN_NAME = ipp_group
export PROJECT_DIR ?= $(realpath $(dir $(DESIGN_CONFIG))/../..)

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE = $(PROJECT_DIR)/constraints/ipp_group.func.sdc

# MACROS
# The partitions are hardened on their own, so synthesis keeps them as black
# boxes and placement reads their abstract.
export SYNTH_BLACKBOXES = ipp_port
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
# The partition's own SRAMs are read only so that its black-boxed body parses.
export ADDITIONAL_LIBS = $(foreach ram,fakeram7_64x256 fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram_32x46,$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

# SYNTHESIS
# As for the partition.
export CORNER = WC
export ASAP7_USE_VT = LVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_arrays.tcl
