export PLATFORM = asap7
export DESIGN_NAME = ipp_port
export PROJECT_DIR ?= $(realpath $(dir $(DESIGN_CONFIG))/../..)

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/ipp_port.v \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/port_*.v)) \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/sram_*.v)) \
  $(PROJECT_DIR)/rtl/clock_gate.v
export SDC_FILE = $(PROJECT_DIR)/constraints/ipp_port.func.sdc

# MACROS
export ADDITIONAL_LEFS = $(foreach ram,fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram_32x46,$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram_32x46,$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

# SYNTHESIS
# Without the kit's adder map and yosys's own ABC pass, the partition kept
# 42 ps more slack for the same area. ABC_AREA gave the same slack with 2,000
# more cells, so it stays off.
export CORNER = WC
export ASAP7_USE_VT = LVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_arrays.tcl
