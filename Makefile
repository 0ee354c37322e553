# ============================================================================
# Makefile : Broomcorn-LMON build, checks and sign-off
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
BUILD        ?= build
SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=

export FLOW_HOME

.DEFAULT_GOAL := check

include tools/tools.mk
include tools/figures.mk
include scripts/figures.mk
include scripts/views.mk
include scripts/integration.mk
include flow/flow.mk
include model/model.mk

# ============================================================================
# Checks of every landing
# ============================================================================
# The bench, its mutants, its coverage and the lock at both levels, the
# partition through placement with its equivalence proof, the floorplan and
# scan targets, and the early constraint check of each level.

CI_CHECKS     ?= lock,design,bench,mutants,coverage
CHECK_JOBS    ?= 4
CHECK_THREADS ?= 4
CHECK_TIMES   ?= $(BUILD)/check_times.txt
STEP_TIME      = scripts/step_time.sh $(CHECK_TIMES)

.PHONY: check check-bench check-early
.PHONY: $(addprefix check-bench-,lmon_port lmon) $(addprefix check-early-,lmon_port lmon)

# The two sign-off runs take most of the time, so they start first and the
# layout and its checks share the other two jobs. The job count and every
# tool's threads are fixed, so that runs on an idle machine repeat. With -k
# every step runs, and any failure still fails the check.
check:
	@mkdir -p $(BUILD)
	@echo "start $$(date +%s) load $$(cut -d' ' -f1 /proc/loadavg)" > $(CHECK_TIMES)
	$(MAKE) --no-print-directory -k -j $(CHECK_JOBS) TOOL_THREADS=$(CHECK_THREADS) SIGNOFF_JOBS=$(CHECK_THREADS) \
	    check-bench ci-flow check-floorplan check-floorplan-bad check-early
	@echo "PASS check"

check-bench: check-bench-lmon_port check-bench-lmon

$(addprefix check-bench-,lmon_port lmon): check-bench-%:
	$(STEP_TIME) bench-$* $(SIGNOFF) run signoff/$*.toml --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_$*

check-early: check-early-lmon_port check-early-lmon

check-early-lmon_port: $(BUILD)/lmon_port/6_place.odb
	$(STEP_TIME) early-lmon_port $(SIGNOFF) run signoff/lmon_port.toml --early $(BUILD)/lmon_port/6_place.def -j $(SIGNOFF_JOBS)

# The top's configuration names the partition's views of every corner.
check-early-lmon: $(BUILD)/lmon/synth.v lmon_port-abstract
	$(STEP_TIME) early-lmon $(SIGNOFF) run signoff/lmon.toml --early $(BUILD)/lmon/synth.v -j $(SIGNOFF_JOBS)

# ============================================================================
# Hand-off views and sign-off
# ============================================================================
# make views writes GDS, LEF, Liberty, netlist, SPEF and the SDC of both
# modes of each level into build/views, and make check-views compares the
# partition's Liberty with flat timing of its layout and each LEF's pins
# with the GDS labels.
# The whole command at each level, partition first. A level without a
# routed layout fails its layout checks, as it should.

.PHONY: signoff signoff-lmon_port signoff-lmon

signoff: signoff-lmon_port signoff-lmon
	$(MAKE) -k figures views check-views

signoff-lmon_port: lmon_port-gds lmon_port-abstract
	$(SIGNOFF) run signoff/lmon_port.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-lmon: lmon-gds signoff-lmon_port
	$(SIGNOFF) run signoff/lmon.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

.PHONY: clean
clean:
	rm -rf $(BUILD)/lmon_port $(BUILD)/lmon $(BUILD)/signoff $(BUILD)/views $(BUILD)/figures
