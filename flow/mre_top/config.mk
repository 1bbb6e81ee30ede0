export PLATFORM = asap7
export DESIGN_NAME = mre_top
export DESIGN_NICKNAME = mre_top

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = rtl/mre_pkg.sv $(filter-out rtl/mre_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC ?= constraints/$(DESIGN_NAME).func.sdc
export SDC_FILE = $(SDC_FUNC)
export ABC_CLOCK_PERIOD_IN_PS = 840

# HARDENED PARTITIONS
# The slices and the lookup are placed from their own runs, so synthesis
# keeps them as black boxes and the top's netlist names only their ports.
export SYNTH_BLACKBOXES = mre_slice mre_lookup

# Slang still parses every module, so the SRAM wrappers left without a parent
# need their macros known. The macros' Liberty only makes them black boxes.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1

# Every module keeps its hierarchy. A size threshold would need a cost for
# the black boxes, which have no Liberty view until their abstracts exist.
export SYNTH_MINIMUM_KEEP_SIZE =
