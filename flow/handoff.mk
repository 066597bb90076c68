HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := dsc_lane dsc_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast

.PHONY: views-top views-eco handoff-views check-handoff test-check-handoff view-sessions

# CI runs the integrator's check and its bad cases.
CI_HANDOFF := check-handoff test-check-handoff

# Release 1.3: release 1.2's layout, the lane of release 1.0 and the top after the rounding ECO.
HANDOFF_RELEASE := 1.3
handoff_flow_dsc_lane = $(LANE_FLOW)
handoff_flow_dsc_top = $(ECO_FLOW)
handoff_env_dsc_lane = $(lane_env)
handoff_env_dsc_top = $(eco_env) BLOCK_LIBS_TYP=$(LANE_TYP_LIB)
handoff_blocks_dsc_lane :=
handoff_blocks_dsc_top = $(LANE_LEF) $(LANE_SLOW_LIB) $(LANE_TYP_LIB) $(LANE_FAST_LIB)

# COMMIT
# The commit goes into the copies of the constraints and the manifest. Its stamp
# changes with it, so a new commit writes the copies again.
HANDOFF_COMMIT := $(shell git rev-parse --short=12 HEAD 2>/dev/null)$(shell git diff --quiet HEAD -- 2>/dev/null || echo -dirty)

$(STAMPS)/handoff_commit.txt: FORCE
	@test -n "$(HANDOFF_COMMIT)" || { echo "handoff: no git commit to name"; exit 1; }
	@mkdir -p $(@D)
	@echo "$(HANDOFF_COMMIT)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# FLOW'S TOP VIEWS
# The flow's functional views of release 1.0's top and of the ECO's, as releases 1.0 to 1.2
# handed them off. The lane's are written in flow/flow.mk, since the top's layout reads them.
# Each corner's Liberty comes from a session of its own, on the grounded parasitics of
# flow/spef.tcl; the slow session also writes the abstract, which the hand-off keeps.
# top_views FLOW, ENVIRONMENT
define top_views
$(1)/parasitics/$(spef_name_typ).spef: $(1)/final.odb $(call stamp,flow/spef.tcl)
	$$(call run_stage,$(2) CORNERS=slow SPEF_DIR=$$(@D),flow/spef.tcl,$(1)/logs/spef.log)

$(1)/parasitics/$(spef_name_slow).spef $(1)/parasitics/$(spef_name_fast).spef: $(1)/parasitics/$(spef_name_typ).spef ;

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call top_view_rule,$(1),$(2),$(corner))))

$(1)/views/dsc_top.lef: $(1)/views/dsc_top_slow.lib
endef

define top_view_rule
$(1)/views/dsc_top_$(3).lib: $(1)/final.odb $(1)/parasitics/$(spef_name_$(3)).spef $(handoff_blocks_dsc_top) \
		$(call stamp,$(TOP_SDC)) $(call stamp,flow/top/views.tcl)
	$$(call run_stage,$(2) BLOCK_LIBS_TYP=$(LANE_TYP_LIB) CORNERS=$(3) SPEF=$(1)/parasitics/$(spef_name_$(3)).spef $(if $(filter slow,$(3)),WRITE_LEF=1),flow/top/views.tcl,$(1)/logs/views_$(3).log)
endef

$(eval $(call top_views,$(TOP_FLOW),$$(top_env)))
$(eval $(call top_views,$(ECO_FLOW),$$(eco_env)))

TOP_LEF := $(TOP_FLOW)/views/dsc_top.lef
ECO_LEF := $(ECO_FLOW)/views/dsc_top.lef
views-top: $(TOP_LEF) $(foreach corner,$(HANDOFF_CORNERS),$(TOP_FLOW)/views/dsc_top_$(corner).lib)
views-eco: $(ECO_LEF) $(foreach corner,$(HANDOFF_CORNERS),$(ECO_FLOW)/views/dsc_top_$(corner).lib)

