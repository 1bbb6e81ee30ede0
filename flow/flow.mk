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
SDC_SHIFT_mre_slice ?= constraints/mre_slice.shift.sdc
SDC_SHIFT_mre_lookup ?= constraints/mre_lookup.shift.sdc
# Each partition's flow times its ports against the committed port budgets
# (make budgets), which its sign-off holds it to.
BUDGET_SDC_mre_slice ?= constraints/mre_slice.budget.sdc
BUDGET_SDC_mre_lookup ?= constraints/mre_lookup.budget.sdc

# Every partition has this height. At the measured sizes it gives the strip
# about 5:1 (see the Floorplan section of the specification).
PARTITION_HEIGHT := 74.0

UTILIZATION_mre_slice := 0.54
UTILIZATION_mre_lookup := 0.52

# The lookup's eight banks stand in one row, as four facing pairs with an 8 um
# channel each (8 x 16.72 + 4 x 8 um), however small its logic comes out.
# The slice keeps its outline at freeze (65.232 x 74.0 um die): the narrower
# copy port after freeze (DR-33) took 35 um2 of cells out, and the top's
# floorplan, budgets and the die-area goal of the locked limits are set on
# that outline.
MIN_CORE_WIDTH_mre_slice := 63.07
MIN_CORE_WIDTH_mre_lookup := 165.76

# M5 strap offset from the core's west edge, in um, at a 5.4 um pitch. The
# lookup's puts a strap within 0.6 um of the middle of each pin channel
# (see the power grid script).
STRAP_OFFSET_mre_slice := 0.3
STRAP_OFFSET_mre_lookup := 4.1

MACROS_mre_slice := fakeram7_256x34 fakeram7_256x32
MACROS_mre_lookup := fakeram_256x64

vt_list = $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/$(1)/config.mk)

stage_env = DESIGN_NAME=$(1) BUILD_DIR=build/$(1) PLATFORM_DIR=$(PLATFORM_DIR) PARTITION_HEIGHT=$(PARTITION_HEIGHT) \
  SDC_FILE=$(SDC_FUNC_$(1)) BUDGET_SDC=$(BUDGET_SDC_$(1)) BUDGET_MODE=func UTILIZATION=$(UTILIZATION_$(1)) MIN_CORE_WIDTH=$(MIN_CORE_WIDTH_$(1)) \
  VT_LIST="$(call vt_list,$(1))" DONT_USE_CELLS="$(DONT_USE)" \
  MACRO_LEFS="$(foreach m,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(m).lef)" \
  MACRO_LIBS="$(foreach m,$(MACROS_$(1)),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)"

# A stage's log stays beside its database, and the tail is shown on a failure.
run_stage = $(call stage_env,$(1)) $(4) $(OPENROAD) flow/scripts/$(2).tcl > build/$(1)/$(3).log 2>&1 \
  || { tail -n 30 build/$(1)/$(3).log; echo "FAILED: $(1) $(3), see build/$(1)/$(3).log"; exit 1; }

# CONTENT STAMPS
# A stage depends on a stamp of its inputs' content, so a new checkout of
# unchanged files rebuilds nothing: the stamp's date moves only when the
# content does.
.PHONY: FORCE
stamp = build/stamps/$(1).sha256

define stamp_rule
$(call stamp,$(1)): FORCE
	@mkdir -p build/stamps
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# CLOCK TREE AND ROUTING
# Every level builds its tree to one latency at its port registers, in ps
# at SS, with delay buffers at its clock root. Leaf nets more than
# LEAF_TOLERANCE early on the mean get a buffer. Each SRAM's clock leads the
# registers that drive it by SRAM_ADVANCE at FF. Hold is repaired to a
# margin for the few picoseconds that flat timing loses against a partition
# alone.
PORT_LATENCY := 300
LEAF_TOLERANCE := 15
SRAM_ADVANCE := 42
HOLD_MARGIN := 12

# Nets across a bank in the middle of a partition can be led round its north
# end. Neither floorplan needs it now: the slice's banks stand at its edges.
MACRO_DETOURS_mre_slice := 0
MACRO_DETOURS_mre_lookup := 0
# Leaf drivers beside a bank with registers on its far side take the
# strongest clock buffer (see the clock tree script); the lookup's leaves
# meet the clock slew limit without it.
CROSSING_DRIVERS_mre_slice := 1
CROSSING_DRIVERS_mre_lookup := 0
# A leaf whose registers times their farthest distance pass this many
# micrometres takes the strongest clock buffer (see the clock tree script).
# The lookup's leaves meet the clock slew limit without it.
LEAF_LOAD_LIMIT_mre_slice := 350
LEAF_LOAD_LIMIT_mre_lookup := 0
clock_env = PORT_LATENCY=$(PORT_LATENCY) LEAF_TOLERANCE=$(LEAF_TOLERANCE) SRAM_ADVANCE=$(SRAM_ADVANCE) \
  HOLD_MARGIN=$(HOLD_MARGIN) MACRO_DETOURS=$(MACRO_DETOURS_$(1)) CROSSING_DRIVERS=$(CROSSING_DRIVERS_$(1)) \
  LEAF_LOAD_LIMIT=$(LEAF_LOAD_LIMIT_$(1))

