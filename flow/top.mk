# TOP LEVEL
# mre_top is built from its own synthesis and from views of the placed
# partitions. The views are rebuilt whenever a partition's placement changes.
VIEW_CORNERS := SS TT FF
TOP_PARTITIONS := mre_slice mre_lookup

view_lefs = $(foreach p,$(TOP_PARTITIONS),build/abstracts/$(p)/$(p).lef)
view_libs = $(foreach p,$(TOP_PARTITIONS),build/abstracts/$(p)/$(p)_$(1).lib)

# The SRAM views are read too, although no SRAM sits in the top netlist,
# because the top SDC also serves flat timing and derates their cells.
top_macro_libs = $(call view_libs,SS) \
  $(foreach m,$(sort $(foreach p,$(TOP_PARTITIONS),$(MACROS_$(p)))),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

top_env = DESIGN_NAME=mre_top BUILD_DIR=build/mre_top PLATFORM_DIR=$(PLATFORM_DIR) \
  SDC_FILE=$(SDC_FUNC_mre_top) VT_LIST="$(call vt_list,mre_top)" DONT_USE_CELLS="$(DONT_USE)" \
  MACRO_LEFS="$(view_lefs)" MACRO_LIBS="$(top_macro_libs)"

run_top_stage = $(top_env) $(OPENROAD) flow/scripts/$(1).tcl > build/mre_top/$(2).log 2>&1 \
  || { tail -n 30 build/mre_top/$(2).log; echo "FAILED: mre_top $(2), see build/mre_top/$(2).log"; exit 1; }

# SYNTHESIS
# The front end gives each partition instance its module's parameter values,
# which OpenROAD's netlist reader rejects. No instance overrides one, so the
# list is dropped from the netlist.
$(eval $(call stamp_rule,mre_top-synth,flow/mre_top/config.mk $(RTL_FILES) $(SDC_FUNC_mre_top)))
build/mre_top/1_synth.v: $(call stamp,mre_top-synth)
	mkdir -p build/mre_top
	rm -rf build/mre_top/orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/mre_top/config.mk \
	  WORK_HOME=build/mre_top/orfs SDC_FUNC=$(SDC_FUNC_mre_top) NUM_CORES=4 "DONT_USE_CELLS=$(DONT_USE)" \
	  do-yosys-canonicalize do-yosys > build/mre_top/1_synth.log 2>&1 \
	  || { tail -n 30 build/mre_top/1_synth.log; exit 1; }
	cp build/mre_top/orfs/reports/asap7/mre_top/base/synth_stat.txt build/mre_top/1_synth.stat
	perl -0pe 's/^(\s*mre_(?:slice|lookup)) #\(\n.*?^\s*\) (u_\w+ \()/$$1 $$2/gms' \
	  build/mre_top/orfs/results/asap7/mre_top/base/1_2_yosys.v > $@

# PARTITION VIEWS
# The views are written from the routed partition. The timing views come
# from the partition's SDC without its driving cells, which
# write_timing_model would otherwise add to every arc.
view_env = DESIGN_NAME=$(1) BUILD_DIR=build/$(1) VIEW_DIR=build/abstracts/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
  SDC_FILE=build/abstracts/$(1)/$(1).views.sdc VT_LIST="$(call vt_list,$(1))" \
  MACRO_LIBS="$(foreach m,$(MACROS_$(1)),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)"

define view_rules
$(eval $(call stamp_rule,$(1)-views,$(SDC_FUNC_$(1)) flow/scripts/partition_views.tcl flow/scripts/load.tcl))
build/abstracts/$(1)/$(1).views.sdc: $(call stamp,$(1)-views)
	mkdir -p build/abstracts/$(1)
	sed '/set_driving_cell/d' $(SDC_FUNC_$(1)) > $$@

build/abstracts/$(1)/$(1).lef: build/$(1)/6_final.odb $(call stamp,$(1)-views)
	mkdir -p build/abstracts/$(1)
	$(call view_env,$(1)) VIEW=lef $(OPENROAD) flow/scripts/partition_views.tcl > build/abstracts/$(1)/lef.log 2>&1 \
	  || { tail -n 30 build/abstracts/$(1)/lef.log; exit 1; }

# The netlist and parasitics for the top ECO's flat session (see
# flat_reference_shift in flow/scripts/top_corners.tcl).
build/abstracts/$(1)/$(1).flat.v build/abstracts/$(1)/$(1).flat.spef &: build/$(1)/6_final.odb $(call stamp,$(1)-views)
	mkdir -p build/abstracts/$(1)
	$(call view_env,$(1)) VIEW=flat $(OPENROAD) flow/scripts/partition_views.tcl > build/abstracts/$(1)/flat.log 2>&1 \
	  || { tail -n 30 build/abstracts/$(1)/flat.log; exit 1; }

$(foreach c,$(VIEW_CORNERS),build/abstracts/$(1)/$(1)_$(c).lib): build/abstracts/$(1)/$(1)_%.lib: \
  build/$(1)/6_final.odb build/abstracts/$(1)/$(1).views.sdc
	$(call view_env,$(1)) VIEW=timing CORNER=$$* $(OPENROAD) flow/scripts/partition_views.tcl \
	  > build/abstracts/$(1)/$$*.log 2>&1 || { tail -n 30 build/abstracts/$(1)/$$*.log; exit 1; }

.PHONY: $(1)-views
$(1)-views: build/abstracts/$(1)/$(1).lef $(foreach c,$(VIEW_CORNERS),build/abstracts/$(1)/$(1)_$(c).lib)
endef

$(foreach p,$(TOP_PARTITIONS),$(eval $(call view_rules,$(p))))

# FLOORPLAN, POWER GRID, PLACEMENT
$(eval $(call stamp_rule,mre_top-floorplan,$(SDC_FUNC_mre_top) flow/scripts/load.tcl flow/scripts/top_load.tcl flow/scripts/top_floorplan.tcl))
$(eval $(call stamp_rule,mre_top-pdn,flow/scripts/top_load.tcl flow/scripts/top_pdn.tcl))
$(eval $(call stamp_rule,mre_top-place,flow/scripts/top_load.tcl flow/scripts/top_place.tcl flow/scripts/mirror.tcl flow/scripts/scan_stitch.tcl flow/scripts/report_timing.tcl))

build/mre_top/2_floorplan.odb: build/mre_top/1_synth.v $(view_lefs) $(call view_libs,SS) $(call stamp,mre_top-floorplan)
	$(call run_top_stage,top_floorplan,2_floorplan)

build/mre_top/3_pdn.odb: build/mre_top/2_floorplan.odb $(call stamp,mre_top-pdn)
	$(call run_top_stage,top_pdn,3_pdn)

build/mre_top/4_place.odb: build/mre_top/3_pdn.odb $(call stamp,mre_top-place)
	$(call run_top_stage,top_place,4_place)

# STATIC DROP ESTIMATE
# The grid is judged on the placed database, before the tree and routing.
# Each partition carries the power of its own sign-off run.
SLICE_MW ?= 20.0
LOOKUP_MW ?= 52.1
build/mre_top/%.ir.rpt: build/mre_top/%.odb flow/scripts/top_ir.tcl
	IR_STAGE=$* SLICE_MW=$(SLICE_MW) LOOKUP_MW=$(LOOKUP_MW) $(call run_top_stage,top_ir,$*.ir)

.PHONY: mre_top-place mre_top-views
mre_top-views: $(foreach p,$(TOP_PARTITIONS),$(p)-views)
mre_top-place: mre_top-views build/mre_top/4_place.odb

# GRID PICTURE
# The bump pads, which are the block's supply pins, over the partitions and
# the M6 pairs that feed them. The M8 and M9 mesh would cover the whole strip.
build/mre_top/3_pdn.png: build/mre_top/3_pdn.odb flow/scripts/layout_image.py
	PLATFORM_DIR=$(PLATFORM_DIR) CELL_LEFS="$(call cell_lefs,mre_top) $(abspath $(view_lefs))" klayout -zz \
	  -rd def_file=build/mre_top/3_pdn.def -rd image_file=$@ -rd layers="M9.PIN M5.OBS M6 OUTLINE" \
	  -r flow/scripts/layout_image.py

# LAYOUT PICTURE
# KLayout reads LEF paths from the DEF's folder, so the partitions' LEFs are
# given whole.
build/mre_top/4_place.png: build/mre_top/4_place.odb flow/scripts/layout_image.py
	PLATFORM_DIR=$(PLATFORM_DIR) CELL_LEFS="$(call cell_lefs,mre_top) $(abspath $(view_lefs))" klayout -zz \
	  -rd def_file=build/mre_top/4_place.def -rd image_file=$@ \
	  -r flow/scripts/layout_image.py
