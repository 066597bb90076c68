HANDOFF := $(BUILD)/handoff
HANDOFF_125 := $(BUILD)/handoff_125
HANDOFF_LP := $(BUILD)/handoff_lp
HANDOFF_SPARE := $(BUILD)/handoff_spare
HANDOFF_LEVELS := dsc_lane dsc_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast

.PHONY: views-top views-eco views-top-125 views-top-lp views-top-spare handoff-views check-handoff test-check-handoff view-sessions

# CI runs the integrator's check of the 115.2 MHz grade and its bad cases.
CI_HANDOFF := check-handoff-115 test-check-handoff-115

# GRADES
# Each form has a hand-off folder of its own, and release 1.7 holds all four. The 115.2 MHz
# grade is the lane of release 1.0 and the top after the rounding ECO. The 125 MHz grade's
# top holds the patched RTL and is no ECO. The low-power revision of the 115.2 MHz grade has
# both levels built with clock gates, and the spare-cell base is the revision laid out with
# spare clusters.
HANDOFF_GRADES := 115 125 lp spare

handoff_folder_115 := $(HANDOFF)
handoff_release_115 := 1.7
handoff_title_115 := hand-off file of the 115.2 MHz grade (release 1.7)
handoff_layout_115 := layout-eco views-lane
handoff_sdc_115 := constraints
handoff_flow_115_dsc_lane = $(LANE_FLOW)
handoff_flow_115_dsc_top = $(ECO_FLOW)
handoff_env_115_dsc_lane = $(lane_env)
handoff_env_115_dsc_top = $(eco_env) BLOCK_LIBS_TYP=$(LANE_TYP_LIB)

handoff_folder_125 := $(HANDOFF_125)
handoff_release_125 := 1.7
handoff_title_125 := hand-off file of the 125 MHz grade (release 1.7, clk_core 8.000 ns)
handoff_layout_125 := layout-125
handoff_sdc_125 := constraints/g125
handoff_flow_125_dsc_lane = $(LANE_125_FLOW)
handoff_flow_125_dsc_top = $(TOP_125_FLOW)
handoff_env_125_dsc_lane = $(lane_125_env)
handoff_env_125_dsc_top = $(top_125_env) BLOCK_LIBS_TYP=$(LANE_125_TYP_LIB)

handoff_folder_lp := $(HANDOFF_LP)
handoff_release_lp := 1.7
handoff_title_lp := hand-off file of the low-power revision (release 1.7, clock gates)
handoff_layout_lp := layout-lp
handoff_sdc_lp := constraints
handoff_flow_lp_dsc_lane := $(LANE_LP_FLOW)
handoff_flow_lp_dsc_top := $(TOP_LP_FLOW)
handoff_env_lp_dsc_lane = $(lane_lp_env)
handoff_env_lp_dsc_top = $(top_lp_env) BLOCK_LIBS_TYP=$(LANE_LP_TYP_LIB)

handoff_folder_spare := $(HANDOFF_SPARE)
handoff_release_spare := 1.7
handoff_title_spare := hand-off file of the spare-cell base (release 1.7, spare cells for metal-only ECOs)
handoff_layout_spare := layout-spare
handoff_sdc_spare := constraints
handoff_flow_spare_dsc_lane := $(LANE_SPARE_FLOW)
handoff_flow_spare_dsc_top := $(TOP_SPARE_FLOW)
handoff_env_spare_dsc_lane = $(lane_spare_env)
handoff_env_spare_dsc_top = $(top_spare_env) BLOCK_LIBS_TYP=$(LANE_SPARE_TYP_LIB)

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
# handed them off, and of the tops of the 125 MHz grade and the low-power revision. The
# lane's are written in flow/flow.mk, flow/g125.mk and flow/lp.mk, since the top's layout
# reads them. Each corner's Liberty comes from a session of its own, on the grounded
# parasitics of flow/spef.tcl; the slow session also writes the abstract, which the
# hand-off keeps.
# top_views FLOW, ENVIRONMENT, CONSTRAINTS, LANE FLOW
define top_views
$(1)/parasitics/$(spef_name_typ).spef: $(1)/final.odb $(call stamp,flow/spef.tcl)
	$$(call run_stage,$(2) CORNERS=slow SPEF_DIR=$$(@D),flow/spef.tcl,$(1)/logs/spef.log)

