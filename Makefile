BUILD := build
THREADS ?= 4
export PDK_ROOT ?= /opt/pdk

.DEFAULT_GOAL := all
.PHONY: all ci ci-chain signoff synth synth-lane synth-top synth-eco synth-125 synth-lp eco-src g125-src lp-src spare-src check-spare check-lane-spare check-top-spare check-lane-spare-ci check-top-spare-ci check-125 check-lane-125 check-top-125 check-top-125-ci test-same-design \
	check-lp check-lane-lp check-top-lp equiv-lane equiv-lane-placed check-design check-lane check-top check-eco eco-checks \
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

# RELEASE 1.2
# The rounding change is a patch: eco/*.patch, applied in order to a copy of rtl/ and tb/
# under $(ECO_SRC), whose design.json names the patched files. The committed RTL and bench
# have no rounding change. The patched top is synthesized as the level dsc_top_eco.
ECO_SRC := $(BUILD)/eco/src
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS := design.json $(sort $(wildcard rtl/*/*.v tb/*.sv)) $(ECO_PATCHES)
SYNTH_TOP_dsc_top_eco := dsc_top
SYNTH_RTL_dsc_top_eco = $(addprefix $(ECO_SRC)/,$(SYNTH_RTL_dsc_top))
SYNTH_SDC_dsc_top_eco := $(SYNTH_SDC_dsc_top)
SYNTH_BOXES_dsc_top_eco := dsc_lane
SYNTH_LIBS_dsc_top_eco :=
ECO_SYNTH := $(BUILD)/synth/dsc_top_eco/synth.v

# 125 MHZ GRADE
# The grade's copy is the patched copy of release 1.2 with the grade's own patches,
# eco/g125/*.patch, applied after the quarter-count patch. Its design descriptions are
# written from the released ones by designs/g125.py. Its levels are synthesized as
# dsc_lane_125 and dsc_top_125 against the grade's constraints.
G125_PERIOD := 8.0
G125_SRC := $(BUILD)/g125/src
G125_DESIGN := $(G125_SRC)/design.json
G125_LANE_DESIGN := $(G125_SRC)/dsc_lane.json
G125_PATCHES := $(sort $(wildcard eco/g125/*.patch))
SYNTH_TOP_dsc_lane_125 := dsc_lane
SYNTH_RTL_dsc_lane_125 = $(addprefix $(G125_SRC)/,$(SYNTH_RTL_dsc_lane))
SYNTH_SDC_dsc_lane_125 := constraints/g125/dsc_lane.func.sdc
SYNTH_BOXES_dsc_lane_125 :=
SYNTH_LIBS_dsc_lane_125 :=
SYNTH_TOP_dsc_top_125 := dsc_top
SYNTH_RTL_dsc_top_125 = $(addprefix $(G125_SRC)/,$(SYNTH_RTL_dsc_top))
SYNTH_SDC_dsc_top_125 := constraints/g125/dsc_top.func.sdc
SYNTH_BOXES_dsc_top_125 := dsc_lane
SYNTH_LIBS_dsc_top_125 :=
LANE_125_SYNTH := $(BUILD)/synth/dsc_lane_125/synth.v
TOP_125_SYNTH := $(BUILD)/synth/dsc_top_125/synth.v

# LOW-POWER REVISION
# Release 1.2 at 115.2 MHz with clock gates, in release 1.0's outline and pins. Its copy is the
# patched copy of release 1.2 with the revision's patches, eco/lp/*.patch, applied after the
# quarter-count patch, and designs/lp.py writes its design descriptions. Its levels are
# synthesized as dsc_lane_lp and dsc_top_lp against the released constraints.
LP_SRC := $(BUILD)/lp/src
LP_DESIGN := $(LP_SRC)/design.json
LP_LANE_DESIGN := $(LP_SRC)/dsc_lane.json
LP_PATCHES := $(sort $(wildcard eco/lp/*.patch))
SYNTH_TOP_dsc_lane_lp := dsc_lane
SYNTH_RTL_dsc_lane_lp = $(addprefix $(LP_SRC)/,$(SYNTH_RTL_dsc_lane))
SYNTH_SDC_dsc_lane_lp := $(SYNTH_SDC_dsc_lane)
SYNTH_BOXES_dsc_lane_lp :=
SYNTH_LIBS_dsc_lane_lp :=
SYNTH_TOP_dsc_top_lp := dsc_top
SYNTH_RTL_dsc_top_lp = $(addprefix $(LP_SRC)/,$(SYNTH_RTL_dsc_top))
SYNTH_SDC_dsc_top_lp := $(SYNTH_SDC_dsc_top)
SYNTH_BOXES_dsc_top_lp := dsc_lane
SYNTH_LIBS_dsc_top_lp :=
LANE_LP_SYNTH := $(BUILD)/synth/dsc_lane_lp/synth.v
TOP_LP_SYNTH := $(BUILD)/synth/dsc_top_lp/synth.v

# SPARE-CELL BASE
# The low-power revision laid out again with spare cells: the revision's copy and synthesized
# netlists, with design descriptions of its own, written by designs/lp.py into a copy of the
# revision's sources, so that sign-off's folders for the base name only the base.
SPARE_SRC := $(BUILD)/spare/src
SPARE_DESIGN := $(SPARE_SRC)/design.json
SPARE_LANE_DESIGN := $(SPARE_SRC)/dsc_lane.json

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include tests/tests.mk
include checks/checks.mk

# PATCHED COPY
# Rebuilt when the content of the committed RTL, bench or patches changes. A patch that does
# not apply stops the build.
$(ECO_DESIGN): $(call stamp,$(ECO_INPUTS))
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -N -d $(ECO_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open("design.json")); p = sys.argv[1] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  d["model"] = p + d["model"]; json.dump(d, open(p + "design.json", "w"), indent=2)' $(ECO_SRC)
	@echo "eco: $(words $(ECO_PATCHES)) patch(es) applied in $(ECO_SRC)"

$(BUILD)/synth/dsc_top_eco/inputs.md5: $(ECO_DESIGN)

# GRADE COPY
# Rebuilt with the patched copy or when the grade's patches or its description writer change.
$(G125_DESIGN): $(ECO_DESIGN) $(call stamp,$(G125_PATCHES) designs/g125.py designs/dsc_lane.json)
	rm -rf $(G125_SRC) && mkdir -p $(G125_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(G125_SRC)/
	for patch in $(G125_PATCHES); do patch -p1 -s -N -d $(G125_SRC) < $$patch || exit 1; done
	python3 designs/g125.py --source $(G125_SRC) --period $(G125_PERIOD) design.json designs/dsc_lane.json
	@echo "g125: $(words $(G125_PATCHES)) patch(es) of the grade applied in $(G125_SRC)"

$(G125_LANE_DESIGN): $(G125_DESIGN) ;
$(BUILD)/synth/dsc_lane_125/inputs.md5 $(BUILD)/synth/dsc_top_125/inputs.md5: $(G125_DESIGN)

g125-src: $(G125_DESIGN)

# REVISION COPY
# Rebuilt with the patched copy, on a change of the revision's patches, of its description
# writer or of the released descriptions. The list of patches has a stamp of its own, so
# that a patch taken out rebuilds the copy too.
$(BUILD)/lp/patches: FORCE
	@mkdir -p $(@D) && echo '$(LP_PATCHES)' > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(LP_DESIGN): $(ECO_DESIGN) $(BUILD)/lp/patches $(call stamp,$(LP_PATCHES) designs/lp.py design.json designs/dsc_lane.json)
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(LP_SRC)/
	for patch in $(LP_PATCHES); do patch -p1 -s -N -d $(LP_SRC) < $$patch || exit 1; done
	python3 designs/lp.py --source $(LP_SRC) design.json designs/dsc_lane.json
	@echo "lp: $(words $(LP_PATCHES)) patch(es) of the revision applied in $(LP_SRC)"

$(LP_LANE_DESIGN): $(LP_DESIGN) ;
$(BUILD)/synth/dsc_lane_lp/inputs.md5 $(BUILD)/synth/dsc_top_lp/inputs.md5: $(LP_DESIGN)

lp-src: $(LP_DESIGN)

# BASE COPY
# The revision's patched sources, copied whole, with the base's own descriptions.
$(SPARE_DESIGN): $(LP_DESIGN) $(call stamp,designs/lp.py design.json designs/dsc_lane.json)
	rm -rf $(SPARE_SRC) && mkdir -p $(SPARE_SRC)
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(SPARE_SRC)/
	python3 designs/lp.py --source $(SPARE_SRC) design.json designs/dsc_lane.json

$(SPARE_LANE_DESIGN): $(SPARE_DESIGN) ;

spare-src: $(SPARE_DESIGN)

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

eco-src: $(ECO_DESIGN)

# SYNTHESIS
synth: synth-lane synth-top
synth-lane: $(LANE_SYNTH)
synth-top: $(TOP_SYNTH)
synth-eco: $(ECO_SYNTH)
synth-125: $(LANE_125_SYNTH) $(TOP_125_SYNTH)
synth-lp: $(LANE_LP_SYNTH) $(TOP_LP_SYNTH)

# EQUIVALENCE
equiv-lane: $(BUILD)/synth/dsc_lane/equiv/passed
equiv-lane-placed: $(BUILD)/synth/dsc_lane/equiv_placed/passed

# SIGN-OFF GROUPS
# Each group writes to a folder of its own; a whole sign-off run is 'make signoff'.
SIGNOFF_JOBS ?= 12
CI_GROUPS := lock,design,bench,coverage,mutants

check-design: check-lane check-top check-eco
check-lane:
	signoff run signoff/dsc_lane.toml -j $(SIGNOFF_JOBS) --only $(CI_GROUPS) --out $(BUILD)/signoff/ci/dsc_lane
check-top:
	signoff run signoff/dsc_top.toml -j $(SIGNOFF_JOBS) --only $(CI_GROUPS) --out $(BUILD)/signoff/ci/dsc_top
check-eco: $(ECO_DESIGN)
	signoff run signoff/eco/dsc_top.toml -j $(SIGNOFF_JOBS) --only $(CI_GROUPS) --out $(BUILD)/signoff/ci/dsc_top_eco

# The grade's and the revision's configurations, on what needs no layout: the released levels'
# groups, so the locked bench, its coverage and the mutants run on their RTL. Each configuration
# is a target of its own, so that CI can run them side by side.
G125_GROUPS := $(CI_GROUPS)
check-125: check-lane-125 check-top-125
check-lane-125: $(G125_DESIGN)
	signoff run signoff/g125/dsc_lane.toml -j $(SIGNOFF_JOBS) --only $(G125_GROUPS) --out $(BUILD)/signoff/ci/dsc_lane_125
check-top-125: $(G125_DESIGN)
	signoff run signoff/g125/dsc_top.toml -j $(SIGNOFF_JOBS) --only $(G125_GROUPS) --out $(BUILD)/signoff/ci/dsc_top_125

# The grade's top names the ECO'd top's RTL, bench, model and bench runs byte for byte, at
# another period, so its mutants repeat those of the ECO on the same code. CI checks that
# at every landing and then leaves the grade's top mutants to make signoff; without the
# match they run here too. The grade's lane is tested through the ECO'd top and its model,
# which release 1.0's lane is not, so its mutants always run.
check-top-125-ci: $(G125_DESIGN) $(ECO_DESIGN)
	@if python3 designs/same_design.py $(G125_DESIGN) $(ECO_DESIGN); then \
	  groups=$(subst $(comma)mutants,,$(G125_GROUPS)); else groups=$(G125_GROUPS); fi; \
	echo "check-top-125-ci: groups $$groups"; \
	signoff run signoff/g125/dsc_top.toml -j $(SIGNOFF_JOBS) --only $$groups --out $(BUILD)/signoff/ci/dsc_top_125

# The match must refuse a description whose RTL differs by one line, or whose bench runs
# another test, and the base's lane a revision whose lane RTL differs by one line.
SAME_BUILD := $(BUILD)/tests/same_design
SAME_SPOILED := $(ECO_SRC)/rtl/top/dsc_pixel_output.v
SAME_SPARE_SPOILED := $(LP_SRC)/rtl/lane/dsc_window.v

test-same-design: $(G125_DESIGN) $(ECO_DESIGN) $(SPARE_DESIGN) $(LP_DESIGN)
	@rm -rf $(SAME_BUILD) && mkdir -p $(SAME_BUILD)
	@sed '$$a // spoiled' $(SAME_SPOILED) > $(SAME_BUILD)/dsc_pixel_output.v
	@sed 's|$(SAME_SPOILED)|$(SAME_BUILD)/dsc_pixel_output.v|' $(ECO_DESIGN) > $(SAME_BUILD)/rtl.json
	@sed 's|+test=scatter|+test=workload|' $(ECO_DESIGN) > $(SAME_BUILD)/runs.json
	@sed '$$a // spoiled' $(SAME_SPARE_SPOILED) > $(SAME_BUILD)/dsc_window.v
	@sed 's|$(SAME_SPARE_SPOILED)|$(SAME_BUILD)/dsc_window.v|' $(LP_LANE_DESIGN) > $(SAME_BUILD)/spare_rtl.json
	@for case in rtl:differs runs:"bench runs" spare_rtl:differs; do \
	  name=$${case%%:*}; expect=$${case#*:}; \
	  reference=$(G125_DESIGN); [ $$name = spare_rtl ] && reference=$(SPARE_LANE_DESIGN); \
	  if python3 designs/same_design.py $$reference $(SAME_BUILD)/$$name.json > $(SAME_BUILD)/$$name.log 2>&1; then \
	    echo "FAIL $$name: the match passed it"; exit 1; \
	  elif ! grep -q "$$expect" $(SAME_BUILD)/$$name.log; then \
	    echo "FAIL $$name: refused, but without '$$expect'"; cat $(SAME_BUILD)/$$name.log; exit 1; \
	  else \
	    echo "ok   $$name: $$(head -1 $(SAME_BUILD)/$$name.log)"; \
	  fi; \
	done

check-lp: check-lane-lp check-top-lp
check-lane-lp: $(LP_DESIGN)
	signoff run signoff/lp/dsc_lane.toml -j $(SIGNOFF_JOBS) --only $(CI_GROUPS) --out $(BUILD)/signoff/ci/dsc_lane_lp
check-top-lp: $(LP_DESIGN)
	signoff run signoff/lp/dsc_top.toml -j $(SIGNOFF_JOBS) --only $(CI_GROUPS) --out $(BUILD)/signoff/ci/dsc_top_lp

# The spare-cell base names the revision's RTL, bench, model and runs byte for byte, so its
# mutants repeat the revision's on the same code. CI checks the match of both levels at every
# landing and then leaves the base's mutants to make signoff; without the match they run here.
check-spare: check-lane-spare check-top-spare
check-lane-spare: $(SPARE_DESIGN)
	signoff run signoff/spare/dsc_lane.toml -j $(SIGNOFF_JOBS) --only $(CI_GROUPS) --out $(BUILD)/signoff/ci/dsc_lane_spare
check-top-spare: $(SPARE_DESIGN)
	signoff run signoff/spare/dsc_top.toml -j $(SIGNOFF_JOBS) --only $(CI_GROUPS) --out $(BUILD)/signoff/ci/dsc_top_spare

# spare_groups SPARE DESCRIPTION, REVISION DESCRIPTION: the groups to run, without mutants on a match.
spare_groups = if python3 designs/same_design.py $(1) $(2); then groups=$(subst $(comma)mutants,,$(CI_GROUPS)); \
	else groups=$(CI_GROUPS); fi

check-lane-spare-ci: $(SPARE_DESIGN) $(LP_DESIGN)
	@$(call spare_groups,$(SPARE_LANE_DESIGN),$(LP_LANE_DESIGN)); \
	echo "check-lane-spare-ci: groups $$groups"; \
	signoff run signoff/spare/dsc_lane.toml -j $(SIGNOFF_JOBS) --only $$groups --out $(BUILD)/signoff/ci/dsc_lane_spare

check-top-spare-ci: $(SPARE_DESIGN) $(LP_DESIGN)
	@$(call spare_groups,$(SPARE_DESIGN),$(LP_DESIGN)); \
	echo "check-top-spare-ci: groups $$groups"; \
	signoff run signoff/spare/dsc_top.toml -j $(SIGNOFF_JOBS) --only $$groups --out $(BUILD)/signoff/ci/dsc_top_spare

early: early-lane early-top
early-lane: $(LANE_EARLY_DATABASE)
	signoff run signoff/dsc_lane.toml -j $(SIGNOFF_JOBS) --early $(LANE_EARLY_DATABASE)
early-top: $(TOP_EARLY_DATABASE) $(TOP_EARLY_VIEWS)
	signoff run signoff/dsc_top.toml -j $(SIGNOFF_JOBS) --early $(TOP_EARLY_DATABASE)

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures,
# LP_SIGNOFF_FLAGS=--record renews the low-power revision's rows alone and SPARE_SIGNOFF_FLAGS
# the spare-cell base's.
SIGNOFF_FLAGS ?=
LP_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
SPARE_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

# Whole runs of every configuration: the 115.2 MHz lane, its top without the rounding change
# and the ECO of release 1.2 on it, the 125 MHz grade's lane and top, the low-power revision's and the
# spare-cell base's. A top's check of its levels reads its lane's verdict, so each top waits
# for its lane; the rest may run side by side under make -j. The project's own checks follow
# for every top: the targets that sign-off does not measure, the scan shift through every
# chain, the reset X check and, for the base, the spare report.
SIGNOFF_RUNS := dsc_lane dsc_top dsc_top_eco dsc_lane_125 dsc_top_125 dsc_lane_lp dsc_top_lp dsc_lane_spare dsc_top_spare
signoff_config_dsc_lane := signoff/dsc_lane.toml
signoff_config_dsc_top := signoff/dsc_top.toml
signoff_config_dsc_top_eco := signoff/eco/dsc_top.toml
signoff_config_dsc_lane_125 := signoff/g125/dsc_lane.toml
signoff_config_dsc_top_125 := signoff/g125/dsc_top.toml
signoff_config_dsc_lane_lp := signoff/lp/dsc_lane.toml
signoff_config_dsc_top_lp := signoff/lp/dsc_top.toml
signoff_config_dsc_lane_spare := signoff/spare/dsc_lane.toml
signoff_config_dsc_top_spare := signoff/spare/dsc_top.toml
signoff_flags = $(if $(filter %_lp,$(1)),$(LP_SIGNOFF_FLAGS),$(if $(filter %_spare,$(1)),$(SPARE_SIGNOFF_FLAGS),$(SIGNOFF_FLAGS)))

.PHONY: signoff-layout $(addprefix signoff-run-,$(SIGNOFF_RUNS))
signoff-layout: synth layout views-lane layout-eco synth-125 layout-125 synth-lp layout-lp spare-src layout-spare
	@echo "signoff: layout done $$(date +%T), $(THREADS) threads"

$(addprefix signoff-run-,$(SIGNOFF_RUNS)): signoff-run-%: signoff-layout
	signoff run $(signoff_config_$*) -j $(SIGNOFF_JOBS) $(call signoff_flags,$*)
	@echo "signoff: $* done $$(date +%T), $(SIGNOFF_JOBS) jobs"

signoff-run-dsc_top signoff-run-dsc_top_eco: signoff-run-dsc_lane
signoff-run-dsc_top_125: signoff-run-dsc_lane_125
signoff-run-dsc_top_lp: signoff-run-dsc_lane_lp
signoff-run-dsc_top_spare: signoff-run-dsc_lane_spare

signoff: $(addprefix signoff-run-,$(SIGNOFF_RUNS))
	@status=0; \
	$(MAKE) --no-print-directory -k check-targets scan-shift xprop-top || status=1; \
	echo "signoff: project checks of the ECO's base done $$(date +%T)"; \
	$(MAKE) --no-print-directory -k eco-checks || status=1; \
	echo "signoff: project checks of the ECO done $$(date +%T)"; \
	$(MAKE) --no-print-directory -k g125-checks || status=1; \
	echo "signoff: project checks of the 125 MHz grade done $$(date +%T)"; \
	$(MAKE) --no-print-directory -k lp-checks || status=1; \
	echo "signoff: project checks of the low-power revision done $$(date +%T)"; \
	$(MAKE) --no-print-directory -k spare-checks || status=1; \
	echo "signoff: project checks of the spare-cell base done $$(date +%T)"; \
	exit $$status

# The same checks on the ECO's top, with the 1.0 lanes. The chains keep the lengths that
# release 1.0 stitched, but for those that the ECO stage lengthened, and the reset X check
# reads the patched RTL and the ECO's netlist.
ECO_SIGNOFF ?= $(BUILD)/signoff/dsc_top_eco

eco-checks:
	@status=0; \
	$(MAKE) --no-print-directory check-targets TOP_SIGNOFF=$(ECO_SIGNOFF) CHECK_TOP_FLOW=$(ECO_FLOW) \
	  CHECKS_BUILD=$(CHECKS_BUILD)/eco || status=1; \
	$(MAKE) --no-print-directory scan-shift-top TOP_SCAN_NETLIST=$(ECO_FLOW)/final.v SCAN_BUILD=$(TEST_BUILD)/scan_eco \
	  TOP_CHAIN_LOGS="$(TOP_FLOW)/logs/4_place.log $(ECO_FLOW)/logs/6_patch.log" || status=1; \
	$(MAKE) --no-print-directory xprop-top XPROP_RTL="$(SYNTH_RTL_dsc_top_eco)" XPROP_TOP_NETLIST=$(ECO_FLOW)/final.v \
	  XPROP_LANE_NETLIST=$(LANE_FLOW)/final.v XPROP_BUILD=$(TEST_BUILD)/xprop_eco || status=1; \
	exit $$status

# CI
# The sign-off groups need only the sources, so those of both levels, the ECO, the 125 MHz
# grade and the low-power revision run beside the chain of build steps, one configuration a
# step, at a pinned number of jobs and threads. The tops' steps take about twice as long as
# the lanes', so they start first and run at 4 jobs, the lanes and the chain at 2: the tops,
# which end last, then have most of the 15 cores. Each step runs even when one before it
# failed, keeps its log in build/ci, and the last line counts the verdicts.
CI_SIGNOFF_JOBS ?= 2
CI_TOP_SIGNOFF_JOBS ?= 4
CI_TOP_CHECKS := check-top check-eco check-top-125-ci check-top-lp check-top-spare-ci
CI_CHECKS := $(CI_TOP_CHECKS) check-lane check-lane-125 check-lane-lp check-lane-spare-ci
CI_CHAIN := test-same-design ahb-reset test-ahb-reset synth-lane synth-top $(CI_LAYOUT) early-lane early-top $(CI_EQUIV) test-xprop \
	$(CI_HANDOFF) scan-shift test-scan-shift
CI_RESULTS := $(BUILD)/ci

ci:
	@rm -rf $(CI_RESULTS) && mkdir -p $(CI_RESULTS)
	@$(MAKE) --no-print-directory g125-src lp-src spare-src > $(CI_RESULTS)/sources.log 2>&1 || { cat $(CI_RESULTS)/sources.log; exit 1; }
	@$(MAKE) --no-print-directory -j 8 $(addprefix ci-step-,$(CI_CHECKS)) ci-chain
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
	if $(MAKE) --no-print-directory -j1 SIGNOFF_JOBS=$(if $(filter $*,$(CI_TOP_CHECKS)),$(CI_TOP_SIGNOFF_JOBS),$(CI_SIGNOFF_JOBS)) $* > $(CI_RESULTS)/$*.log 2>&1; then \
	  verdict=PASS; \
	else \
	  verdict=FAIL; tail -40 $(CI_RESULTS)/$*.log; \
	fi; \
	echo $$verdict > $(CI_RESULTS)/$*.verdict; \
	echo "$$verdict $* after $$(( $$(date +%s) - start )) s"

clean:
	rm -rf $(BUILD)/synth $(BUILD)/eco $(BUILD)/signoff/ci

FORCE:
