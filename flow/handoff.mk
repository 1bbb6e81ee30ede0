# HAND-OFF VIEWS
# Every view that chip integration takes, written into HANDOFF_DIR from the
# routed databases in HANDOFF_SOURCE. With the default source, make first
# rebuilds whatever database, view or sign-off output is out of date.
HANDOFF_SOURCE ?= build
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_LEVELS := mre_slice mre_lookup mre_top
HANDOFF_MODES := func shift
FLAT_RUNS := SS.func SS.shift FF.func FF.shift

.PHONY: handoff handoff-bad
handoff: $(HANDOFF_DIR)/MANIFEST.txt

# MANIFEST ENTRIES
# level, view, file within HANDOFF_DIR and its source, for each view
handoff_files :=
handoff_args :=
define add_view
handoff_files += $(HANDOFF_DIR)/$(3)
handoff_args += --view '$(1)|$(2)|$(3)|$(4)'
endef

# GDS, NETLIST, PARASITICS AND CONSTRAINTS OF EVERY LEVEL
# The netlist leaves out the cells without signal pins, as the sign-off
# export does. ASAP7 has one set of extraction rules, so the final stage's
# one extraction serves SS, TT and FF.
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_SOURCE)/$(1)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_SOURCE)/$(1)/6_final.odb flow/scripts/handoff_netlist.tcl
	mkdir -p $$(@D) $(HANDOFF_WORK)
	ODB=$$< NETLIST=$$@ $(OPENROAD) flow/scripts/handoff_netlist.tcl > $(HANDOFF_WORK)/$(1).v.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/$(1).v.log; rm -f $$@; exit 1; }

$(HANDOFF_DIR)/$(1)/$(1).spef: $(HANDOFF_SOURCE)/$(1)/6_final.odb
	mkdir -p $$(@D)
	cp $(HANDOFF_SOURCE)/$(1)/6_final.spef $$@

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1).$(mode).sdc): $(HANDOFF_DIR)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc
	mkdir -p $$(@D)
	cp $$< $$@

$(call add_view,$(1),GDS,$(1)/$(1).gds,$(HANDOFF_SOURCE)/$(1)/6_final.gds$(if $(filter mre_top,$(1)), merged with the GDS of both partitions))
$(call add_view,$(1),netlist,$(1)/$(1).v,$(HANDOFF_SOURCE)/$(1)/6_final.odb without fill and tap cells)
$(call add_view,$(1),SPEF,$(1)/$(1).spef,$(HANDOFF_SOURCE)/$(1)/6_final.spef extracted from 6_final.odb for SS and TT and FF)
$(foreach mode,$(HANDOFF_MODES),$(eval $(call add_view,$(1),SDC $(mode),$(1)/$(1).$(mode).sdc,constraints/$(1).$(mode).sdc)))
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# PARTITION ABSTRACTS
# The top's own flow and sign-off read these views, so they are the very
# files of the view rules, copied.
define handoff_partition
$(HANDOFF_DIR)/$(1)/$(1).lef: $(HANDOFF_SOURCE)/abstracts/$(1)/$(1).lef
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(HANDOFF_SOURCE)/abstracts/$(1)/$(1)_%.lib
	mkdir -p $$(@D)
	cp $$< $$@

$(call add_view,$(1),LEF,$(1)/$(1).lef,$(HANDOFF_SOURCE)/abstracts/$(1)/$(1).lef from $(1)/6_final.odb)
$(foreach corner,$(VIEW_CORNERS),$(eval $(call add_view,$(1),Liberty $(corner),$(1)/$(1)_$(corner).lib,$(HANDOFF_SOURCE)/abstracts/$(1)/$(1)_$(corner).lib from $(1)/6_final.odb)))
endef
$(foreach partition,$(TOP_PARTITIONS),$(eval $(call handoff_partition,$(partition))))

# TOP ABSTRACT
# Written as the partitions' views are, by the same script: one corner a
# session, from the functional SDC without its driving cells, against the
# partitions' views at that corner.
handoff_top_env = DESIGN_NAME=mre_top BUILD_DIR=$(HANDOFF_SOURCE)/mre_top VIEW_DIR=$(HANDOFF_DIR)/mre_top \
  PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(HANDOFF_WORK)/mre_top.views.sdc VT_LIST="$(call vt_list,mre_top)" \
  MACRO_LIBS="$(foreach p,$(TOP_PARTITIONS),$(HANDOFF_SOURCE)/abstracts/$(p)/$(p)_$(1).lib) \
    $(foreach m,$(sort $(foreach p,$(TOP_PARTITIONS),$(MACROS_$(p)))),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)"

