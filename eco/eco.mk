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

.PHONY: eco-source
eco-source: $(ECO_STAMP)