# GDS
# KLayout streams the final DEF with the platform's layer map, as the stock
# final stage does. Its technology file names the LEFs relative to the DEF's
# folder, so it is written there.
stream_gds = $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
    --output build/$(1)/klayout.lyt --reference-dir build/$(1) \
    --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(call cell_lefs,$(1)) && \
  GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)/6_final.def \
    -rd in_files="$(foreach vt,$(call vt_list,$(1)),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)" \
    -rd seal_file="" -rd out_file=build/$(1)/6_final.gds -rd tech_file=build/$(1)/klayout.lyt -rd layer_map="" \
    -r $(FLOW_HOME)/util/def2stream.py > build/$(1)/6_final.gds.log 2>&1 \
  || { tail -n 30 build/$(1)/6_final.gds.log; exit 1; }

define partition_rules
$(eval $(call stamp_rule,$(1)-synth,flow/$(1)/config.mk $(RTL_FILES) $(SDC_FUNC_$(1))))
$(eval $(call stamp_rule,$(1)-floorplan,$(SDC_FUNC_$(1)) $(BUDGET_SDC_$(1)) flow/scripts/load.tcl flow/scripts/floorplan.tcl flow/scripts/$(1)_macros.tcl flow/flow.mk))
$(eval $(call stamp_rule,$(1)-pdn,flow/scripts/pdn.tcl))
$(eval $(call stamp_rule,$(1)-place,flow/scripts/place.tcl flow/scripts/mirror.tcl flow/scripts/scan_stitch.tcl flow/scripts/report_timing.tcl))
$(eval $(call stamp_rule,$(1)-cts,flow/scripts/corners.tcl flow/scripts/clock_arrivals.tcl flow/scripts/stage_report.tcl flow/scripts/cts.tcl flow/scripts/mirror.tcl))
$(eval $(call stamp_rule,$(1)-route,flow/scripts/route.tcl))
$(eval $(call stamp_rule,$(1)-final,flow/scripts/final.tcl flow/scripts/shift_report.tcl $(SDC_SHIFT_$(1)) $(BUDGET_SDC_$(1))))

build/$(1)/1_synth.v: $(call stamp,$(1)-synth)
	mkdir -p build/$(1)
	rm -rf build/$(1)/orfs
	TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
	  WORK_HOME=build/$(1)/orfs SDC_FUNC=$(SDC_FUNC_$(1)) NUM_CORES=4 "DONT_USE_CELLS=$(DONT_USE)" \
	  do-yosys-canonicalize do-yosys > build/$(1)/1_synth.log 2>&1 \
	  || { tail -n 30 build/$(1)/1_synth.log; exit 1; }
	cp build/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt build/$(1)/1_synth.stat
	cp build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@

build/$(1)/2_floorplan.odb: build/$(1)/1_synth.v $(call stamp,$(1)-floorplan)
	$(call run_stage,$(1),floorplan,2_floorplan)

build/$(1)/3_pdn.odb: build/$(1)/2_floorplan.odb $(call stamp,$(1)-pdn)
	$(call run_stage,$(1),pdn,3_pdn,STRAP_OFFSET=$(STRAP_OFFSET_$(1)))

build/$(1)/4_place.odb: build/$(1)/3_pdn.odb $(call stamp,$(1)-place)
	$(call run_stage,$(1),place,4_place)

build/$(1)/5_cts.odb: build/$(1)/4_place.odb $(call stamp,$(1)-cts)
	$(call run_stage,$(1),cts,5_cts,$(call clock_env,$(1)))

build/$(1)/5_grt.odb: build/$(1)/5_cts.odb $(call stamp,$(1)-route)
	$(call run_stage,$(1),route,5_grt,ROUTE_STAGE=5_grt HOLD_MARGIN=$(HOLD_MARGIN))

build/$(1)/6_route.odb: build/$(1)/5_grt.odb $(call stamp,$(1)-route)
	$(call run_stage,$(1),route,6_route,ROUTE_STAGE=6_route)

# One run of the final stage writes all four, so they are one grouped target.
build/$(1)/6_final.odb build/$(1)/6_final.def build/$(1)/6_final.v build/$(1)/6_final.rpt &: build/$(1)/6_route.odb $(call stamp,$(1)-final)
	$(call run_stage,$(1),final,6_final)
	$(call run_stage,$(1),shift_report,6_final.shift,SDC_FILE=$(SDC_SHIFT_$(1)) BUDGET_MODE=shift)

build/$(1)/6_final.gds: build/$(1)/6_final.def
	$$(call stream_gds,$(1))

# ROUTING ECO
# When detailed routing leaves a few markers it saves 6_route_drc and stops.
# This reroutes the nets named in its report and writes 6_route if none is
# left.
.PHONY: $(1)-route-eco
$(1)-route-eco:
	$(call run_stage,$(1),route_eco,6_route_eco)

.PHONY: $(1)-final
$(1)-final: build/$(1)/6_final.gds build/$(1)/6_route.png