# HAND-OFF VIEWS
# The hand-off views are written apart from the flow's, which the top's layout and
# sign-off read. Each comes from a session of its own, one mode and one corner, on the
# coupled parasitics of flow/parasitics.mk. The top's view of a mode times the lanes by
# their views of that mode. In the functional mode the top's reset pins carry their
# bound, as flow/handoff_views.tcl explains.
handoff_spef = $(handoff_flow_$(1))/handoff/parasitics/$(spef_name_$(2)).spef
handoff_view = $(handoff_flow_$(1))/handoff/views/$(1)_$(2)_$(3).lib
handoff_view_blocks_dsc_lane :=
handoff_view_blocks_dsc_top = $(LANE_LEF) $(call handoff_view,dsc_lane,$(1),$(2))
handoff_view_env_dsc_lane :=
handoff_view_env_dsc_top = BLOCK_LIBS_SLOW=$(call handoff_view,dsc_lane,$(1),slow) \
	BLOCK_LIBS_TYP=$(call handoff_view,dsc_lane,$(1),typ) BLOCK_LIBS_FAST=$(call handoff_view,dsc_lane,$(1),fast)
reset_pins_dsc_lane :=
reset_pins_dsc_top := core_rst_n hresetn

define handoff_view_rule
$(call handoff_view,$(1),$(2),$(3)): $(handoff_flow_$(1))/final.odb $(call handoff_spef,$(1),$(3)) \
		$(call handoff_view_blocks_$(1),$(2),$(3)) $(call stamp,constraints/$(1).$(2).sdc) $(call stamp,flow/handoff_views.tcl)
	$$(call run_stage,$$(handoff_env_$(1)) $(call handoff_view_env_$(1),$(2)) CORNERS=$(3) MODE=$(2) \
	  MODE_SDC=constraints/$(1).$(2).sdc SPEF=$(call handoff_spef,$(1),$(3)) VIEW_OUT=$$@ \
	  RESET_PINS="$(if $(filter func,$(2)),$(reset_pins_$(1)))",flow/handoff_views.tcl,$(handoff_flow_$(1))/logs/handoff_view_$(2)_$(3).log)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_view_rule,$(level),$(mode),$(corner))))))

HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(call handoff_view,$(level),$(mode),$(corner)))))
handoff-views: $(HANDOFF_VIEWS)

# CONSTRAINTS
# A copy of each mode's constraints a corner, with the budgets' reference resolved on the
# routed level, with the same parasitics and lane views as the hand-off view of that mode
# and corner. The slow session also writes the commands on cells inside the level, which
# hold at every corner, if the mode has any.
define handoff_sdc_rule
$(handoff_flow_$(1))/sdc/$(1).$(2).$(3).sdc: $(handoff_flow_$(1))/final.odb $(call handoff_spef,$(1),$(3)) \
		$(call handoff_view_blocks_$(1),$(2),$(3)) $(call stamp,constraints/$(1).$(2).sdc) $(call stamp,flow/handoff_sdc.tcl) \
		$(STAMPS)/handoff_commit.txt
	mkdir -p $$(@D)
	$$(call run_stage,$$(handoff_env_$(1)) $(call handoff_view_env_$(1),$(2)) CORNERS=$(3) MODE_SDC=constraints/$(1).$(2).sdc \
	  SPEF=$(call handoff_spef,$(1),$(3)) COMMIT=$(HANDOFF_COMMIT) SDC_OUT=$$@ \
	  $(if $(filter slow,$(3)),INTERNAL_SDC_OUT=$$(@D)/$(1).$(2).internal.sdc),flow/handoff_sdc.tcl,$(handoff_flow_$(1))/logs/sdc_$(2)_$(3).log)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

HANDOFF_SDCS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(handoff_flow_$(level))/sdc/$(level).$(mode).$(corner).sdc)))
HANDOFF_SPEFS := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(level),$(corner))))

