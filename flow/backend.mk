# Layout stages after placement

# Hold is repaired at the fast corner, so the stages after placement read its libraries too.
backend_env = $(call stage_env,$(1)) FAST_LIBS="$(CELL_LIBS_FF) $(MACRO_LIBS_$(1)) $(if $(BLACKBOXES_$(1)),$(BLOCK_LIBS_FF))"
BACKEND_COMMON := flow/backend_load.tcl flow/backend_settings.tcl

# Views of a level at one corner, with its partitions' views of that corner
view_libs = $(CELL_LIBS_$(2)) $(MACRO_LIBS_$(1)) $(if $(BLACKBOXES_$(1)),$(BLOCK_LIBS_$(2)))

# The slice builds its own clock trunk to the partitions, then a tree for its own registers.
CTS_SCRIPT_l2s_slice := flow/clock_top.tcl
cts_script = $(or $(CTS_SCRIPT_$(1)),flow/cts.tcl)

# Scripts that a level's ECO settings bring into its ECO and final stages; a level's stages are redone only when
# the scripts that it uses change. The slice extracts with the open extractor, sizes and widens its crossings and
# splits slow clock leaves.
EXTRACTION_SCRIPTS_l2s_slice := flow/open_extract.tcl flow/open_extraction.tcl
ECO_SCRIPTS_l2s_slice := $(EXTRACTION_SCRIPTS_l2s_slice) flow/crossing_sizes.tcl flow/clock_leaves.tcl flow/crossing_relays.tcl

# Stream out with the kit's cell layouts
# The fakeram and fakeregfile macros have no layout in the kit, so their cells stay empty in the GDS.
GDS_LYT := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_CELLS := $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
GDS_ALLOW_EMPTY := fake.*

define backend_rules
$$($(1)_DIR)/cts.sig: FORCE
	$$(call write_signature,$$(BACKEND_COMMON) $$($(1)_CONFIG) constraints/$(1).sdc $(call cts_script,$(1)),$$(DONT_USE_CELLS) $$(DONT_USE_EXCEPT) $$(FLOW_SETTINGS))

$$($(1)_DIR)/7_cts.odb: $$($(1)_DIR)/6_place.odb $$($(1)_DIR)/cts.sig
	$$(call run_stage,$(call cts_script,$(1)),7_cts,$$(call backend_env,$(1)))

$$($(1)_DIR)/route.sig: FORCE
	$$(call write_signature,$$(BACKEND_COMMON) $$($(1)_CONFIG) constraints/$(1).sdc flow/route.tcl flow/crossing_buffers.tcl,$$(DONT_USE_CELLS) $$(DONT_USE_EXCEPT) $$(FLOW_SETTINGS))

$$($(1)_DIR)/8_route.odb: $$($(1)_DIR)/7_cts.odb $$($(1)_DIR)/route.sig
	$$(call run_stage,flow/route.tcl,8_route,$$(call backend_env,$(1)))

$$($(1)_DIR)/eco.sig: FORCE
	$$(call write_signature,$$(BACKEND_COMMON) $$($(1)_CONFIG) constraints/$(1).sdc flow/eco.tcl flow/port_registers.tcl $$(ECO_SCRIPTS_$(1)) $$(wildcard flow/config/$(1)_eco.tcl),$$(DONT_USE_CELLS) $$(DONT_USE_EXCEPT) $$(FLOW_SETTINGS))

$$($(1)_DIR)/9_eco.odb: $$($(1)_DIR)/8_route.odb $$($(1)_DIR)/eco.sig
	$$(call run_stage,flow/eco.tcl,9_eco,$$(call backend_env,$(1)))

$$($(1)_DIR)/final.sig: FORCE
	$$(call write_signature,$$(BACKEND_COMMON) $$($(1)_CONFIG) constraints/$(1).sdc flow/finish.tcl $$(EXTRACTION_SCRIPTS_$(1)) $$(wildcard flow/config/$(1)_eco.tcl),$$(DONT_USE_CELLS) $$(DONT_USE_EXCEPT) $$(FLOW_SETTINGS))

$$($(1)_DIR)/final.odb: $$($(1)_DIR)/9_eco.odb $$($(1)_DIR)/final.sig
	$$(call run_stage,flow/finish.tcl,10_final,$$(call backend_env,$(1)))

$$($(1)_DIR)/final.def $$($(1)_DIR)/final.v $$($(1)_DIR)/final.spef: $$($(1)_DIR)/final.odb