.PHONY: $(1)-place
$(1)-place: build/$(1)/4_place.odb
endef

$(foreach p,$(PARTITIONS),$(eval $(call partition_rules,$(p))))

# LAYOUT PICTURES
# KLayout draws the placed DEF headless; OpenROAD's own save_image needs a display.
cell_lefs = $(foreach vt,$(call vt_list,$(1)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
  $(foreach m,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(m).lef)

build/%/4_place.png: build/%/4_place.odb flow/scripts/layout_image.py
	PLATFORM_DIR=$(PLATFORM_DIR) CELL_LEFS="$(call cell_lefs,$*)" klayout -zz \
	  -rd def_file=build/$*/4_place.def -rd image_file=$@ \
	  -r flow/scripts/layout_image.py

build/%/6_route.png: build/%/6_final.def flow/scripts/route_image.py
	PLATFORM_DIR=$(PLATFORM_DIR) CELL_LEFS="$(call cell_lefs,$*)" klayout -zz \
	  -rd def_file=build/$*/6_final.def -rd image_file=$@ \
	  -r flow/scripts/route_image.py

# FLOORPLAN CHECK
# The placed DEF is held to the plan. The bad case flips the slice's rewrite
# bank so that its pins face the core boundary, and must be refused.
check_env = DESIGN_NAME=$(1) PARTITION_HEIGHT=$(PARTITION_HEIGHT) LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(call cell_lefs,$(1))"

.PHONY: check-floorplan check-floorplan-bad $(foreach p,$(PARTITIONS),check-floorplan-$(p))
check-floorplan: $(foreach p,$(PARTITIONS),check-floorplan-$(p))

define check_rule
check-floorplan-$(1): build/$(1)/4_place.odb scripts/check_floorplan.tcl
	$$(call check_env,$(1)) DEF=build/$(1)/4_place.def $$(OPENROAD) scripts/check_floorplan.tcl
endef
$(foreach p,$(PARTITIONS),$(eval $(call check_rule,$(p))))

check-floorplan-bad: build/mre_slice/4_place.odb tests/cases/floorplan_bad_macro.sed
	sed -f tests/cases/floorplan_bad_macro.sed build/mre_slice/4_place.def > build/mre_slice/4_place.bad.def
	if $(call check_env,mre_slice) DEF=build/mre_slice/4_place.bad.def $(OPENROAD) scripts/check_floorplan.tcl \
	  > build/mre_slice/check_floorplan.bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	grep "MISS: .*faces its pins to the core edge" build/mre_slice/check_floorplan.bad.log
	@echo "check_floorplan refused the bad floorplan, as it must"

# STAGE CHECKS ON BAD INPUTS
# Each case must stop its stage with the message of the check it aims at: an
# SDC query that names no port, copy bus outputs without a delay, two bitmap
# banks on one spot, and a tap cell cut from VDD. A stop for any other reason
# fails the target. The bad SDCs are read without the port budgets, which
# would give the copy outputs their delays back.
.PHONY: flow-checks-bad
flow-checks-bad: build/mre_slice/3_pdn.odb tests/cases/sdc_unmatched.sed tests/cases/sdc_unconstrained.sed \
  tests/cases/macro_overlap.tcl tests/cases/supply_unconnected.tcl
	for case in "unmatched:match nothing" "unconstrained:check_setup found unconstrained"; do \
	  name=$${case%%:*}; mkdir -p build/mre_slice/bad_$$name; \
	  cp build/mre_slice/1_synth.v build/mre_slice/bad_$$name/; \
	  sed -f tests/cases/sdc_$$name.sed $(SDC_FUNC_mre_slice) > build/mre_slice/bad_$$name/func.sdc; \
	  if $(call stage_env,mre_slice) BUILD_DIR=build/mre_slice/bad_$$name SDC_FILE=build/mre_slice/bad_$$name/func.sdc BUDGET_SDC= \
	    $(OPENROAD) flow/scripts/floorplan.tcl > build/mre_slice/bad_$$name/2_floorplan.log 2>&1; then \
	    echo "floorplan stage passed the $$name SDC"; exit 1; fi; \
	  grep "$${case#*:}" build/mre_slice/bad_$$name/2_floorplan.log || exit 1; \
	  echo "floorplan stage refused the $$name SDC, as it must"; \
	done
	for case in "macro_overlap:illegal macro" "supply_unconnected:unconnected supply pins"; do \
	  name=$${case%%:*}; \
	  if $(call stage_env,mre_slice) $(OPENROAD) tests/cases/$$name.tcl > build/mre_slice/bad_$$name.log 2>&1; then \
	    echo "the $$name case passed"; exit 1; fi; \
	  grep "$${case#*:}" build/mre_slice/bad_$$name.log || exit 1; \
	  echo "the $$name case was refused, as it must"; \
	done

# CI RUN
# The slice through placement, whose stages stop on a constraint or supply
# fault, its floorplan check, and each check once more on a bad input.
.PHONY: ci-flow
ci-flow: build/mre_slice/4_place.odb check-floorplan-mre_slice check-floorplan-bad flow-checks-bad
