# PROJECT CHECKS
# Targets that the sign-off command does not measure: flat timing across the
# levels, the clock targets, the design targets and the IR sum. Each exits
# non-zero on a miss, and each has a -bad target that must see it fail.

CHECKS_DIR := build/checks
CHECK_LEVELS := mre_top mre_slice mre_lookup
STA := sta -no_init -no_splash -threads 4 -exit

# FLAT INPUTS
# FLAT_SOURCE=signoff reads each level's sign-off output (layout/final.v and
# parasitics/CORNER.spef). FLAT_SOURCE=estimate writes both from the latest
# database of each level, with placement estimates for the wires.
FLAT_SOURCE ?= signoff
SIGNOFF_OUT ?= build/signoff

latest_odb = $(firstword $(wildcard build/$(1)/6_final.odb) build/$(1)/4_place.odb)
latest_def = $(firstword $(wildcard build/$(1)/6_final.def) build/$(1)/4_place.def)

check_libs = $(foreach vt,R L SL,$(foreach group,AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(foreach m,fakeram_256x64 fakeram7_256x34 fakeram7_256x32,$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

estimate_inputs = check-estimate
# Clocks propagate only when every level's latest database has its tree.
ESTIMATE_CLOCK_TREE := $(if $(filter 3,$(words $(wildcard $(foreach level,$(CHECK_LEVELS),build/$(level)/6_final.odb)))),1,0)

ifeq ($(FLAT_SOURCE),estimate)
flat_dir = $(CHECKS_DIR)/estimate/$(1)
flat_inputs = $(estimate_inputs)
CLOCK_TREE := $(ESTIMATE_CLOCK_TREE)
else
flat_dir = $(SIGNOFF_OUT)/$(1)
flat_inputs =
CLOCK_TREE := 1
endif

# The databases are read, never remade here: a level whose database is newer
# than its export is exported again.
.PHONY: check-estimate
check-estimate:
	@for level in $(CHECK_LEVELS); do \
	  case $$level in \
	    mre_top) odb=$(call latest_odb,mre_top); views="$(call view_libs,SS)" ;; \
	    mre_slice) odb=$(call latest_odb,mre_slice); views= ;; \
	    mre_lookup) odb=$(call latest_odb,mre_lookup); views= ;; \
	  esac; \
	  out=$(CHECKS_DIR)/estimate/$$level; \
	  [ -f $$odb ] || { echo "MISS: $$level has no $$odb"; exit 1; }; \
	  [ $$out/layout/final.v -nt $$odb ] && continue; \
	  echo "exporting $$level from $$odb"; mkdir -p $$out; \
	  LIBS="$(call check_libs,SS) $$views" ODB=$$odb OUT_DIR=$$out PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(OPENROAD) scripts/flat_estimate.tcl > $$out.log 2>&1 || { tail -n 20 $$out.log; exit 1; }; \
	done

# The undecoded AHB address bits and a few tie cells drive no load and need
# no parasitics. Each partition's scan outputs reach a top port with no wire
# of the top between them, which leaves 20 drivers partly annotated.
MAX_UNANNOTATED ?= 24

flat_env = CORNER=$(1) MODE=$(2) MAX_UNANNOTATED=$(MAX_UNANNOTATED) CLOCK_TREE=$(CLOCK_TREE) \
  TOP_DIR=$(call flat_dir,mre_top) SLICE_DIR=$(call flat_dir,mre_slice) LOOKUP_DIR=$(call flat_dir,mre_lookup) \
  LIBS="$(call check_libs,$(1))"