$(1)/parasitics/$(spef_name_slow).spef $(1)/parasitics/$(spef_name_fast).spef: $(1)/parasitics/$(spef_name_typ).spef ;

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call top_view_rule,$(1),$(2),$(corner),$(3),$(4))))

$(1)/views/dsc_top.lef: $(1)/views/dsc_top_slow.lib
endef

define top_view_rule
$(1)/views/dsc_top_$(3).lib: $(1)/final.odb $(1)/parasitics/$(spef_name_$(3)).spef \
		$(addprefix $(5)/views/,dsc_lane.lef dsc_lane_slow.lib dsc_lane_typ.lib dsc_lane_fast.lib) \
		$(call stamp,$(4)) $(call stamp,flow/top/views.tcl)
	$$(call run_stage,$(2) BLOCK_LIBS_TYP=$(5)/views/dsc_lane_typ.lib CORNERS=$(3) SPEF=$(1)/parasitics/$(spef_name_$(3)).spef $(if $(filter slow,$(3)),WRITE_LEF=1),flow/top/views.tcl,$(1)/logs/views_$(3).log)
endef

$(eval $(call top_views,$(TOP_FLOW),$$(top_env),$(TOP_SDC),$(LANE_FLOW)))
$(eval $(call top_views,$(ECO_FLOW),$$(eco_env),$(TOP_SDC),$(LANE_FLOW)))
$(eval $(call top_views,$(TOP_125_FLOW),$$(top_125_env),$(TOP_125_SDC),$(LANE_125_FLOW)))
$(eval $(call top_views,$(TOP_LP_FLOW),$$(top_lp_env),$(TOP_SDC),$(LANE_LP_FLOW)))
$(eval $(call top_views,$(TOP_SPARE_FLOW),$$(top_spare_env),$(TOP_SDC),$(LANE_SPARE_FLOW)))

TOP_LEF := $(TOP_FLOW)/views/dsc_top.lef
ECO_LEF := $(ECO_FLOW)/views/dsc_top.lef
TOP_125_LEF := $(TOP_125_FLOW)/views/dsc_top.lef
TOP_LP_LEF := $(TOP_LP_FLOW)/views/dsc_top.lef
TOP_SPARE_LEF := $(TOP_SPARE_FLOW)/views/dsc_top.lef
views-top: $(TOP_LEF) $(foreach corner,$(HANDOFF_CORNERS),$(TOP_FLOW)/views/dsc_top_$(corner).lib)
views-eco: $(ECO_LEF) $(foreach corner,$(HANDOFF_CORNERS),$(ECO_FLOW)/views/dsc_top_$(corner).lib)
views-top-125: $(TOP_125_LEF) $(foreach corner,$(HANDOFF_CORNERS),$(TOP_125_FLOW)/views/dsc_top_$(corner).lib)
views-top-lp: $(TOP_LP_LEF) $(foreach corner,$(HANDOFF_CORNERS),$(TOP_LP_FLOW)/views/dsc_top_$(corner).lib)
views-top-spare: $(TOP_SPARE_LEF) $(foreach corner,$(HANDOFF_CORNERS),$(TOP_SPARE_FLOW)/views/dsc_top_$(corner).lib)

# HAND-OFF VIEWS
# The hand-off views are written apart from the flow's, which the top's layout and
# sign-off read. Each comes from a session of its own, one mode and one corner, on the
# coupled parasitics of flow/parasitics.mk. The top's view of a mode times the lanes by
# their views of that mode. In the functional mode the top's reset pins carry their
# bound, as flow/handoff_views.tcl explains.
# handoff_spef GRADE, LEVEL, CORNER and handoff_view GRADE, LEVEL, MODE, CORNER
handoff_spef = $(handoff_flow_$(1)_$(2))/handoff/parasitics/$(spef_name_$(3)).spef
handoff_view = $(handoff_flow_$(1)_$(2))/handoff/views/$(2)_$(3)_$(4).lib
handoff_view_blocks_dsc_lane :=
handoff_view_blocks_dsc_top = $(handoff_flow_$(1)_dsc_lane)/views/dsc_lane.lef $(call handoff_view,$(1),dsc_lane,$(2),$(3))
handoff_view_env_dsc_lane :=
handoff_view_env_dsc_top = BLOCK_LIBS_SLOW=$(call handoff_view,$(1),dsc_lane,$(2),slow) \
	BLOCK_LIBS_TYP=$(call handoff_view,$(1),dsc_lane,$(2),typ) BLOCK_LIBS_FAST=$(call handoff_view,$(1),dsc_lane,$(2),fast)