# KLayout reads every LEF beside the DEF, and the partition's own abstracts lie in the level's folder, so the DEF
# is streamed from a folder of its own.
$$($(1)_DIR)/stream/klayout.lyt: $$(GDS_LYT) $$(CELL_LEFS) $$(MACRO_LEFS_$(1)) $$(if $$(BLACKBOXES_$(1)),$$(BLOCK_LEFS))
	@mkdir -p $$(@D)
	python3 $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(GDS_LYT) --output $$@ \
	  --lef-files $$(TECH_LEF) $$(CELL_LEFS) $$(MACRO_LEFS_$(1)) $$(if $$(BLACKBOXES_$(1)),$$(BLOCK_LEFS)) --reference-dir $$(@D)

# A top merges its partitions' streams after the cells.
$$($(1)_DIR)/final.gds: $$($(1)_DIR)/final.def $$($(1)_DIR)/stream/klayout.lyt flow/stream.py $$(if $$(BLACKBOXES_$(1)),$$(BLOCK_GDS))
	@mkdir -p $$(@D)/logs
	@echo "flow: stream out of $(1), log in $$(@D)/logs/gds.log"
	@cp $$($(1)_DIR)/final.def $$($(1)_DIR)/stream/final.def
	@GDS_ALLOW_EMPTY='$$(GDS_ALLOW_EMPTY)' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(1) \
	  -rd in_def=$$($(1)_DIR)/stream/final.def -rd in_files="$$(GDS_CELLS) $$(if $$(BLACKBOXES_$(1)),$$(BLOCK_GDS))" \
	  -rd out_file=$$@ -rd tech_file=$$($(1)_DIR)/stream/klayout.lyt -r flow/stream.py \
	  > $$(@D)/logs/gds.log 2>&1 || { rm -f $$@; tail -20 $$(@D)/logs/gds.log; exit 1; }
	@grep -E "ERROR|WARNING" $$(@D)/logs/gds.log || true

# Views of the routed partition for the top, one session a corner
$$($(1)_DIR)/$(1)_final.lef: $$($(1)_DIR)/final.odb $$($(1)_DIR)/final.spef flow/backend_views.tcl
	$$(call run_stage,flow/backend_views.tcl,final_view_ss,$$(call backend_env,$(1)) ABSTRACT_VIEW=1 VIEW_CORNER=ss VIEW_LIBS="$$(call view_libs,$(1),SS)")

$$($(1)_DIR)/$(1)_final_ss.lib $$($(1)_DIR)/$(1)_final.sdc: $$($(1)_DIR)/$(1)_final.lef

$$($(1)_DIR)/$(1)_final_tt.lib: $$($(1)_DIR)/final.odb flow/backend_views.tcl
	$$(call run_stage,flow/backend_views.tcl,final_view_tt,$$(call backend_env,$(1)) ABSTRACT_VIEW=1 VIEW_CORNER=tt VIEW_LIBS="$$(call view_libs,$(1),TT)")

$$($(1)_DIR)/$(1)_final_ff.lib: $$($(1)_DIR)/final.odb flow/backend_views.tcl
	$$(call run_stage,flow/backend_views.tcl,final_view_ff,$$(call backend_env,$(1)) ABSTRACT_VIEW=1 VIEW_CORNER=ff VIEW_LIBS="$$(call view_libs,$(1),FF)")

# Picture of the routed layout, small enough for the documents
$$($(1)_DIR)/reports/$(1)_routed.png: $$($(1)_DIR)/final.def flow/picture.tcl
	@mkdir -p $$(@D) $$($(1)_DIR)/logs
	@TECH_LEF=$$(TECH_LEF) CELL_LEFS="$$(CELL_LEFS) $$(MACRO_LEFS_$(1)) $$(if $$(BLACKBOXES_$(1)),$$(BLOCK_LEFS))" \
	  PICTURE_DEF=$$< PICTURE_FILE=$$(abspath $$@) PICTURE_PIXELS=600 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $$($(1)_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/logs/picture.log; exit 1; }
	@echo "flow: wrote $$@"

.PHONY: cts-$(1) route-$(1) eco-$(1) final-$(1) gds-$(1) final-views-$(1) picture-$(1)
picture-$(1): $$($(1)_DIR)/reports/$(1)_routed.png
cts-$(1): $$($(1)_DIR)/7_cts.odb
route-$(1): $$($(1)_DIR)/8_route.odb
eco-$(1): $$($(1)_DIR)/9_eco.odb
final-$(1): $$($(1)_DIR)/final.odb final-views-$(1)
gds-$(1): $$($(1)_DIR)/final.gds
final-views-$(1): $$($(1)_DIR)/$(1)_final.lef $$($(1)_DIR)/$(1)_final_ss.lib $$($(1)_DIR)/$(1)_final_tt.lib $$($(1)_DIR)/$(1)_final_ff.lib \
  $$($(1)_DIR)/$(1)_final.sdc
endef
$(foreach level,$(LEVELS),$(eval $(call backend_rules,$(level))))