$(HANDOFF_WORK)/mre_top.views.sdc: $(SDC_FUNC_mre_top)
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(HANDOFF_DIR)/mre_top/mre_top.lef: $(HANDOFF_SOURCE)/mre_top/6_final.odb $(HANDOFF_WORK)/mre_top.views.sdc \
  flow/scripts/partition_views.tcl
	mkdir -p $(@D)
	$(call handoff_top_env,SS) VIEW=lef $(OPENROAD) flow/scripts/partition_views.tcl > $(HANDOFF_WORK)/mre_top.lef.log 2>&1 \
	  || { tail -n 30 $(HANDOFF_WORK)/mre_top.lef.log; rm -f $@; exit 1; }

$(HANDOFF_DIR)/mre_top/mre_top_%.lib: $(HANDOFF_SOURCE)/mre_top/6_final.odb $(HANDOFF_WORK)/mre_top.views.sdc \
  $(foreach p,$(TOP_PARTITIONS),$(HANDOFF_SOURCE)/abstracts/$(p)/$(p)_%.lib) flow/scripts/partition_views.tcl
	mkdir -p $(@D)
	$(call handoff_top_env,$*) VIEW=timing CORNER=$* $(OPENROAD) flow/scripts/partition_views.tcl \
	  > $(HANDOFF_WORK)/mre_top.$*.log 2>&1 || { tail -n 30 $(HANDOFF_WORK)/mre_top.$*.log; rm -f $@; exit 1; }

$(HANDOFF_DIR)/mre_top/htree_skew.rpt: $(HANDOFF_SOURCE)/mre_top/htree_skew.rpt
	mkdir -p $(@D)
	cp $< $@

$(eval $(call add_view,mre_top,LEF,mre_top/mre_top.lef,write_abstract_lef on $(HANDOFF_SOURCE)/mre_top/6_final.odb))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call add_view,mre_top,Liberty $(corner),mre_top/mre_top_$(corner).lib,write_timing_model on $(HANDOFF_SOURCE)/mre_top/6_final.odb)))
$(eval $(call add_view,mre_top,H-tree tap skew,mre_top/htree_skew.rpt,$(HANDOFF_SOURCE)/mre_top/htree_skew.rpt))

# FLAT INPUTS
# Flat timing reads each level's sign-off output. With the default source a
# level whose GDS is newer than its sign-off run is signed off again first,
# as make signoff does it; the partitions go first, because the top's
# levels check reads their reports.
ifeq ($(HANDOFF_SOURCE),build)
handoff_flat_inputs := $(foreach level,$(CHECK_LEVELS),build/signoff/$(level)/report.json)

build/signoff/mre_slice/report.json build/signoff/mre_lookup/report.json: build/signoff/%/report.json: build/%/6_final.gds
	$(SIGNOFF) run signoff/$*.toml -j $(JOBS) --out build/signoff/$* > build/signoff-$*.log 2>&1 \
	  || { tail -n 5 build/signoff-$*.log; exit 1; }

build/signoff/mre_top/report.json: build/mre_top/6_final.gds $(foreach c,$(VIEW_CORNERS),$(call view_libs,$(c))) \
  build/signoff/mre_slice/report.json build/signoff/mre_lookup/report.json
	$(SIGNOFF) run signoff/mre_top.toml -j $(JOBS) --out build/signoff/mre_top > build/signoff-mre_top.log 2>&1 \
	  || { tail -n 5 build/signoff-mre_top.log; exit 1; }
else
handoff_flat_inputs := $(foreach level,$(CHECK_LEVELS),$(HANDOFF_SOURCE)/signoff/$(level)/layout/final.v \
  $(foreach corner,SS FF,$(HANDOFF_SOURCE)/signoff/$(level)/parasitics/$(corner).spef))
endif

handoff_flat_env = $(call flat_env,$(1),$(2)) CLOCK_TREE=1 TOP_DIR=$(HANDOFF_SOURCE)/signoff/mre_top \
  SLICE_DIR=$(HANDOFF_SOURCE)/signoff/mre_slice LOOKUP_DIR=$(HANDOFF_SOURCE)/signoff/mre_lookup