reset_pins_dsc_lane :=
reset_pins_dsc_top := core_rst_n hresetn

# handoff_view_rule GRADE, LEVEL, MODE, CORNER
define handoff_view_rule
$(call handoff_view,$(1),$(2),$(3),$(4)): $(handoff_flow_$(1)_$(2))/final.odb $(call handoff_spef,$(1),$(2),$(4)) \
		$(call handoff_view_blocks_$(2),$(1),$(3),$(4)) $(call stamp,$(handoff_sdc_$(1))/$(2).$(3).sdc) $(call stamp,flow/handoff_views.tcl)
	$$(call run_stage,$$(handoff_env_$(1)_$(2)) $(call handoff_view_env_$(2),$(1),$(3)) CORNERS=$(4) MODE=$(3) \
	  MODE_SDC=$(handoff_sdc_$(1))/$(2).$(3).sdc SPEF=$(call handoff_spef,$(1),$(2),$(4)) VIEW_OUT=$$@ \
	  RESET_PINS="$(if $(filter func,$(3)),$(reset_pins_$(2)))",flow/handoff_views.tcl,$(handoff_flow_$(1)_$(2))/logs/handoff_view_$(3)_$(4).log)
endef

# handoff_rules RULE: RULE for every grade, level, mode and corner.
handoff_rules = $(foreach grade,$(HANDOFF_GRADES),$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call $(1),$(grade),$(level),$(mode),$(corner)))))))
$(call handoff_rules,handoff_view_rule)

handoff_views_of = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(call handoff_view,$(1),$(level),$(mode),$(corner)))))
handoff-views: $(foreach grade,$(HANDOFF_GRADES),$(call handoff_views_of,$(grade)))

# CONSTRAINTS
# A copy of each mode's constraints a corner, with the budgets' reference resolved on the
# routed level, with the same parasitics and lane views as the hand-off view of that mode
# and corner. The slow session also writes the commands on cells inside the level, which
# hold at every corner, if the mode has any.
# handoff_sdc_rule GRADE, LEVEL, MODE, CORNER
define handoff_sdc_rule
$(handoff_flow_$(1)_$(2))/sdc/$(2).$(3).$(4).sdc: $(handoff_flow_$(1)_$(2))/final.odb $(call handoff_spef,$(1),$(2),$(4)) \
		$(call handoff_view_blocks_$(2),$(1),$(3),$(4)) $(call stamp,$(handoff_sdc_$(1))/$(2).$(3).sdc) $(call stamp,flow/handoff_sdc.tcl) \
		$(STAMPS)/handoff_commit.txt
	mkdir -p $$(@D)
	$$(call run_stage,$$(handoff_env_$(1)_$(2)) $(call handoff_view_env_$(2),$(1),$(3)) CORNERS=$(4) MODE_SDC=$(handoff_sdc_$(1))/$(2).$(3).sdc \
	  SPEF=$(call handoff_spef,$(1),$(2),$(4)) COMMIT=$(HANDOFF_COMMIT) SDC_OUT=$$@ \
	  $(if $(filter slow,$(4)),INTERNAL_SDC_OUT=$$(@D)/$(2).$(3).internal.sdc),flow/handoff_sdc.tcl,$(handoff_flow_$(1)_$(2))/logs/sdc_$(3)_$(4).log)
endef
$(call handoff_rules,handoff_sdc_rule)

handoff_sdcs_of = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(handoff_flow_$(1)_$(level))/sdc/$(level).$(mode).$(corner).sdc)))
handoff_spefs_of = $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(1),$(level),$(corner))))

