BUILD := build
THREADS ?= 4
export PDK_ROOT ?= /opt/pdk

.DEFAULT_GOAL := all
.PHONY: all ci ci-chain signoff synth synth-lane synth-top equiv-lane equiv-lane-placed check-design check-lane check-top \
	early early-lane early-top clean FORCE

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# LEVELS
SYNTH_RTL_dsc_lane := $(call design_files,designs/dsc_lane.json)
SYNTH_SDC_dsc_lane := constraints/dsc_lane.func.sdc
SYNTH_BOXES_dsc_lane :=
SYNTH_LIBS_dsc_lane :=

# The top is built with the lanes as black boxes. A lane timing view given on the command
# line (make synth-top LANE_VIEW=...) lets synthesis time the paths into and out of them.
SYNTH_RTL_dsc_top := $(call design_files,design.json)
SYNTH_SDC_dsc_top := constraints/dsc_top.func.sdc
SYNTH_BOXES_dsc_top := dsc_lane
SYNTH_LIBS_dsc_top := $(LANE_VIEW)

LANE_SYNTH := $(BUILD)/synth/dsc_lane/synth.v
TOP_SYNTH := $(BUILD)/synth/dsc_top/synth.v

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include tests/tests.mk
include checks/checks.mk

# The layout's rules may name a placed lane netlist and placed databases for the early checks;
# without them the checks fall back to the synthesized netlists.
LANE_EARLY_DATABASE ?= $(LANE_SYNTH)
TOP_EARLY_DATABASE ?= $(TOP_SYNTH)
CI_LAYOUT ?=
TOP_EARLY_VIEWS ?= $(LANE_LEF) $(LANE_SLOW_LIB) $(LANE_TYP_LIB) $(LANE_FAST_LIB)
SIGNOFF_LAYOUT ?=
CI_EQUIV := $(if $(LANE_PLACED_NETLIST),equiv-lane-placed,equiv-lane)

all: synth

# STAMPS
.PRECIOUS: $(BUILD)/synth/%/inputs.md5

# A stage's stamp holds the checksums of its inputs and its command line. It is rewritten
# only when these change, so make redoes the stage on a change of content, not of date.
$(BUILD)/synth/%/inputs.md5: FORCE
	@mkdir -p $(@D)
	@{ md5sum $(SYNTH_RTL_$*) $(SYNTH_SDC_$*) $(SYNTH_LIBS_$*) $(SYNTH_SCRIPT); echo '$(call synth_command,$*)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
synth: synth-lane synth-top
synth-lane: $(LANE_SYNTH)
synth-top: $(TOP_SYNTH)

# EQUIVALENCE
equiv-lane: $(BUILD)/synth/dsc_lane/equiv/passed
equiv-lane-placed: $(BUILD)/synth/dsc_lane/equiv_placed/passed

# SIGN-OFF GROUPS
# Each group writes to a folder of its own; a whole sign-off run is 'make signoff'.
SIGNOFF_JOBS ?= 12
CI_GROUPS := lock,design,bench,coverage,mutants

check-design: check-lane check-top
check-lane:
	signoff run signoff/dsc_lane.toml -j $(SIGNOFF_JOBS) --only $(CI_GROUPS) --out $(BUILD)/signoff/ci/dsc_lane
check-top:
	signoff run signoff/dsc_top.toml -j $(SIGNOFF_JOBS) --only $(CI_GROUPS) --out $(BUILD)/signoff/ci/dsc_top

early: early-lane early-top
early-lane: $(LANE_EARLY_DATABASE)
	signoff run signoff/dsc_lane.toml -j $(SIGNOFF_JOBS) --early $(LANE_EARLY_DATABASE)
early-top: $(TOP_EARLY_DATABASE) $(TOP_EARLY_VIEWS)
	signoff run signoff/dsc_top.toml -j $(SIGNOFF_JOBS) --early $(TOP_EARLY_DATABASE)

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?=

# Whole runs, the lane first, since the top's check of its levels reads the lane's verdict.
# The project's own checks follow: the targets that sign-off does not measure, the scan
# shift through every chain and the reset X check.
signoff: synth layout views-lane
	@echo "signoff: layout done $$(date +%T), $(THREADS) threads"
	signoff run signoff/dsc_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	@echo "signoff: dsc_lane done $$(date +%T), $(SIGNOFF_JOBS) jobs"
	signoff run signoff/dsc_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	@echo "signoff: dsc_top done $$(date +%T), $(SIGNOFF_JOBS) jobs"
	$(MAKE) --no-print-directory -k check-targets scan-shift xprop-top
	@echo "signoff: project checks done $$(date +%T)"

# CI
# The sign-off groups need only the sources, so both levels' groups run beside the chain of
# build steps, at a pinned number of jobs and threads. Each step runs even when one before it
# failed, keeps its log in build/ci, and the last line counts the verdicts.
CI_SIGNOFF_JOBS ?= 5
CI_CHECKS := check-lane check-top
CI_CHAIN := synth-lane synth-top $(CI_LAYOUT) early-lane early-top $(CI_EQUIV) test-xprop $(CI_HANDOFF) scan-shift test-scan-shift
CI_RESULTS := $(BUILD)/ci

ci:
	@rm -rf $(CI_RESULTS) && mkdir -p $(CI_RESULTS)
	@$(MAKE) --no-print-directory -j 3 $(addprefix ci-step-,$(CI_CHECKS)) ci-chain
	@passed=0; failed=0; \
	for step in $(CI_CHECKS) $(CI_CHAIN); do \
	  if [ "$$(cat $(CI_RESULTS)/$$step.verdict 2>/dev/null)" = PASS ]; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-chain:
	@for step in $(CI_CHAIN); do $(MAKE) --no-print-directory ci-step-$$step; done

ci-step-%:
	@echo "=== $* started"
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory -j1 SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS) $* > $(CI_RESULTS)/$*.log 2>&1; then \
	  verdict=PASS; \
	else \
	  verdict=FAIL; tail -40 $(CI_RESULTS)/$*.log; \
	fi; \
	echo $$verdict > $(CI_RESULTS)/$*.verdict; \
	echo "$$verdict $* after $$(( $$(date +%s) - start )) s"

clean:
	rm -rf $(BUILD)/synth $(BUILD)/signoff/ci

FORCE:
