# ============================================================================
# eco.mk : the patched copy of the sources of the match filter ECO
# ============================================================================
# Release 1.3 is release 1.2 with the replay match filter, made as an ECO
# on the released top (implementation plan, section 13). rtl/, tb/ and
# model/ stay as released; make copies them under the ECO's build folder
# and applies the patches of eco/match_filter/ to the copy, which the ECO's
# synthesis, bench and sign-off read.

RTL_FILES     ?= $(sort $(wildcard rtl/*.v))
BUILD         ?= build

ECO            = lmon_match_filter
ECO_DIR        = $(BUILD)/$(ECO)
ECO_SRC        = $(ECO_DIR)/src
ECO_PATCHES    = $(sort $(wildcard eco/match_filter/*.patch))
ECO_RTL_FILES  = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_STAMP      = $(ECO_SRC)/patched
ECO_COPIED     = $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh model/*.sv)

$(ECO_STAMP): $(ECO_PATCHES) $(ECO_COPIED) eco/eco.mk
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	@for file in $(ECO_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch --forward --batch -d $(ECO_SRC) < $$file > $(ECO_SRC)/$$(basename $$file).log 2>&1 \
	        || { cat $(ECO_SRC)/$$(basename $$file).log; echo "FAIL eco-source: $$file does not apply"; exit 1; }; \
	    echo "applied $$file"; done
	@touch $@

$(ECO_RTL_FILES): $(ECO_STAMP)

# ----------------------------------------------------------------------------
# Registers that the ECO adds, whose clock leaves the core clock figure lists
# ----------------------------------------------------------------------------
ECO_NEW_REGISTERS    = u_reg_block.request_write_data[9]$$_DFFE_PP_ u_reg_core.access_data[9]$$_DFFE_PP_ \
                       u_reg_core.match_filter$$_SDFFE_PP0P_
CLOCK_LISTED         = $(if $(filter 1.2,$(RELEASE)),,$(ECO_NEW_REGISTERS))
CLOCK_GATED_REGISTER = u_port0_shadow.flit_hold[0]$$_DFF_P_

# ----------------------------------------------------------------------------
# Top handed off
# ----------------------------------------------------------------------------
# Release 1.3 hands off the ECO top, whose folder the figures, views and
# integration tables read. RELEASE=1.2 names the released top's folder.
RELEASE         ?= 1.3
HANDOFF_TOP_DIR  = $(if $(filter 1.2,$(RELEASE)),$(BUILD)/lmon,$(ECO_DIR))

.PHONY: eco-source
eco-source: $(ECO_STAMP)

# ----------------------------------------------------------------------------
# Registers of the change
# ----------------------------------------------------------------------------
# The registers whose next state the patch changes, and for each new
# register the released register whose clock leaf it takes (a neighbour
# in the same module on the same clock net, never one behind another
# clock gate).
ECO_CHANGED    = 'u_port0_stamp.flit_record_valid$$_SDFFE_PP0P_' 'u_port1_stamp.flit_record_valid$$_SDFFE_PP0P_' \
                 'u_port2_stamp.flit_record_valid$$_SDFFE_PP0P_' 'u_port3_stamp.flit_record_valid$$_SDFFE_PP0P_' \
                 'u_reg_core.global_word[9]$$_DFFE_PP_'
ECO_NEIGHBOURS = 'u_reg_block.request_write_data[9]$$_DFFE_PP_=u_reg_block.request_write_data[8]$$_DFFE_PP_' \
                 'u_reg_core.access_data[9]$$_DFFE_PP_=u_reg_core.access_data[8]$$_DFFE_PP_' \
                 'u_reg_core.match_filter$$_SDFFE_PP0P_=u_reg_core.trace_enable$$_SDFFE_PP1P_'