# FLAT TIMING
# One session a corner and mode, one after another, each with 4 threads.
.PHONY: check-flat check-flat-bad
check-flat: $(flat_inputs)
	@mkdir -p $(CHECKS_DIR)/flat
	@failed=0; \
	for run in SS:func SS:shift FF:func FF:shift; do \
	  corner=$${run%%:*}; mode=$${run#*:}; \
	  log=$(CHECKS_DIR)/flat/$$corner.$$mode.log; \
	  $(call flat_env,$${corner},$${mode}) $(STA) scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
	  grep -v '^Warning' $$log | sed -n '/^parasitics:/,$$p'; \
	done; \
	exit $$failed

# A slice three times slower must fail its groups, and a missing SPEF must
# stop the check. Release 1.1's shift constraints, which held scan_en at 1,
# must fail both the flat check and the port-budget session, since the
# registers behind the clock gates then have no clock arrival.
estimate_env = $(call flat_env,SS,func) CLOCK_TREE=$(ESTIMATE_CLOCK_TREE) TOP_DIR=$(CHECKS_DIR)/estimate/mre_top \
  SLICE_DIR=$(CHECKS_DIR)/estimate/mre_slice LOOKUP_DIR=$(CHECKS_DIR)/estimate/mre_lookup

check-flat-bad: $(estimate_inputs) tests/cases/flat_slow_slice.tcl tests/cases/flat_shift_held.tcl
	mkdir -p $(CHECKS_DIR)/bad/mre_lookup/layout
	cp $(CHECKS_DIR)/estimate/mre_lookup/layout/final.v $(CHECKS_DIR)/bad/mre_lookup/layout/
	if $(estimate_env) CASE=tests/cases/flat_slow_slice.tcl $(STA) scripts/flat_timing.tcl \
	  > $(CHECKS_DIR)/bad/flat_slow_slice.log 2>&1; then \
	  echo "flat_timing passed a slow slice"; exit 1; fi
	grep "MISS: out of u_slice1: setup slack" $(CHECKS_DIR)/bad/flat_slow_slice.log
	if $(estimate_env) LOOKUP_DIR=$(CHECKS_DIR)/bad/mre_lookup $(STA) scripts/flat_timing.tcl \
	  > $(CHECKS_DIR)/bad/flat_no_spef.log 2>&1; then \
	  echo "flat_timing passed without the lookup's SPEF"; exit 1; fi
	grep "MISS: mre_lookup has no .*parasitics/SS.spef" $(CHECKS_DIR)/bad/flat_no_spef.log
	if $(estimate_env) MODE=shift CASE=tests/cases/flat_shift_held.tcl $(STA) scripts/flat_timing.tcl \
	  > $(CHECKS_DIR)/bad/flat_shift_held.log 2>&1; then \
	  echo "flat_timing passed registers without a clock arrival"; exit 1; fi
	grep "MISS: [1-9][0-9]* of [0-9]* register and macro clock pins have no clock arrival in shift" \
	  $(CHECKS_DIR)/bad/flat_shift_held.log
	if $(estimate_env) MODE=shift CASE=tests/cases/flat_shift_held.tcl BUDGET_FILE=$(CHECKS_DIR)/bad/budgets_shift_held.tsv \
	  $(STA) scripts/port_budgets.tcl > $(CHECKS_DIR)/bad/budgets_shift_held.log 2>&1; then \
	  echo "port_budgets wrote budgets with registers without a clock arrival"; exit 1; fi
	grep "MISS: [1-9][0-9]* of [0-9]* register and macro clock pins have no clock arrival in shift" \
	  $(CHECKS_DIR)/bad/budgets_shift_held.log
	@echo "flat_timing refused all three bad inputs, and port_budgets the held scan enable, as they must"

# CLOCK TARGETS
.PHONY: check-clocks check-clocks-bad
check-clocks: $(flat_inputs)
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; judged=0; \
	$(call flat_env,SS,func) $(STA) scripts/clock_targets.tcl 2>&1 \
	  | tee $(CHECKS_DIR)/clock_targets.log | grep -v '^Warning' || judged=1; \
	$(call flat_env,FF,func) $(STA) scripts/clock_targets.tcl 2>&1 \
	  | tee $(CHECKS_DIR)/clock_targets.FF.log | grep -v '^Warning' || judged=1; \
	exit $$judged

check-clocks-bad: $(flat_inputs)
	@mkdir -p $(CHECKS_DIR)/bad
	if $(call flat_env,SS,func) CASE=tests/cases/clock_slow_slice.tcl $(STA) scripts/clock_targets.tcl \
	  > $(CHECKS_DIR)/bad/clock_slow_slice.log 2>&1; then \
	  echo "clock_targets passed a slow slice tree"; exit 1; fi
	grep "MISS: port-register skew" $(CHECKS_DIR)/bad/clock_slow_slice.log
	@echo "clock_targets refused the slow slice tree, as it must"

# DESIGN TARGETS
design_lefs = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach m,fakeram_256x64 fakeram7_256x34 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(m).lef) $(view_lefs)
design_levels = $(foreach level,$(CHECK_LEVELS),--level $(level) $(call latest_def,$(level)) build/$(level)/1_synth.v)

