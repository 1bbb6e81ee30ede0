export PLATFORM = asap7
export DESIGN_NAME = mre_lookup
export DESIGN_NICKNAME = mre_lookup

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = rtl/mre_pkg.sv $(filter-out rtl/mre_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC ?= constraints/$(DESIGN_NAME).func.sdc
export SDC_FILE = $(SDC_FUNC)
export ABC_CLOCK_PERIOD_IN_PS = 840

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# SYNTHESIS
# Synthesis maps at the slow corner and without the stock adder map, whose
# full-adder cells are slow on ASAP7.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