# HAND-OFF FOLDER
# handoff_copy LEVEL: the level's routed database, DEF, GDS, netlist, views, parasitics,
# constraints and SRAM clock offsets under the level's own names.
handoff_copy = folder=$(HANDOFF)/$(1); flow=$(handoff_flow_$(1)); \
	mkdir -p $$folder/parasitics && \
	cp $$flow/final.odb $$folder/$(1).odb && cp $$flow/final.def $$folder/$(1).def && \
	cp $$flow/final.gds $$folder/$(1).gds && cp $$flow/final.v $$folder/$(1).v && \
	cp $$flow/views/$(1).lef $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view,$(1),$(mode),$(corner)))) $$folder/ && \
	cp $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(1),$(corner))) $$folder/parasitics/ && \
	cp $$flow/sdc/$(1).*.sdc $$folder/ && \
	cp $$flow/reports/offsets.txt $$folder/$(1)_offsets.txt

handoff: layout-eco views-lane $(TOP_LEF) $(ECO_LEF) $(HANDOFF_VIEWS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(call stamp,flow/handoff_readme.py)
	rm -rf $(HANDOFF)
	$(call handoff_copy,dsc_lane)
	$(call handoff_copy,dsc_top)
	$(PYTHON_EXE) flow/handoff_readme.py --handoff $(HANDOFF) --commit $(HANDOFF_COMMIT) --release $(HANDOFF_RELEASE) > $(HANDOFF)/README.txt
	cd $(HANDOFF) && { echo "# sha256 of every hand-off file, built from commit $(HANDOFF_COMMIT)"; \
	  find . -type f ! -name MANIFEST | sed 's|^\./||' | LC_ALL=C sort | xargs sha256sum; } > MANIFEST
	@echo "handoff: $$(grep -vc '^#' $(HANDOFF)/MANIFEST) files from commit $(HANDOFF_COMMIT) in $(HANDOFF)"

# INTEGRATOR'S CHECK
# The top as an integrator reads it: its abstract and the Liberty of each mode under a
# chip-level wrapper, with the port copy of that mode's constraints. A session fails on an
# unconstrained endpoint or on a constraint that matches nothing. The flat sessions time
# both levels' netlists and parasitics from the hand-off folder against the same budgets, in
# both modes, for the comparison. The top's abstract must keep release 1.0's size, pins,
# shapes, obstructions and pin order.
INTEGRATION_BUILD := $(BUILD)/tests/integration
INTEGRATION_SDC_DIR ?= $(HANDOFF)/dsc_top
INTEGRATION_LIBERTY_DIR ?= $(HANDOFF)/dsc_top
INTEGRATION_FLAT_CORNERS := slow fast
INTEGRATION_FLAT_LOGS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(INTEGRATION_FLAT_CORNERS),\
	$(INTEGRATION_BUILD)/flat_$(mode)_$(corner).log))

view_env = PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF=$(HANDOFF) SDC_DIR=$(INTEGRATION_SDC_DIR) \
	LIBERTY_DIR=$(INTEGRATION_LIBERTY_DIR)
flat_env = PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF=$(HANDOFF)

# Every mode and corner of the view, each in a fresh session of OpenROAD, the open tool an
# integrator is likely to hold; the first miss ends the run.
VIEW_TCL ?= openroad -no_init -no_splash -exit
INTEGRATION_VIEW_DIR ?= $(INTEGRATION_BUILD)

view-sessions:
	@mkdir -p $(INTEGRATION_VIEW_DIR)
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  echo "view $$mode $$corner"; log=$(INTEGRATION_VIEW_DIR)/view_$${mode}_$$corner.log; \
	  $(view_env) MODE=$$mode CORNERS=$$corner \
	    $(VIEW_TCL) tests/integration/view.tcl > $$log 2>&1 || { tail -30 $$log; exit 1; }; \
	  ! grep -E "$(SDC_MISMATCH)" $$log || exit 1; \
	  grep -h "^view:" $$log; \
	done; done