# FLAT TIMING REPORTS
# A timing miss is written in the report and does not stop the hand-off,
# which goes on from the best routed database. A run that ends without its
# verdict or its report fails.
$(HANDOFF_DIR)/mre_top/flat/%.paths.rpt: $(handoff_flat_inputs) scripts/flat_timing.tcl scripts/flat_load.tcl \
  constraints/mre_top.func.sdc constraints/mre_top.shift.sdc
	mkdir -p $(@D)
	rm -f $@
	run=$*; corner=$${run%%.*}; mode=$${run#*.}; \
	$(call handoff_flat_env,$${corner},$${mode}) FLAT_REPORT_DIR=$(@D) $(STA) scripts/flat_timing.tcl > $(@D)/$*.log 2>&1; \
	if ! tail -n 1 $(@D)/$*.log | grep -Eq "^flat_timing: $${corner} $${mode} (passed|FAILED with [0-9]+ misses)$$" \
	  || [ ! -s $@ ]; then tail -n 20 $(@D)/$*.log; rm -f $@; echo "FAILED: flat timing did not run at $*"; exit 1; fi

$(foreach run,$(FLAT_RUNS),$(eval $(call add_view,mre_top,flat paths $(run),mre_top/flat/$(run).paths.rpt,flat timing of $(HANDOFF_SOURCE)/signoff/*)))

# PORT BUDGETS
# The boundary times of every partition pin in each corner and mode, then
# one SDC a partition and the table for the integration notes.
$(HANDOFF_WORK)/budgets/%.tsv: $(handoff_flat_inputs) scripts/port_budgets.tcl scripts/flat_load.tcl \
  constraints/mre_top.func.sdc constraints/mre_top.shift.sdc
	mkdir -p $(@D)
	run=$*; corner=$${run%%.*}; mode=$${run#*.}; \
	$(call handoff_flat_env,$${corner},$${mode}) BUDGET_FILE=$@ $(STA) scripts/port_budgets.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -n 20 $(@D)/$*.log; rm -f $@; exit 1; }

handoff_budgets := $(foreach p,$(TOP_PARTITIONS),$(HANDOFF_DIR)/$(p)/$(p).budget.sdc) $(HANDOFF_DIR)/port_budgets.rst
$(handoff_budgets) &: $(foreach run,$(FLAT_RUNS),$(HANDOFF_WORK)/budgets/$(run).tsv) scripts/port_budgets.py \
  $(foreach p,$(TOP_PARTITIONS),$(foreach mode,$(HANDOFF_MODES),constraints/$(p).$(mode).sdc))
	$(PYTHON) scripts/port_budgets.py $(foreach run,$(FLAT_RUNS),--table $(run)=$(HANDOFF_WORK)/budgets/$(run).tsv) \
	  --out $(HANDOFF_DIR) --rst $(HANDOFF_DIR)/port_budgets.rst --source "$(HANDOFF_SOURCE)/signoff"

$(foreach p,$(TOP_PARTITIONS),$(eval $(call add_view,$(p),port budgets,$(p)/$(p).budget.sdc,flat timing of $(HANDOFF_SOURCE)/signoff/*)))
$(eval $(call add_view,mre_top,port budget table,port_budgets.rst,flat timing of $(HANDOFF_SOURCE)/signoff/*))

# MANIFEST
# Every view is listed with its size and source, and a missing or empty view
# fails the target. The bad case must be refused for both.
$(HANDOFF_DIR)/MANIFEST.txt: $(handoff_files) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --out $@ $(handoff_args)

handoff-bad: scripts/handoff_manifest.py
	mkdir -p $(HANDOFF_WORK)/bad
	: > $(HANDOFF_WORK)/bad/empty.lef
	rm -f $(HANDOFF_WORK)/bad/missing.lib
	if $(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_WORK)/bad --out $(HANDOFF_WORK)/bad/MANIFEST.txt \
	  --view 'mre_slice|LEF|empty.lef|none' --view 'mre_slice|Liberty SS|missing.lib|none' \
	  > $(HANDOFF_WORK)/bad/manifest.log 2>&1; then echo "handoff_manifest passed an empty and a missing view"; exit 1; fi
	grep "MISS: mre_slice LEF: .*empty.lef is empty" $(HANDOFF_WORK)/bad/manifest.log
	grep "MISS: mre_slice Liberty SS: .*missing.lib is missing" $(HANDOFF_WORK)/bad/manifest.log
	@echo "handoff_manifest refused the empty and the missing view, as it must"

# COMMITTED PORT BUDGETS
# The budget SDC and the sign-off port limits of each partition, written
# into constraints/ and signoff/ from the tables of a finished hand-off.
# BUDGET_TABLES names its work/budgets folder and BUDGET_RUN the run that
# made it. Nothing is rebuilt first, and CI does not run it.
BUDGET_TABLES ?= $(HANDOFF_WORK)/budgets
BUDGET_RUN ?=

.PHONY: budgets
budgets:
	@test -n "$(BUDGET_RUN)" || { echo "FAILED: name the run of $(BUDGET_TABLES) in BUDGET_RUN"; exit 1; }
	$(PYTHON) scripts/port_budgets.py $(foreach run,$(FLAT_RUNS),--table $(run)=$(BUDGET_TABLES)/$(run).tsv) \
	  --sdc 'constraints/{partition}.budget.sdc' --toml 'signoff/{partition}.budget.toml' \
	  --source "run $(BUDGET_RUN)" --remake "make budgets"
