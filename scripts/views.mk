# ============================================================================
# views.mk : checks of the hand-off views against the routed layouts
# ============================================================================
# The routed files and views are read where the flow leaves them and are
# not prerequisites, so that these rules never start the flow.

VIEW_CHECK      ?= $(BUILD)/viewcheck
VIEW_CORNERS    ?= ss tt ff
VIEW_LIMIT      ?= 900
VIEW_SHOWN      ?= 20
VIEW_PYTHON     ?= python3
LEF_PYTHON      ?= $(or $(PYTHON_EXE),python3)
VIEW_TECH        = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
VIEW_PORT_DIR    = $(BUILD)/lmon_port
VIEW_TOP_DIR     = $(HANDOFF_TOP_DIR)

# The top's abstract is checked once it has been written.
VIEW_LEF_LEVELS  = lmon_port $(if $(wildcard $(VIEW_TOP_DIR)/lmon.lef),lmon)

# ----------------------------------------------------------------------------
# Check run: $(call view_run,NAME,COMMAND)
# ----------------------------------------------------------------------------
# A check passes only when its command exits 0 and its log ends in a PASS
# line. The first faults and the verdict are shown, the rest stay in the log.
define view_run
	@mkdir -p $(VIEW_CHECK)
	@timeout $(VIEW_LIMIT) $(2) > $(VIEW_CHECK)/$(1).log 2>&1; status=$$?; \
	    head -n -1 $(VIEW_CHECK)/$(1).log | grep -E '^FAIL | FAIL$$' | head -$(VIEW_SHOWN) | sed 's/^/$(1): /'; \
	    tail -1 $(VIEW_CHECK)/$(1).log | sed 's/^/$(1): /'; \
	    if [ $$status -ne 0 ] || ! tail -1 $(VIEW_CHECK)/$(1).log | grep -qE '^PASS '; then \
	        echo "FAIL $(1): exit $$status, see $(VIEW_CHECK)/$(1).log"; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Bad input: $(call view_refused,NAME,COMMAND,PATTERN)
# ----------------------------------------------------------------------------
# The check must exit non-zero, say FAIL and name the fault put into the
# input (PATTERN), so that a crash does not count as a refusal.
define view_refused
	@mkdir -p $(VIEW_CHECK)/bad
	@if timeout $(VIEW_LIMIT) $(2) > $(VIEW_CHECK)/bad/$(1).log 2>&1; then \
	    echo "FAIL $(1): the bad input passed"; exit 1; fi; \
	grep -E '^FAIL ' $(VIEW_CHECK)/bad/$(1).log | tail -1; \
	grep -qE '^FAIL ' $(VIEW_CHECK)/bad/$(1).log || { echo "FAIL $(1): refused without a FAIL line"; exit 1; }; \
	grep -E '$(strip $(3))' $(VIEW_CHECK)/bad/$(1).log || { echo "FAIL $(1): refused, but not for the fault put in"; exit 1; }; \
	echo "PASS $(1): the bad input was refused"
endef

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# Liberty: $(call view_liberty,LIBERTY,CORNER,FOLDER)
view_liberty = env LEVEL=lmon_port BUILD_DIR=$(abspath $(VIEW_PORT_DIR)) FLOW_HOME=$(FLOW_HOME) CORNER=$(2) \
                   VIEW_LIB=$(abspath $(1)) VIEW_CHECK_DIR=$(abspath $(3)) PYTHON=$(VIEW_PYTHON) \
                   $(LAYOUT) -threads $(TOOL_THREADS) -no_init -exit scripts/check_liberty.tcl

# LEF: $(call view_lef,LEF,GDS)
view_lef = $(LEF_PYTHON) scripts/check_lef_labels.py --lef $(1) --gds $(2) --tech $(VIEW_TECH)

# ----------------------------------------------------------------------------
# Checks of the current build
# ----------------------------------------------------------------------------
.PHONY: check-views check-liberty check-lef check-lef-lmon_port check-lef-lmon