.PHONY: check-design-targets check-design-targets-bad
check-design-targets:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(PYTHON) scripts/design_targets.py --lef $(design_lefs) $(design_levels) \
	  | tee $(CHECKS_DIR)/design_targets.log

# The plain band lies outside the floorplan's own rows, so it stays wider than
# the limit whatever the floorplan of the latest top.
check-design-targets-bad: tests/cases/design_targets_bad.sed tests/cases/design_targets_plain_band.sed
	mkdir -p $(CHECKS_DIR)/bad
	sed -f tests/cases/design_targets_bad.sed $(call latest_def,mre_slice) > $(CHECKS_DIR)/bad/mre_slice.def
	if $(PYTHON) scripts/design_targets.py --lef $(design_lefs) \
	  --level mre_top $(call latest_def,mre_top) build/mre_top/1_synth.v \
	  --level mre_slice $(CHECKS_DIR)/bad/mre_slice.def build/mre_slice/1_synth.v \
	  --level mre_lookup $(call latest_def,mre_lookup) build/mre_lookup/1_synth.v \
	  > $(CHECKS_DIR)/bad/design_targets.log 2>&1; then \
	  echo "design_targets passed the bad slice"; exit 1; fi
	grep "MISS: mre_slice: hold buffers" $(CHECKS_DIR)/bad/design_targets.log
	grep "MISS: mre_slice: SLVT cells" $(CHECKS_DIR)/bad/design_targets.log
	@echo "design_targets refused the bad slice, as it must"
	sed -f tests/cases/design_targets_plain_band.sed $(call latest_def,mre_top) > $(CHECKS_DIR)/bad/mre_top.def
	if $(PYTHON) scripts/design_targets.py --lef $(design_lefs) \
	  --level mre_top $(CHECKS_DIR)/bad/mre_top.def build/mre_top/1_synth.v \
	  --level mre_slice $(call latest_def,mre_slice) build/mre_slice/1_synth.v \
	  --level mre_lookup $(call latest_def,mre_lookup) build/mre_lookup/1_synth.v \
	  > $(CHECKS_DIR)/bad/design_targets_plain_band.log 2>&1; then \
	  echo "design_targets passed a top with a plain band"; exit 1; fi
	grep "MISS: the widest plain top area" $(CHECKS_DIR)/bad/design_targets_plain_band.log
	@echo "design_targets refused the plain band, as it must"

# IR SUM
ir_reports = $(foreach level,$(CHECK_LEVELS),$(level)=$(SIGNOFF_OUT)/$(level)/report.json)

.PHONY: check-ir check-ir-bad
check-ir:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(PYTHON) scripts/ir_sum.py $(ir_reports) | tee $(CHECKS_DIR)/ir_sum.log

check-ir-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	if $(PYTHON) scripts/ir_sum.py $(foreach level,$(CHECK_LEVELS),$(level)=tests/cases/ir_sum_over.$(level).json) \
	  > $(CHECKS_DIR)/bad/ir_sum.log 2>&1; then \
	  echo "ir_sum passed levels whose drops add to over 3%"; exit 1; fi
	grep "MISS: VDD drops" $(CHECKS_DIR)/bad/ir_sum.log
	@echo "ir_sum refused the levels' drops, as it must"

.PHONY: checks checks-bad
checks: check-flat check-clocks check-design-targets check-ir
checks-bad: check-flat-bad check-clocks-bad check-design-targets-bad check-ir-bad
