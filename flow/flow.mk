FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PARTITIONS := mre_slice mre_lookup
RTL_FILES := $(sort $(wildcard rtl/*.sv))
OPENROAD := openroad -exit -no_init -threads 4

# Yosys maps flops to DFFHQx4, which has no scan twin, unless it is barred here.
# The platform sets DONT_USE_CELLS itself, so it goes on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SDC_FUNC_mre_slice ?= constraints/mre_slice.func.sdc
SDC_FUNC_mre_lookup ?= constraints/mre_lookup.func.sdc
SDC_FUNC_mre_top ?= constraints/mre_top.func.sdc

UTILIZATION_mre_slice := 0.54
UTILIZATION_mre_lookup := 0.52

# The lookup's eight banks stand in one row, as four facing pairs with an 8 um
# channel each (8 x 16.72 + 4 x 8 um), however small its logic comes out.
MIN_CORE_WIDTH_mre_slice := 0
MIN_CORE_WIDTH_mre_lookup := 165.76

MACROS_mre_slice := fakeram7_256x34 fakeram7_256x32
MACROS_mre_lookup := fakeram_256x64

vt_list = $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/$(1)/config.mk)

stage_env = DESIGN_NAME=$(1) BUILD_DIR=build/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
  SDC_FILE=$(SDC_FUNC_$(1)) UTILIZATION=$(UTILIZATION_$(1)) MIN_CORE_WIDTH=$(MIN_CORE_WIDTH_$(1)) \
  VT_LIST="$(call vt_list,$(1))" DONT_USE_CELLS="$(DONT_USE)" \
  MACRO_LEFS="$(foreach m,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(m).lef)" \
  MACRO_LIBS="$(foreach m,$(MACROS_$(1)),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)"

# A stage's log stays beside its database, and the tail is shown on a failure.
run_stage = $(call stage_env,$(1)) $(OPENROAD) flow/scripts/$(2).tcl > build/$(1)/$(3).log 2>&1 \
  || { tail -n 30 build/$(1)/$(3).log; echo "FAILED: $(1) $(3), see build/$(1)/$(3).log"; exit 1; }

define partition_rules
build/$(1)/1_synth.v: flow/$(1)/config.mk $(RTL_FILES) $(SDC_FUNC_$(1))
	mkdir -p build/$(1)
	rm -rf build/$(1)/orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
	  WORK_HOME=build/$(1)/orfs SDC_FUNC=$(SDC_FUNC_$(1)) NUM_CORES=4 "DONT_USE_CELLS=$(DONT_USE)" \
	  do-yosys-canonicalize do-yosys > build/$(1)/1_synth.log 2>&1 \
	  || { tail -n 30 build/$(1)/1_synth.log; exit 1; }
	cp build/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt build/$(1)/1_synth.stat
	cp build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@

build/$(1)/2_floorplan.odb: build/$(1)/1_synth.v $(SDC_FUNC_$(1)) flow/scripts/load.tcl \
  flow/scripts/floorplan.tcl flow/scripts/$(1)_macros.tcl
	$(call run_stage,$(1),floorplan,2_floorplan)

build/$(1)/3_pdn.odb: build/$(1)/2_floorplan.odb flow/scripts/pdn.tcl
	$(call run_stage,$(1),pdn,3_pdn)

build/$(1)/4_place.odb: build/$(1)/3_pdn.odb flow/scripts/place.tcl flow/scripts/report_timing.tcl
	$(call run_stage,$(1),place,4_place)

.PHONY: $(1)-place
$(1)-place: build/$(1)/4_place.odb
endef

$(foreach p,$(PARTITIONS),$(eval $(call partition_rules,$(p))))
