# ============================================================================
# tools.mk : rules that run synthesis, layout, equivalence and simulation
# ============================================================================
# Included by the top Makefile. The layout stages are chained in
# flow/flow.mk, which calls the macros below.

SYNTH        ?= gatesyn
LAYOUT       ?= laypnr
EQCHECK      ?= eqcheck
SIMULATOR    ?= poppy
OPENROAD     ?= openroad
TCLSH        ?= tclsh

BUILD        ?= build
# A layout repeats exactly only at the thread count that made it, and the
# release 1.4 layouts were made at eight.
TOOL_THREADS ?= 8
EQ_BUDGET_S  ?= 900

export FLOW_HOME

RTL_FILES    ?= $(sort $(wildcard rtl/*.v))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The top reads the partition as a black box with its placed timing view.
$(BUILD)/lmon_port/synth.v: tools/synth.tcl $(RTL_FILES) constraints/lmon_port_func.sdc constraints/lmon_common.sdc
	@mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl lmon_port $(@D) constraints/lmon_port_func.sdc - $(RTL_FILES) > $(@D)/synth.log 2>&1 \
	    || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log

$(BUILD)/lmon/synth.v: tools/synth.tcl $(RTL_FILES) constraints/lmon_func.sdc constraints/lmon_common.sdc \
                       $(BUILD)/lmon_port/lmon_port_ss.lib
	@mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl lmon $(@D) constraints/lmon_func.sdc $(BUILD)/lmon_port/lmon_port_ss.lib $(RTL_FILES) \
	    > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log

# ----------------------------------------------------------------------------
# Layout stage: $(call layout_stage,LEVEL,SCRIPT,LOG[,VARIABLES])
# ----------------------------------------------------------------------------
# A stage fails on a constraint that names nothing (the timer's "not
# found" warnings), because the timer itself only warns.
# The router's own repair on extracted wires is a hook of this folder.
ROUTED_REPAIR ?= tools/routed_repair.tcl
# Estimates that foretell extraction are a hook of this folder too.
WIRE_ESTIMATES ?= tools/wire_estimates.tcl
# So is the choice of the ends that hold repair pads.
HOLD_REPAIR ?= tools/hold_repair.tcl
# And the setup repair on global routes that mends failing paths alone.
ROUTE_SETUP_REPAIR ?= tools/route_setup_repair.tcl

layout_env = LEVEL=$(1) BUILD_DIR=$(abspath $(BUILD)/$(1)) \
             NETLIST=$(abspath $(BUILD)/$(1)/synth.v) \
             SDC=$(abspath constraints/$(1)_func.sdc) \
             SHIFT_SDC=$(abspath constraints/$(1)_shift.sdc) \
             BLOCK_LEF=$(abspath $(BUILD)/lmon_port/lmon_port.lef) \
             BLOCK_LIB=$(abspath $(BUILD)/lmon_port/lmon_port_ss.lib) \
             ROUTED_REPAIR=$(abspath $(ROUTED_REPAIR)) \
             WIRE_ESTIMATES=$(abspath $(WIRE_ESTIMATES)) \
             HOLD_REPAIR=$(abspath $(HOLD_REPAIR)) \
             ROUTE_SETUP_REPAIR=$(abspath $(ROUTE_SETUP_REPAIR))

define layout_stage
	@mkdir -p $(BUILD)/$(1)
	$(call layout_env,$(1)) $(4) $(LAYOUT) -threads $(TOOL_THREADS) -exit flow/$(2).tcl > $(BUILD)/$(1)/$(3).log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/$(3).log; exit 1; }
	@if grep -E '\[WARNING STA-[0-9]+\] .* not found' $(BUILD)/$(1)/$(3).log; then \
	    echo "FAIL $(1) $(3): a constraint matches nothing"; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Abstract and timing views: $(call block_view,LEVEL,CORNER[,FOLDER])
# ----------------------------------------------------------------------------
# One session for each corner and mode, from the constraints without
# driving cells; the two modes' views of a corner are then joined. FOLDER
# is the level's own unless given.
view_folder = $(or $(3),$(BUILD)/$(1))

define block_view
	$(call layout_env,$(1)) BUILD_DIR=$(abspath $(call view_folder,$(1),$(2),$(3))) CORNER=$(2) VIEW_MODE=func SDC_NO_DRIVERS=1 \
	    $(LAYOUT) -threads $(TOOL_THREADS) -exit flow/abstract.tcl > $(call view_folder,$(1),$(2),$(3))/abstract_$(2)_func.log 2>&1 \
	    || { tail -30 $(call view_folder,$(1),$(2),$(3))/abstract_$(2)_func.log; exit 1; }
	$(call layout_env,$(1)) BUILD_DIR=$(abspath $(call view_folder,$(1),$(2),$(3))) CORNER=$(2) VIEW_MODE=shift SDC_NO_DRIVERS=1 \
	    $(LAYOUT) -threads $(TOOL_THREADS) -exit flow/abstract.tcl > $(call view_folder,$(1),$(2),$(3))/abstract_$(2)_shift.log 2>&1 \
	    || { tail -30 $(call view_folder,$(1),$(2),$(3))/abstract_$(2)_shift.log; exit 1; }
	$(PYTHON) flow/merge_views.py $(call view_folder,$(1),$(2),$(3))/$(1)_$(2).func.lib \
	    $(call view_folder,$(1),$(2),$(3))/$(1)_$(2).shift.lib $(call view_folder,$(1),$(2),$(3))/$(1)_$(2).lib
endef

# ----------------------------------------------------------------------------
# Picture: $(call layout_picture,LEVEL,DEF,IMAGE,WIDTH)
# ----------------------------------------------------------------------------
# Cells under about a pixel are not drawn, which sets the width. The
# picture is cut to 64 colours, which keeps it well under 300 kB.
IMAGEMAGICK  ?= convert

define layout_picture
	$(call layout_env,$(1)) DEF=$(abspath $(2)) IMAGE=$(abspath $(3)) IMAGE_WIDTH=$(4) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit flow/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/picture.log; exit 1; }
	$(IMAGEMAGICK) $(3) -colors 64 $(3)
endef

# ----------------------------------------------------------------------------
# GDS merge: $(call gds_merge,LEVEL,BLOCK_GDS[,FOLDER])
# ----------------------------------------------------------------------------
# KLayout streams the routed DEF with the kit's cell layouts, a hardened
# block's GDS first. The SRAM has no layout and stays a black box. FOLDER
# is the level's own unless given.
KLAYOUT      ?= klayout
ASAP7        = $(FLOW_HOME)/platforms/asap7
CELL_LEFS    = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS     = $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
level_lefs   = $(CELL_LEFS) $(if $(filter lmon,$(1)),$(ASAP7)/lef/fakeram_256x64.lef $(abspath $(BUILD)/lmon_port/lmon_port.lef))

define gds_merge
	$(KLAYOUT) -zz -rd tech_file=$(ASAP7)/KLayout/asap7.lyt -rd def_file=$(abspath $(or $(3),$(BUILD)/$(1))/final.def) \
	    -rd lef_files="$(call level_lefs,$(1))" -rd gds_files="$(abspath $(2)) $(CELL_GDS)" \
	    -rd top_name=$(1) -rd out_file=$(abspath $(or $(3),$(BUILD)/$(1))/final.gds) -rd allow_empty="fakeram_.*" \
	    -r flow/gds_merge.py > $(or $(3),$(BUILD)/$(1))/gds_merge.log 2>&1 || { tail -30 $(or $(3),$(BUILD)/$(1))/gds_merge.log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Floorplan and scan check: $(call floorplan_check,LEVEL,DEF,FLOORPLAN_DEF,SDC[,SETTINGS])
# ----------------------------------------------------------------------------
define floorplan_check
	$(call layout_env,$(1)) DEF=$(2) FLOORPLAN_DEF=$(3) SDC=$(4) $(if $(5),SETTINGS=$(5)) \
	    $(OPENROAD) -exit scripts/check_floorplan.tcl
endef

# ----------------------------------------------------------------------------
# Equivalence: $(call equivalence,LEVEL,NETLIST[,FOLDER,RTL])
# ----------------------------------------------------------------------------
# The laid-out netlist is proved against the RTL with scan_en held at 0.
# Only exit 0 is a pass; 2 means no answer within the budget. FOLDER (with
# synthesis's stages) and RTL are the level's own unless given.
define equivalence
	$(TCLSH) tools/eq_job.tcl $(1) $(2) $(or $(3),$(BUILD)/$(1))/stages $(or $(3),$(BUILD)/$(1))/eq $(EQ_BUDGET_S) \
	    $(or $(4),$(RTL_FILES)) > $(or $(3),$(BUILD)/$(1))/eq_job.log 2>&1 || { tail -30 $(or $(3),$(BUILD)/$(1))/eq_job.log; exit 1; }
	cd $$(realpath $(or $(3),$(BUILD)/$(1))/eq) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep 'Verdict' eqcheck.log run.log | tail -1; \
	    if [ $$status -eq 0 ]; then echo "PASS $(1) equivalence"; else echo "FAIL $(1) equivalence (exit $$status)"; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Simulation: $(call simulate,TOP,FILES,SEED,PLUSARGS,LOG)
# ----------------------------------------------------------------------------
# Four-state simulation. The simulator exits with 1 on an error message or
# a failed assertion.
define simulate
	@mkdir -p $(dir $(5))
	$(SIMULATOR) sim --top $(1) --seed $(3) --threads $(TOOL_THREADS) $(2) $(4) > $(5) 2>&1 \
	    || { tail -30 $(5); exit 1; }
endef

# ----------------------------------------------------------------------------
# Layout stage in a folder of its own:
# $(call folder_stage,LEVEL,FOLDER,SCRIPT,LOG[,VARIABLES])
# ----------------------------------------------------------------------------
# As layout_stage, for a stage that writes into another folder, such as
# the views.
define folder_stage
	@mkdir -p $(2)
	$(call layout_env,$(1)) BUILD_DIR=$(abspath $(2)) $(5) $(LAYOUT) -threads $(TOOL_THREADS) -exit flow/$(3).tcl \
	    > $(2)/$(4).log 2>&1 || { tail -30 $(2)/$(4).log; exit 1; }
	@if grep -E '\[WARNING STA-[0-9]+\] .* not found' $(2)/$(4).log; then \
	    echo "FAIL $(2) $(4): a constraint matches nothing"; exit 1; fi
endef
