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
run_stage = $(call stage_env,$(1)) $(4) $(OPENROAD) flow/scripts/$(2).tcl > build/$(1)/$(3).log 2>&1 \
  || { tail -n 30 build/$(1)/$(3).log; echo "FAILED: $(1) $(3), see build/$(1)/$(3).log"; exit 1; }

define partition_rules
build/$(1)/1_synth.v: flow/$(1)/config.mk $(RTL_FILES) $(SDC_FUNC_$(1))
	mkdir -p build/$(1)
	rm -rf build/$(1)/orfs
	TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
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

build/$(1)/4_place.odb: build/$(1)/3_pdn.odb flow/scripts/place.tcl flow/scripts/scan_stitch.tcl \
  flow/scripts/report_timing.tcl
	$(call run_stage,$(1),place,4_place)

.PHONY: $(1)-place
$(1)-place: build/$(1)/4_place.odb

build/$(1)/abstract.sdc: $(SDC_FUNC_$(1))
	grep -v '^set_driving_cell' $$< > $$@

build/$(1)/$(1)_ss.lib build/$(1)/$(1).lef: build/$(1)/4_place.odb build/$(1)/abstract.sdc flow/scripts/abstract.tcl
	$(call run_stage,$(1),abstract,abstract_ss,CORNER=SS ABSTRACT_SDC=build/$(1)/abstract.sdc)

build/$(1)/$(1)_ff.lib: build/$(1)/4_place.odb build/$(1)/abstract.sdc flow/scripts/abstract.tcl
	$(call run_stage,$(1),abstract,abstract_ff,CORNER=FF ABSTRACT_SDC=build/$(1)/abstract.sdc)

.PHONY: $(1)-abstract
$(1)-abstract: build/$(1)/$(1)_ss.lib build/$(1)/$(1)_ff.lib build/$(1)/$(1).lef
endef

$(foreach p,$(PARTITIONS),$(eval $(call partition_rules,$(p))))

# TOP
# Only synthesis so far: the top's floorplan waits for the partitions' views.
build/mre_top/1_synth.v: flow/mre_top/config.mk $(RTL_FILES) $(SDC_FUNC_mre_top)
	mkdir -p build/mre_top
	rm -rf build/mre_top/orfs
	TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/mre_top/config.mk \
	  WORK_HOME=build/mre_top/orfs SDC_FUNC=$(SDC_FUNC_mre_top) NUM_CORES=4 "DONT_USE_CELLS=$(DONT_USE)" \
	  do-yosys-canonicalize do-yosys > build/mre_top/1_synth.log 2>&1 \
	  || { tail -n 30 build/mre_top/1_synth.log; exit 1; }
	cp build/mre_top/orfs/reports/asap7/mre_top/base/synth_stat.txt build/mre_top/1_synth.stat
	cp build/mre_top/orfs/results/asap7/mre_top/base/1_2_yosys.v $@

# LAYOUT PICTURES
# KLayout draws the placed DEF headless; OpenROAD's own save_image needs a display.
cell_lefs = $(foreach vt,$(call vt_list,$(1)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
  $(foreach m,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(m).lef)

build/%/4_place.png: build/%/4_place.odb flow/scripts/layout_image.py
	PLATFORM_DIR=$(PLATFORM_DIR) CELL_LEFS="$(call cell_lefs,$*)" klayout -zz \
	  -rd def_file=build/$*/4_place.def -rd image_file=$@ \
	  -rd width=$$(sed -n 's/^die_um \([0-9.]*\) x.*/\1/p' build/$*/outline.txt) \
	  -r flow/scripts/layout_image.py

# FLOORPLAN CHECK
# The placed DEF is held to the plan. The bad case flips the westmost hash
# bank so that its pins face the core boundary, and must be refused.
check_env = DESIGN_NAME=$(1) LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(call cell_lefs,$(1))"

.PHONY: check-floorplan check-floorplan-bad $(foreach p,$(PARTITIONS),check-floorplan-$(p))
check-floorplan: $(foreach p,$(PARTITIONS),check-floorplan-$(p))

check-floorplan-%: build/%/4_place.odb scripts/check_floorplan.tcl
	$(call check_env,$*) DEF=build/$*/4_place.def $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-bad: build/mre_lookup/4_place.odb tests/cases/floorplan_bad_macro.sed
	sed -f tests/cases/floorplan_bad_macro.sed build/mre_lookup/4_place.def > build/mre_lookup/4_place.bad.def
	if $(call check_env,mre_lookup) DEF=build/mre_lookup/4_place.bad.def $(OPENROAD) scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	else echo "check_floorplan refused the bad floorplan, as it must"; fi

# STAGE CHECKS ON BAD CONSTRAINTS
# Each case edits the slice's SDC and runs the floorplan stage, which must stop:
# one names a port that does not exist, the other drops the copy bus delays.
.PHONY: flow-checks-bad
flow-checks-bad: build/mre_slice/1_synth.v tests/cases/sdc_unmatched.sed tests/cases/sdc_unconstrained.sed
	for case in unmatched unconstrained; do \
	  mkdir -p build/mre_slice/bad_$$case; \
	  cp build/mre_slice/1_synth.v build/mre_slice/bad_$$case/; \
	  sed -f tests/cases/sdc_$$case.sed $(SDC_FUNC_mre_slice) > build/mre_slice/bad_$$case/func.sdc; \
	  if $(call stage_env,mre_slice) BUILD_DIR=build/mre_slice/bad_$$case SDC_FILE=build/mre_slice/bad_$$case/func.sdc \
	    $(OPENROAD) flow/scripts/floorplan.tcl > build/mre_slice/bad_$$case/2_floorplan.log 2>&1; then \
	    echo "floorplan stage passed the $$case SDC"; exit 1; \
	  else grep -m3 "^ERROR\|^Error\|^Warning: There" build/mre_slice/bad_$$case/2_floorplan.log; \
	    echo "floorplan stage refused the $$case SDC, as it must"; fi; \
	done

# CI RUN
# The slice through placement, with the stage checks above, and its floorplan check.
.PHONY: ci-flow
ci-flow: build/mre_slice/4_place.odb check-floorplan-mre_slice
