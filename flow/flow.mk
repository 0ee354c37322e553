# ============================================================================
# flow.mk : layout stages of both levels and their checkpoints
# ============================================================================
# Included by the top Makefile after tools/tools.mk. Each stage reads the
# checkpoint of the stage before it and writes its own .odb, .def and .v.

STAGE_DEPS = flow/load.tcl flow/$(1).tcl $(LEVEL_CONSTRAINTS)

# Every stage reads its level's constraints of both modes.
LEVEL_CONSTRAINTS = constraints/lmon_common.sdc $(wildcard constraints/$(1)_func.sdc constraints/$(1)_shift.sdc)

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------
define level_stages
$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/synth.v flow/floorplan.tcl flow/floorplan_$(1).tcl $(call STAGE_DEPS,$(1)) $(2)
	$$(call layout_stage,$(1),floorplan,1_floorplan)

$(BUILD)/$(1)/2_grid.odb: $(BUILD)/$(1)/1_floorplan.odb flow/power_grid.tcl $(call STAGE_DEPS,$(1)) $(3)
	$$(call layout_stage,$(1),power_grid,2_grid)

$(BUILD)/$(1)/3_scan.odb: $(BUILD)/$(1)/2_grid.odb flow/scan_swap.tcl $(call STAGE_DEPS,$(1))
	$$(call layout_stage,$(1),scan_swap,3_scan)

$(BUILD)/$(1)/4_gplace.odb: $(BUILD)/$(1)/3_scan.odb flow/global_place.tcl $(call STAGE_DEPS,$(1))
	$$(call layout_stage,$(1),global_place,4_gplace)

$(BUILD)/$(1)/5_stitch.odb: $(BUILD)/$(1)/4_gplace.odb flow/scan_stitch.tcl $(call STAGE_DEPS,$(1))
	$$(call layout_stage,$(1),scan_stitch,5_stitch)

$(BUILD)/$(1)/6_place.odb: $(BUILD)/$(1)/5_stitch.odb flow/detail_place.tcl $(call STAGE_DEPS,$(1))
	$$(call layout_stage,$(1),detail_place,6_place)

$(BUILD)/$(1)/7_cts.odb: $(BUILD)/$(1)/6_place.odb flow/clock_tree.tcl $(call STAGE_DEPS,$(1)) $(HOLD_REPAIR) $(5)
	$$(call layout_stage,$(1),clock_tree,7_cts)

$(BUILD)/$(1)/7_shift.odb: $(BUILD)/$(1)/7_cts.odb flow/shift_hold.tcl flow/scan_reorder.tcl $(call STAGE_DEPS,$(1)) $(HOLD_REPAIR)
	$$(call layout_stage,$(1),shift_hold,7_shift,SDC=$(abspath constraints/$(1)_shift.sdc))

$(BUILD)/$(1)/8_groute.odb: $(BUILD)/$(1)/7_shift.odb flow/global_route.tcl $(call STAGE_DEPS,$(1)) $(HOLD_REPAIR) $(ROUTE_SETUP_REPAIR)
	$$(call layout_stage,$(1),global_route,8_groute)

$(BUILD)/$(1)/8_shift.odb: $(BUILD)/$(1)/8_groute.odb flow/shift_hold_routed.tcl $(call STAGE_DEPS,$(1)) $(HOLD_REPAIR)
	$$(call layout_stage,$(1),shift_hold_routed,8_shift)

$(BUILD)/$(1)/9_route.odb: $(BUILD)/$(1)/8_shift.odb flow/detail_route.tcl $(ROUTED_REPAIR) $(call STAGE_DEPS,$(1))
	$$(call layout_stage,$(1),detail_route,9_route)

$(BUILD)/$(1)/10_eco.odb: $(BUILD)/$(1)/9_route.odb flow/eco.tcl $(ROUTED_REPAIR) $(call STAGE_DEPS,$(1))
	$$(call layout_stage,$(1),eco,10_eco)

$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef &: $(BUILD)/$(1)/10_eco.odb flow/finish.tcl $(call STAGE_DEPS,$(1))
	$$(call layout_stage,$(1),finish,final)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def flow/gds_merge.py $(6)
	$$(call gds_merge,$(1),$(6))

$(BUILD)/$(1)/checks_%.rpt: $(BUILD)/$(1)/5_stitch.odb flow/flow_checks.tcl $(call STAGE_DEPS,$(1))
	$$(call layout_stage,$(1),flow_checks,checks_$$*,CHECK_MODE=$$*)

runs/$(1)_placed.png: $(BUILD)/$(1)/6_place.odb flow/picture.tcl
	$$(call layout_picture,$(1),$(BUILD)/$(1)/6_place.def,$$@,$(4))