# HAND-OFF FOLDER
# handoff_copy GRADE, LEVEL: the level's routed database, DEF, GDS, netlist, views,
# parasitics, constraints and SRAM clock offsets under the level's own names.
handoff_copy = folder=$(handoff_folder_$(1))/$(2); flow=$(handoff_flow_$(1)_$(2)); \
	mkdir -p $$folder/parasitics && \
	cp $$flow/final.odb $$folder/$(2).odb && cp $$flow/final.def $$folder/$(2).def && \
	cp $$flow/final.gds $$folder/$(2).gds && cp $$flow/final.v $$folder/$(2).v && \
	cp $$flow/views/$(2).lef $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view,$(1),$(2),$(mode),$(corner)))) $$folder/ && \
	cp $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(1),$(2),$(corner))) $$folder/parasitics/ && \
	cp $$flow/sdc/$(2).*.sdc $$folder/ && \
	cp $$flow/reports/offsets.txt $$folder/$(2)_offsets.txt

# The check compares each grade's top abstract with release 1.0's, so that is built too.
$(foreach grade,$(HANDOFF_GRADES),$(eval handoff-$(grade): $(handoff_layout_$(grade)) $(TOP_LEF) \
	$(handoff_flow_$(grade)_dsc_top)/views/dsc_top.lef $(call handoff_views_of,$(grade)) $(call handoff_spefs_of,$(grade)) \
	$(call handoff_sdcs_of,$(grade))))

.PHONY: $(addprefix handoff-,$(HANDOFF_GRADES))
handoff: $(addprefix handoff-,$(HANDOFF_GRADES))

$(addprefix handoff-,$(HANDOFF_GRADES)): handoff-%: $(call stamp,flow/handoff_readme.py)
	rm -rf $(handoff_folder_$*)
	$(call handoff_copy,$*,dsc_lane)
	$(call handoff_copy,$*,dsc_top)
	$(PYTHON_EXE) flow/handoff_readme.py --handoff $(handoff_folder_$*) --commit $(HANDOFF_COMMIT) \
	  --release $(handoff_release_$*) --form $* > $(handoff_folder_$*)/README.txt
	cd $(handoff_folder_$*) && { echo "# sha256 of every $(handoff_title_$*), built from commit $(HANDOFF_COMMIT)"; \
	  find . -type f ! -name MANIFEST | sed 's|^\./||' | LC_ALL=C sort | xargs sha256sum; } > MANIFEST
	@echo "handoff: $$(grep -vc '^#' $(handoff_folder_$*)/MANIFEST) files from commit $(HANDOFF_COMMIT) in $(handoff_folder_$*)"

# INTEGRATOR'S CHECK
# The top as an integrator reads it: its abstract and the Liberty of each mode under a
# chip-level wrapper, with the port copy of that mode's constraints. A session fails on an
# unconstrained endpoint or on a constraint that matches nothing. The flat sessions time
# both levels' netlists and parasitics from the hand-off folder against the same budgets, in
# both modes, for the comparison, which is made port by port. The top's abstract must keep
# release 1.0's size, pins, shapes, obstructions and pin order in every grade.
INTEGRATION_BUILD := $(BUILD)/tests/integration
integration_build_115 := $(INTEGRATION_BUILD)
integration_build_125 := $(BUILD)/tests/integration_125
integration_build_lp := $(BUILD)/tests/integration_lp
integration_build_spare := $(BUILD)/tests/integration_spare
INTEGRATION_HANDOFF ?= $(HANDOFF)
INTEGRATION_SDC_DIR ?= $(INTEGRATION_HANDOFF)/dsc_top
INTEGRATION_LIBERTY_DIR ?= $(INTEGRATION_HANDOFF)/dsc_top
INTEGRATION_FLAT_CORNERS := slow fast
integration_flat_logs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(INTEGRATION_FLAT_CORNERS),\
	$(integration_build_$(1))/flat_$(mode)_$(corner).log))

view_env = PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF=$(INTEGRATION_HANDOFF) SDC_DIR=$(INTEGRATION_SDC_DIR) \
	LIBERTY_DIR=$(INTEGRATION_LIBERTY_DIR)
flat_env = PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(PLATFORM_DIR)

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
.PHONY: $(addprefix check-handoff-,$(HANDOFF_GRADES)) $(addprefix test-check-handoff-,$(HANDOFF_GRADES))
check-handoff: $(addprefix check-handoff-,$(HANDOFF_GRADES))