check-views:
	@$(MAKE) --no-print-directory -k check-liberty check-lef && echo "PASS check-views" \
	    || { echo "FAIL check-views"; exit 1; }

# One session for each corner, one after another.
check-liberty:
	@$(MAKE) --no-print-directory -k $(addprefix check-liberty-,$(VIEW_CORNERS)) && echo "PASS check-liberty" \
	    || { echo "FAIL check-liberty"; exit 1; }

define liberty_rule
.PHONY: check-liberty-$(1)
check-liberty-$(1):
	$$(call view_run,liberty_$(1),$$(call view_liberty,$$(VIEW_PORT_DIR)/lmon_port_$(1).lib,$(1),$$(VIEW_CHECK)))
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call liberty_rule,$(corner))))

check-lef:
	@$(MAKE) --no-print-directory -k $(addprefix check-lef-,$(VIEW_LEF_LEVELS)) && echo "PASS check-lef" \
	    || { echo "FAIL check-lef"; exit 1; }

check-lef-lmon_port:
	$(call view_run,lef_lmon_port,$(call view_lef,$(VIEW_PORT_DIR)/lmon_port.lef,$(VIEW_PORT_DIR)/final.gds))

check-lef-lmon:
	$(call view_run,lef_lmon,$(call view_lef,$(VIEW_TOP_DIR)/lmon.lef,$(VIEW_TOP_DIR)/final.gds))

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Copies of the partition's views, each with one fault: the SS setup arc of
# one input moved by 50 ps, one pin renamed and one pin moved by 1 um.
VIEW_SHIFTED_PIN ?= cfg_enable
VIEW_RENAMED_PIN ?= cfg_enable
VIEW_MOVED_PIN   ?= flit_valid
VIEW_BAD         = $(VIEW_CHECK)/bad

.PHONY: check-liberty-bad check-lef-bad

check-liberty-bad:
	@mkdir -p $(VIEW_BAD)
	@$(VIEW_PYTHON) scripts/liberty_arcs.py $(VIEW_PORT_DIR)/lmon_port_ss.lib \
	    --shift $(VIEW_SHIFTED_PIN) setup_rising 50 --out $(VIEW_BAD)/lmon_port_ss_shifted.lib
	$(call view_refused,liberty_shifted,$(call view_liberty,$(VIEW_BAD)/lmon_port_ss_shifted.lib,ss,$(VIEW_BAD)),\
	    ^$(VIEW_SHIFTED_PIN) +core_clk +setup .*FAIL$$)

check-lef-bad:
	@mkdir -p $(VIEW_BAD)
	@sed -e 's/^\(  PIN\|  END\) $(VIEW_RENAMED_PIN)$$/\1 $(VIEW_RENAMED_PIN)_renamed/' \
	    $(VIEW_PORT_DIR)/lmon_port.lef > $(VIEW_BAD)/lmon_port_renamed.lef
	@awk '$$1 == "PIN" && $$2 == "$(VIEW_MOVED_PIN)" { moving = 1 } \
	      moving && $$1 == "RECT" { $$2 += 1; $$4 += 1 } \
	      $$1 == "END" && $$2 == "$(VIEW_MOVED_PIN)" { moving = 0 } { print }' \
	    $(VIEW_PORT_DIR)/lmon_port.lef > $(VIEW_BAD)/lmon_port_moved.lef
	$(call view_refused,lef_renamed,$(call view_lef,$(VIEW_BAD)/lmon_port_renamed.lef,$(VIEW_PORT_DIR)/final.gds),\
	    label $(VIEW_RENAMED_PIN) .* is not a LEF pin)
	$(call view_refused,lef_moved,$(call view_lef,$(VIEW_BAD)/lmon_port_moved.lef,$(VIEW_PORT_DIR)/final.gds),\
	    pin $(VIEW_MOVED_PIN): label .* lies outside)
