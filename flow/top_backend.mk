# TOP LEVEL BACK END
# Clock tree, routing, fill and the merged GDS of mre_top. The top's own
# registers are built to the latency that every level reaches at its port
# registers, and share the hold margin with the partitions (flow.mk).
# The top's tree spans the strip and falls only to 0.6 of its SS latency at
# FF, against 0.53 for the partitions' trees, so one latency cannot meet them
# at both corners. The top's target is set 26 ps under the partitions', so
# that its port registers come a little early at SS and a little late at FF
# instead of 17 ps late at SS and 36 ps late at FF, as with the shared
# target (run 2026-12-22-top-12, sign-off arrivals). In run 2026-12-22-top-14
# the tree alone already brought them to 305 ps mean at SS, so this target
# added no padding; it keeps a faster tree from being padded back.
TOP_PORT_LATENCY := 274
top_clock_env = PORT_LATENCY=$(TOP_PORT_LATENCY) HOLD_MARGIN=$(HOLD_MARGIN)

$(eval $(call stamp_rule,mre_top-cts,flow/scripts/top_load.tcl flow/scripts/top_corners.tcl flow/scripts/top_htree.tcl flow/scripts/top_cts.tcl flow/scripts/mirror.tcl))
$(eval $(call stamp_rule,mre_top-route,flow/scripts/top_corners.tcl flow/scripts/top_route.tcl))
$(eval $(call stamp_rule,mre_top-eco,flow/scripts/top_corners.tcl flow/scripts/top_eco.tcl flow/scripts/flat_reference.tcl scripts/flat_load.tcl $(SDC_FUNC_mre_top)))
$(eval $(call stamp_rule,mre_top-final,flow/scripts/top_corners.tcl flow/scripts/top_close.tcl flow/scripts/top_final.tcl))

# CLOCK TREE
# The H-tree and the top's tree are timed against the partitions' views at
# SS and FF, so a new view rebuilds the tree. The top's branch is tuned on
# the partitions' port-register latencies, read from their final reports.
build/mre_top/5_cts.odb: build/mre_top/4_place.odb $(call view_libs,SS) $(call view_libs,FF) $(call stamp,mre_top-cts) \
  $(foreach p,$(TOP_PARTITIONS),build/$(p)/6_final.rpt)
	$(top_clock_env) $(call run_top_stage,top_cts,5_cts)

# ROUTING
build/mre_top/6_grt.odb: build/mre_top/5_cts.odb $(call stamp,mre_top-route)
	ROUTE_STAGE=6_grt $(top_clock_env) $(call run_top_stage,top_route,6_grt)

# Detailed routing of the top takes eight threads, pinned like every
# other stage's four, so that a run repeats exactly.
build/mre_top/6_route.odb: build/mre_top/6_grt.odb $(call stamp,mre_top-route)
	ROUTE_STAGE=6_route $(top_clock_env) $(subst -threads 4,-threads 8,$(call run_top_stage,top_route,6_route))

# TIMING ECO
# Setup and hold are repaired on the routed, extracted top, and every
# signal net is routed again on the incremental global route. Hold on the
# core inputs is repaired against the flat check's reference as well, for
# which the ECO times the whole strip in two flat sessions of four threads.
flat_reference_env = MAX_UNANNOTATED=$(MAX_UNANNOTATED) FLAT_LIBS_SS="$(call check_libs,SS)" FLAT_LIBS_FF="$(call check_libs,FF)"
build/mre_top/6_eco.odb: build/mre_top/6_route.odb $(call stamp,mre_top-eco) \
  $(foreach p,$(TOP_PARTITIONS),build/abstracts/$(p)/$(p).flat.v)
	$(top_clock_env) $(flat_reference_env) $(subst -threads 4,-threads 8,$(call run_top_stage,top_eco,6_eco))

# VT CLOSING, FILL, PARASITICS AND FINAL TIMING
build/mre_top/6_final.odb: build/mre_top/6_eco.odb $(call stamp,mre_top-final)
	$(call run_top_stage,top_close,6_close)
	$(call run_top_stage,top_final,6_final)

# The final stage writes these beside its database. Without a recipe of
# their own make kept their old dates and left the GDS of the previous run
# in place, so each is touched once the database is new.
build/mre_top/6_final.def build/mre_top/6_final.v build/mre_top/htree_skew.rpt: build/mre_top/6_final.odb
	test -f $@ && touch $@

# GDS
# The top's DEF is streamed as the stock final stage does, with the cells'
# GDS and each partition's own GDS merged in. The SRAMs have no GDS in the
# platform, so their cells stay empty. KLayout takes the LEF paths of its
# technology file relative to the DEF's folder, so the file is written
# there.
top_gds_inputs = $(foreach vt,$(call vt_list,mre_top),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds) \
  $(foreach p,$(TOP_PARTITIONS),build/$(p)/6_final.gds)

build/mre_top/6_final.gds: build/mre_top/6_final.def $(foreach p,$(TOP_PARTITIONS),build/$(p)/6_final.gds)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output build/mre_top/klayout.lyt --reference-dir build/mre_top \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(call cell_lefs,mre_top) $(abspath $(view_lefs))
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=mre_top -rd in_def=build/mre_top/6_final.def \
	  -rd in_files="$(top_gds_inputs)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=build/mre_top/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > build/mre_top/6_final.gds.log 2>&1 \
	  || { tail -n 30 build/mre_top/6_final.gds.log; exit 1; }

# LAYOUT PICTURE
build/mre_top/6_final.png: build/mre_top/6_final.def flow/scripts/layout_image.py
	PLATFORM_DIR=$(PLATFORM_DIR) CELL_LEFS="$(call cell_lefs,mre_top) $(abspath $(view_lefs))" klayout -zz \
	  -rd def_file=build/mre_top/6_final.def -rd image_file=$@ \
	  -r flow/scripts/layout_image.py

# The routed picture draws the wires as well, as the partitions' do.
build/mre_top/6_route.png: build/mre_top/6_final.def flow/scripts/route_image.py
	PLATFORM_DIR=$(PLATFORM_DIR) CELL_LEFS="$(call cell_lefs,mre_top) $(abspath $(view_lefs))" klayout -zz \
	  -rd def_file=build/mre_top/6_final.def -rd image_file=$@ \
	  -r flow/scripts/route_image.py

# FLOORPLAN PICTURE
# The partitions are drawn from their own routed DEFs rather than their
# abstracts, so that their SRAMs and cells show. The H-tree is drawn in red
# and the supply nets are left out.
partition_defs = $(foreach p,$(TOP_PARTITIONS),build/$(p)/6_final.def)

build/mre_top/6_floorplan.png: build/mre_top/6_final.def $(partition_defs) flow/scripts/floorplan_image.py
	PLATFORM_DIR=$(PLATFORM_DIR) CELL_LEFS="$(sort $(foreach p,mre_top $(TOP_PARTITIONS),$(call cell_lefs,$(p)))) $(abspath $(view_lefs))" klayout -zz \
	  -rd def_file=build/mre_top/6_final.def -rd partition_defs="$(partition_defs)" -rd image_file=$@ \
	  -r flow/scripts/floorplan_image.py

.PHONY: mre_top-final
mre_top-final: build/mre_top/6_final.gds build/mre_top/6_final.png build/mre_top/6_route.png build/mre_top/6_floorplan.png
