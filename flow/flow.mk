# ============================================================================
# flow.mk : layout stages of both levels and their checkpoints
# ============================================================================
# Included by the top Makefile after tools/tools.mk. Each stage reads the
# checkpoint of the stage before it and writes its own .odb, .def and .v.

STAGE_DEPS = flow/load.tcl flow/$(1).tcl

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

$(BUILD)/$(1)/checks_%.rpt: $(BUILD)/$(1)/5_stitch.odb flow/flow_checks.tcl $(call STAGE_DEPS,$(1))
	$$(call layout_stage,$(1),flow_checks,checks_$$*,CHECK_MODE=$$*)

runs/$(1)_placed.png: $(BUILD)/$(1)/6_place.odb flow/picture.tcl
	$$(call layout_picture,$(1),$(BUILD)/$(1)/6_place.def,$$@,$(4))

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-equivalence
$(1)-synth: $(BUILD)/$(1)/synth.v
$(1)-floorplan: $(BUILD)/$(1)/2_grid.odb
$(1)-place: $(BUILD)/$(1)/6_place.odb runs/$(1)_placed.png
$(1)-equivalence: $(BUILD)/$(1)/5_stitch.odb
	$$(call equivalence,$(1),$(BUILD)/$(1)/5_stitch.v)
endef

$(eval $(call level_stages,lmon_port,,,640))
$(eval $(call level_stages,lmon,$(BUILD)/lmon_port/lmon_port.lef,flow/power_grid_lmon.tcl,1800))

# ----------------------------------------------------------------------------
# Partition abstract for the top
# ----------------------------------------------------------------------------
$(BUILD)/lmon_port/lmon_port.lef $(BUILD)/lmon_port/lmon_port_ss.lib &: $(BUILD)/lmon_port/6_place.odb flow/abstract.tcl
	$(call block_view,ss)

$(BUILD)/lmon_port/lmon_port_ff.lib: $(BUILD)/lmon_port/6_place.odb flow/abstract.tcl
	$(call block_view,ff)

$(BUILD)/lmon_port/lmon_port_tt.lib: $(BUILD)/lmon_port/6_place.odb flow/abstract.tcl
	$(call block_view,tt)

.PHONY: lmon_port-abstract
lmon_port-abstract: $(BUILD)/lmon_port/lmon_port.lef $(addprefix $(BUILD)/lmon_port/lmon_port_,ss.lib ff.lib tt.lib)

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------
.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(BUILD)/lmon_port/6_place.odb $(BUILD)/lmon/6_place.odb
	$(call floorplan_check,lmon_port,$(BUILD)/lmon_port/6_place.def,$(BUILD)/lmon_port/1_floorplan.def,constraints/lmon_port_func.sdc)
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
ci-flow: $(BUILD)/lmon_port/checks_func.rpt $(BUILD)/lmon_port/checks_shift.rpt
	$(call equivalence,lmon_port,$(BUILD)/lmon_port/5_stitch.v)
	@echo "PASS ci-flow"