$(addprefix check-handoff-,$(HANDOFF_GRADES)): check-handoff-%: handoff-%
	@echo "check-handoff: release $(handoff_release_$*), form $*, in $(handoff_folder_$*)"
	@rm -rf $(integration_build_$*) && mkdir -p $(integration_build_$*)
	@$(MAKE) --no-print-directory view-sessions INTEGRATION_HANDOFF=$(handoff_folder_$*) INTEGRATION_VIEW_DIR=$(integration_build_$*)
	@for mode in $(HANDOFF_MODES); do for corner in $(INTEGRATION_FLAT_CORNERS); do \
	  echo "flat $$mode $$corner"; folder=$(integration_build_$*)/flat_sdc/$$corner; mkdir -p $$folder; \
	  cat $(handoff_folder_$*)/dsc_top/dsc_top.$$mode.$$corner.sdc > $$folder/dsc_top.$$mode.sdc; \
	  if [ -f $(handoff_folder_$*)/dsc_top/dsc_top.$$mode.internal.sdc ]; then \
	    cat $(handoff_folder_$*)/dsc_top/dsc_top.$$mode.internal.sdc >> $$folder/dsc_top.$$mode.sdc; fi; \
	  $(call run_stage,$(flat_env) HANDOFF=$(handoff_folder_$*) SDC=$$folder/dsc_top.$$mode.sdc MODE=$$mode CORNERS=$$corner,tests/integration/flat.tcl,$(integration_build_$*)/flat_$${mode}_$$corner.log) || exit 1; \
	done; done
	@for mode in $(HANDOFF_MODES); do for corner in $(INTEGRATION_FLAT_CORNERS); do \
	  echo "block $$mode $$corner"; spef=$(handoff_folder_$*)/dsc_top/parasitics/$$(case $$corner in slow) echo $(spef_name_slow);; fast) echo $(spef_name_fast);; esac).spef; \
	  lanes=$(handoff_folder_$*)/dsc_lane/dsc_lane_$$mode; \
	  $(call run_stage,$(handoff_env_$*_dsc_top) BLOCK_LIBS_SLOW=$${lanes}_slow.lib BLOCK_LIBS_FAST=$${lanes}_fast.lib CORNERS=$$corner MODE=$$mode SPEF=$$spef LABEL=source SDCS=$(handoff_sdc_$*)/dsc_top.$$mode.sdc,tests/integration/block.tcl,$(integration_build_$*)/source_$${mode}_$$corner.log) || exit 1; \
	  $(call run_stage,$(handoff_env_$*_dsc_top) BLOCK_LIBS_SLOW=$${lanes}_slow.lib BLOCK_LIBS_FAST=$${lanes}_fast.lib CORNERS=$$corner MODE=$$mode SPEF=$$spef LABEL=copy SDCS="$(integration_build_$*)/flat_sdc/$$corner/dsc_top.$$mode.sdc",tests/integration/block.tcl,$(integration_build_$*)/copy_$${mode}_$$corner.log) || exit 1; \
	done; done
	@python3 tests/integration/compare.py --ports $(integration_build_$*)/ports.txt $(integration_build_$*)/*.log \
	  > $(integration_build_$*)/comparison.txt; status=$$?; cat $(integration_build_$*)/comparison.txt; exit $$status
	@python3 tests/integration/compare_lef.py $(TOP_LEF) $(handoff_folder_$*)/dsc_top/dsc_top.lef > $(integration_build_$*)/abstract.txt; \
	  status=$$?; cat $(integration_build_$*)/abstract.txt; exit $$status

# Each case under tests/integration/cases spoils the top's constraints by a sed script,
# whose first line gives the message that must stop the view sessions. Each case under
# tests/integration/view_cases is a shell script run in a copy of the top's Liberty, with the
# flow's own views of the top in FLOW_VIEWS; the view sessions, or the comparison with the
# flat timing of the last check-handoff of the same grade in the same build, must refuse the
# spoiled copy with the message of its first line. Each case under tests/integration/lef_cases
# spoils the top's abstract, which the comparison with release 1.0's abstract must refuse.
INTEGRATION_CASES := $(sort $(wildcard tests/integration/cases/*.sed))
VIEW_CASES := $(sort $(wildcard tests/integration/view_cases/*.sh))
LEF_CASES := $(sort $(wildcard tests/integration/lef_cases/*.sed))

test-check-handoff: $(addprefix test-check-handoff-,$(HANDOFF_GRADES))

$(foreach grade,$(HANDOFF_GRADES),$(eval test-check-handoff-$(grade): \
	$(foreach corner,$(HANDOFF_CORNERS),$(handoff_flow_$(grade)_dsc_top)/views/dsc_top_$(corner).lib)))

# A check named on the same command line runs first, since the cases read its flat timing
# and under -j they would otherwise start beside it.
$(foreach grade,$(HANDOFF_GRADES),$(eval test-check-handoff-$(grade): $(filter check-handoff check-handoff-$(grade),$(MAKECMDGOALS))))

$(addprefix test-check-handoff-,$(HANDOFF_GRADES)): test-check-handoff-%: handoff-%
	@echo "test-check-handoff: release $(handoff_release_$*), form $*, in $(handoff_folder_$*)"
	@for log in $(call integration_flat_logs,$*); do \
	  test -f $$log || { echo "test-check-handoff: no flat timing in $$log, so the view cases cannot be judged; run make check-handoff-$* first"; exit 1; }; \
	done
	@for case in $(INTEGRATION_CASES); do \
	  name=$$(basename $$case .sed); folder=$(integration_build_$*)/cases/$$name; log=$$folder.log; \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  rm -rf $$folder && mkdir -p $$folder/sdc; \
	  for file in $(handoff_folder_$*)/dsc_top/dsc_top.*.sdc; do sed -f $$case $$file > $$folder/sdc/$$(basename $$file); done; \
	  if $(MAKE) --no-print-directory view-sessions INTEGRATION_HANDOFF=$(handoff_folder_$*) INTEGRATION_SDC_DIR=$$folder/sdc \
	      INTEGRATION_VIEW_DIR=$$folder > $$log 2>&1; then \
	    echo "FAIL $$name: the check passed it"; exit 1; \
	  elif ! grep -q "$$expect" $$log; then \
	    echo "FAIL $$name: refused, but without '$$expect'"; tail -20 $$log; exit 1; \
	  else \
	    echo "ok   $$name: $$(grep -m1 "$$expect" $$log)"; \
	  fi; \
	done
	@for case in $(VIEW_CASES); do \
	  name=$$(basename $$case .sh); folder=$(integration_build_$*)/view_cases/$$name; log=$$folder.log; \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  rm -rf $$folder && mkdir -p $$folder/views && cp $(handoff_folder_$*)/dsc_top/dsc_top_*.lib $$folder/views/; \
	  (cd $$folder/views && FLOW_VIEWS=$(abspath $(handoff_flow_$*_dsc_top)/views) sh $(CURDIR)/$$case) || exit 1; \
	  if { $(MAKE) --no-print-directory view-sessions INTEGRATION_HANDOFF=$(handoff_folder_$*) INTEGRATION_LIBERTY_DIR=$$folder/views \
	         INTEGRATION_VIEW_DIR=$$folder && \
	       python3 tests/integration/compare.py $$folder/view_*.log $(call integration_flat_logs,$*); } > $$log 2>&1; then \
	    echo "FAIL $$name: the check passed it"; exit 1; \
	  elif ! grep -q "$$expect" $$log; then \
	    echo "FAIL $$name: refused, but without '$$expect'"; tail -20 $$log; exit 1; \
	  else \
	    echo "ok   $$name: $$(grep -m1 "$$expect" $$log)"; \
	  fi; \
	done
	@for case in $(LEF_CASES); do \
	  name=$$(basename $$case .sed); folder=$(integration_build_$*)/lef_cases; log=$$folder/$$name.log; \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  mkdir -p $$folder && sed -f $$case $(handoff_folder_$*)/dsc_top/dsc_top.lef > $$folder/$$name.lef; \
	  if python3 tests/integration/compare_lef.py $(TOP_LEF) $$folder/$$name.lef > $$log 2>&1; then \
	    echo "FAIL $$name: the comparison passed it"; exit 1; \
	  elif ! grep -q "$$expect" $$log; then \
	    echo "FAIL $$name: refused, but without '$$expect'"; tail -5 $$log; exit 1; \
	  else \
	    echo "ok   $$name: $$(grep -m1 "$$expect" $$log)"; \
	  fi; \
	done