# The flat sessions read the block's constraints as one file, the corner's port copy and
# the commands inside the block, with the kit's Liberty that the views were timed with.
# The block sessions time the routed top with the lanes by their views, once with that
# file and once with the source constraints.
check-handoff: handoff
	@rm -rf $(INTEGRATION_BUILD) && mkdir -p $(INTEGRATION_BUILD)
	@$(MAKE) --no-print-directory view-sessions
	@for mode in $(HANDOFF_MODES); do for corner in $(INTEGRATION_FLAT_CORNERS); do \
	  echo "flat $$mode $$corner"; folder=$(INTEGRATION_BUILD)/flat_sdc/$$corner; mkdir -p $$folder; \
	  cat $(HANDOFF)/dsc_top/dsc_top.$$mode.$$corner.sdc > $$folder/dsc_top.$$mode.sdc; \
	  if [ -f $(HANDOFF)/dsc_top/dsc_top.$$mode.internal.sdc ]; then \
	    cat $(HANDOFF)/dsc_top/dsc_top.$$mode.internal.sdc >> $$folder/dsc_top.$$mode.sdc; fi; \
	  $(call run_stage,$(flat_env) SDC=$$folder/dsc_top.$$mode.sdc MODE=$$mode CORNERS=$$corner,tests/integration/flat.tcl,$(INTEGRATION_BUILD)/flat_$${mode}_$$corner.log) || exit 1; \
	done; done
	@for mode in $(HANDOFF_MODES); do for corner in $(INTEGRATION_FLAT_CORNERS); do \
	  echo "block $$mode $$corner"; spef=$(HANDOFF)/dsc_top/parasitics/$$(case $$corner in slow) echo $(spef_name_slow);; fast) echo $(spef_name_fast);; esac).spef; \
	  lanes=$(HANDOFF)/dsc_lane/dsc_lane_$$mode; \
	  $(call run_stage,$(handoff_env_dsc_top) BLOCK_LIBS_SLOW=$${lanes}_slow.lib BLOCK_LIBS_FAST=$${lanes}_fast.lib CORNERS=$$corner MODE=$$mode SPEF=$$spef LABEL=source SDCS=constraints/dsc_top.$$mode.sdc,tests/integration/block.tcl,$(INTEGRATION_BUILD)/source_$${mode}_$$corner.log) || exit 1; \
	  $(call run_stage,$(handoff_env_dsc_top) BLOCK_LIBS_SLOW=$${lanes}_slow.lib BLOCK_LIBS_FAST=$${lanes}_fast.lib CORNERS=$$corner MODE=$$mode SPEF=$$spef LABEL=copy SDCS="$(INTEGRATION_BUILD)/flat_sdc/$$corner/dsc_top.$$mode.sdc",tests/integration/block.tcl,$(INTEGRATION_BUILD)/copy_$${mode}_$$corner.log) || exit 1; \
	done; done
	@python3 tests/integration/compare.py $(INTEGRATION_BUILD)/*.log > $(INTEGRATION_BUILD)/comparison.txt; \
	  status=$$?; cat $(INTEGRATION_BUILD)/comparison.txt; exit $$status
	@python3 tests/integration/compare_lef.py $(TOP_LEF) $(HANDOFF)/dsc_top/dsc_top.lef > $(INTEGRATION_BUILD)/abstract.txt; \
	  status=$$?; cat $(INTEGRATION_BUILD)/abstract.txt; exit $$status

# Each case under tests/integration/cases spoils the top's constraints by a sed script,
# whose first line gives the message that must stop the view sessions. Each case under
# tests/integration/view_cases is a shell script run in a copy of the top's Liberty, with the
# flow's own views of the top in FLOW_VIEWS; the view sessions, or the comparison with the
# flat timing of the last check-handoff in the same build, must refuse the spoiled copy with
# the message of its first line. Each case under tests/integration/lef_cases spoils the top's
# abstract, which the comparison with release 1.0's abstract must refuse.
INTEGRATION_CASES := $(sort $(wildcard tests/integration/cases/*.sed))
VIEW_CASES := $(sort $(wildcard tests/integration/view_cases/*.sh))
LEF_CASES := $(sort $(wildcard tests/integration/lef_cases/*.sed))

test-check-handoff: handoff $(foreach corner,$(HANDOFF_CORNERS),$(ECO_FLOW)/views/dsc_top_$(corner).lib)
	@for log in $(INTEGRATION_FLAT_LOGS); do \
	  test -f $$log || { echo "test-check-handoff: no flat timing in $$log, so the view cases cannot be judged; run make check-handoff first"; exit 1; }; \
	done
	@for case in $(INTEGRATION_CASES); do \
	  name=$$(basename $$case .sed); folder=$(INTEGRATION_BUILD)/cases/$$name; log=$$folder.log; \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  rm -rf $$folder && mkdir -p $$folder/sdc; \
	  for file in $(HANDOFF)/dsc_top/dsc_top.*.sdc; do sed -f $$case $$file > $$folder/sdc/$$(basename $$file); done; \
	  if $(MAKE) --no-print-directory view-sessions INTEGRATION_SDC_DIR=$$folder/sdc INTEGRATION_VIEW_DIR=$$folder > $$log 2>&1; then \
	    echo "FAIL $$name: the check passed it"; exit 1; \
	  elif ! grep -q "$$expect" $$log; then \
	    echo "FAIL $$name: refused, but without '$$expect'"; tail -20 $$log; exit 1; \
	  else \
	    echo "ok   $$name: $$(grep -m1 "$$expect" $$log)"; \
	  fi; \
	done
	@for case in $(VIEW_CASES); do \
	  name=$$(basename $$case .sh); folder=$(INTEGRATION_BUILD)/view_cases/$$name; log=$$folder.log; \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  rm -rf $$folder && mkdir -p $$folder/views && cp $(HANDOFF)/dsc_top/dsc_top_*.lib $$folder/views/; \
	  (cd $$folder/views && FLOW_VIEWS=$(abspath $(ECO_FLOW)/views) sh $(CURDIR)/$$case) || exit 1; \
	  if { $(MAKE) --no-print-directory view-sessions INTEGRATION_LIBERTY_DIR=$$folder/views INTEGRATION_VIEW_DIR=$$folder && \
	       python3 tests/integration/compare.py $$folder/view_*.log $(INTEGRATION_FLAT_LOGS); } > $$log 2>&1; then \
	    echo "FAIL $$name: the check passed it"; exit 1; \
	  elif ! grep -q "$$expect" $$log; then \
	    echo "FAIL $$name: refused, but without '$$expect'"; tail -20 $$log; exit 1; \
	  else \
	    echo "ok   $$name: $$(grep -m1 "$$expect" $$log)"; \
	  fi; \
	done
	@for case in $(LEF_CASES); do \
	  name=$$(basename $$case .sed); folder=$(INTEGRATION_BUILD)/lef_cases; log=$$folder/$$name.log; \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  mkdir -p $$folder && sed -f $$case $(HANDOFF)/dsc_top/dsc_top.lef > $$folder/$$name.lef; \
	  if python3 tests/integration/compare_lef.py $(TOP_LEF) $$folder/$$name.lef > $$log 2>&1; then \
	    echo "FAIL $$name: the comparison passed it"; exit 1; \
	  elif ! grep -q "$$expect" $$log; then \
	    echo "FAIL $$name: refused, but without '$$expect'"; tail -5 $$log; exit 1; \
	  else \
	    echo "ok   $$name: $$(grep -m1 "$$expect" $$log)"; \
	  fi; \
	done