runs/$(1)_routed.png: $(BUILD)/$(1)/final.def flow/picture.tcl
	$$(call layout_picture,$(1),$(BUILD)/$(1)/final.def,$$@,$(4))

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-groute $(1)-route $(1)-eco $(1)-gds $(1)-equivalence
$(1)-synth: $(BUILD)/$(1)/synth.v
$(1)-floorplan: $(BUILD)/$(1)/2_grid.odb
$(1)-place: $(BUILD)/$(1)/6_place.odb runs/$(1)_placed.png
$(1)-cts: $(BUILD)/$(1)/7_cts.odb
$(1)-groute: $(BUILD)/$(1)/8_groute.odb
$(1)-route: $(BUILD)/$(1)/final.def
$(1)-eco: $(BUILD)/$(1)/10_eco.odb
$(1)-gds: $(BUILD)/$(1)/final.gds runs/$(1)_routed.png
$(1)-equivalence: $(BUILD)/$(1)/5_stitch.odb
	$$(call equivalence,$(1),$(BUILD)/$(1)/5_stitch.v)
endef

# Arguments: level, floorplan and grid inputs, picture width, clock-tree
# inputs, GDS of hardened blocks.
BLOCK_VIEWS = $(BUILD)/lmon_port/lmon_port.lef $(addprefix $(BUILD)/lmon_port/lmon_port_,ss.lib tt.lib ff.lib)

$(eval $(call level_stages,lmon_port,,,640,flow/clock_trunk_lmon_port.tcl))
$(eval $(call level_stages,lmon,$(BUILD)/lmon_port/lmon_port.lef,flow/power_grid_lmon.tcl,1800,flow/clock_trunk_lmon.tcl $(BLOCK_VIEWS),$(BUILD)/lmon_port/final.gds))

# ----------------------------------------------------------------------------
# Abstracts and timing views of the routed levels
# ----------------------------------------------------------------------------
# The top reads the partition's views; the top's own are hand-off views.
define level_views
$(2)/$(1).lef $(2)/$(1)_ss.lib &: $(2)/final.odb flow/abstract.tcl flow/merge_views.py
	$$(call block_view,$(1),ss,$(2))

$(2)/$(1)_ff.lib: $(2)/final.odb flow/abstract.tcl flow/merge_views.py
	$$(call block_view,$(1),ff,$(2))

$(2)/$(1)_tt.lib: $(2)/final.odb flow/abstract.tcl flow/merge_views.py
	$$(call block_view,$(1),tt,$(2))

$(VIEWS)/$(1)/$(1)_%.sdc: $(2)/final.odb flow/views.tcl
	$$(call folder_stage,$(1),$(2),views,views_$$*,VIEW_MODE=$$* VIEWS_DIR=$(abspath $(VIEWS)/$(1)))

$(VIEWS)/$(1)/%: $(2)/%
	@mkdir -p $$(@D)
	cp $$< $$@

.PHONY: $(1)-abstract $(1)-views
$(1)-abstract: $(2)/$(1).lef $(addprefix $(2)/$(1)_,ss.lib ff.lib tt.lib)
$(1)-views: $(addprefix $(VIEWS)/$(1)/,final.gds final.v final.spef final.def $(1).lef \
            $(1)_ss.lib $(1)_tt.lib $(1)_ff.lib $(1)_func.sdc $(1)_shift.sdc)
endef

VIEWS ?= $(BUILD)/views

$(eval $(call level_views,lmon_port,$(BUILD)/lmon_port))
$(eval $(call level_views,lmon,$(HANDOFF_TOP_DIR)))

.PHONY: views
views: lmon_port-views lmon-views

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------
.PHONY: check-floorplan check-floorplan-bad $(addprefix check-floorplan-,lmon_port lmon)
check-floorplan: check-floorplan-lmon_port check-floorplan-lmon

check-floorplan-lmon_port: $(BUILD)/lmon_port/6_place.odb
	$(call floorplan_check,lmon_port,$(BUILD)/lmon_port/6_place.def,$(BUILD)/lmon_port/1_floorplan.def,constraints/lmon_port_func.sdc)

check-floorplan-lmon: $(BUILD)/lmon/6_place.odb
	$(call floorplan_check,lmon,$(BUILD)/lmon/6_place.def,$(BUILD)/lmon/1_floorplan.def,constraints/lmon_func.sdc)

# The deliberately bad case must be refused.
check-floorplan-bad:
	@mkdir -p $(BUILD)
	@if $(call floorplan_check,lmon_port,tests/cases/bad_floorplan.def,tests/cases/bad_floorplan.def,tests/cases/bad_case.sdc,tests/cases/bad_settings.tcl) \
	    > $(BUILD)/check_floorplan_bad.log 2>&1; then \
	    echo "FAIL check-floorplan-bad: the bad case passed"; exit 1; \
	else grep '^FAIL' $(BUILD)/check_floorplan_bad.log; echo "PASS check-floorplan-bad: the bad case was refused"; fi

# ----------------------------------------------------------------------------
# CI: the partition through global placement and stitching, then equivalence
# ----------------------------------------------------------------------------
.PHONY: ci-flow
ci-flow: $(BUILD)/lmon_port/checks_func.rpt $(BUILD)/lmon_port/checks_shift.rpt lmon_port-equivalence
	@echo "PASS ci-flow"
