# ============================================================================
# integration.mk : measured tables of the integration datasheet
# ============================================================================

RUN              ?=
FIGURE_RUN       ?= $(RUN)
INTEGRATION_WORK ?= /tmp/lmon_integration/$(RUN)
INTEGRATION_OUT  ?= doc/integration_tables.rst
INTEGRATION_CORNERS = ss tt ff
INTEGRATION_MODES   = func shift
PYTHON           ?= python3

INTEGRATION_INPUTS = $(addprefix $(BUILD)/lmon_port/,final.odb final.spef final.def scan_chains.rpt lmon_port.lef \
                         lmon_port_ss.lib lmon_port_tt.lib lmon_port_ff.lib) \
                     $(addprefix $(HANDOFF_TOP_DIR)/,final.odb final.spef final.def scan_chains.rpt)

# ----------------------------------------------------------------------------
# Layout session: $(call integration_session,LEVEL,CORNER,MODE)
# ----------------------------------------------------------------------------
# One corner and mode for each session, with the level's own parasitics.
# The build's files are not prerequisites, so that this never starts the flow.
define integration_session
$(INTEGRATION_WORK)/$(1)_$(2)_$(3).txt: integration-inputs
	@mkdir -p $$(@D)
	@$(call layout_env,$(1)) $(if $(filter lmon,$(1)),BUILD_DIR=$(abspath $(HANDOFF_TOP_DIR))) CORNER=$(2) VIEW_MODE=$(3) INTEGRATION_OUT=$$(abspath $$@) \
	    $$(LAYOUT) -threads $$(TOOL_THREADS) -exit scripts/integration_tables.tcl > $$(@:.txt=.log) 2>&1 \
	    || { grep -h '^FAIL' $$(@:.txt=.log) || tail -20 $$(@:.txt=.log); \
	         echo "FAIL integration-tables: $(1) $(2) $(3) session, see $$(@:.txt=.log)"; rm -f $$@; exit 1; }
	@grep -h '^PASS' $$(@:.txt=.log)

endef

INTEGRATION_SESSIONS = $(foreach level,lmon_port lmon,$(foreach corner,$(INTEGRATION_CORNERS), \
                           $(foreach mode,$(INTEGRATION_MODES),$(INTEGRATION_WORK)/$(level)_$(corner)_$(mode).txt)))

$(foreach level,lmon_port lmon,$(foreach corner,$(INTEGRATION_CORNERS),$(foreach mode,$(INTEGRATION_MODES), \
    $(eval $(call integration_session,$(level),$(corner),$(mode))))))

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
.PHONY: integration-inputs integration-tables
.NOTPARALLEL: integration-tables

integration-inputs:
	@test -n "$(RUN)" || { echo "FAIL integration-tables: name the layout run with RUN=name"; exit 1; }
	@for file in $(INTEGRATION_INPUTS); do \
	    test -r $$file || { echo "FAIL integration-tables: cannot read $$file"; exit 1; }; done

integration-tables: $(INTEGRATION_SESSIONS)
	@$(PYTHON) scripts/integration_tables.py --build $(BUILD) --top $(HANDOFF_TOP_DIR) --run $(RUN) --measured $(INTEGRATION_WORK) \
	    --figures $(FIGURES) --figure-run $(FIGURE_RUN) --platform $(FLOW_HOME)/platforms/asap7 \
	    --signoff signoff --out $(INTEGRATION_OUT)
