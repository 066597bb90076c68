# METAL-ONLY STAGE
# A change in eco/metal/ rewires spare cells of the base's routed layout, and the stage
# (flow/metal/eco.tcl) routes the changed nets with every clock net held, then checks that
# the cells, pins, supplies and clock wiring are the base's. Each trial is such a change.
# The top's trial change, eco/metal/trial_top.tcl, names nets of an earlier layout of the
# base's top and is not built.
LANE_TRIAL_FLOW := $(FLOW_BUILD)/dsc_lane_trial
METAL_STAGE := flow/metal/eco.tcl
METAL_SCRIPTS := $(METAL_STAGE) flow/metal/edits.tcl flow/metal/compare.tcl flow/stages.tcl $(G125_COMMON)
LANE_TRIAL_CHANGE := eco/metal/trial_lane.tcl

.PHONY: layout-lane-trial layout-trial signoff-lane-trial signoff-trial offsets-lane-trial offsets-trial test-metal

lane_trial_env = $(subst RESULTS_DIR=$(LANE_SPARE_FLOW),RESULTS_DIR=$(LANE_TRIAL_FLOW),$(lane_spare_env)) \
	LEVEL=lane BASE_DIR=$(LANE_SPARE_FLOW)

# LANE
$(LANE_TRIAL_FLOW)/final.odb: $(LANE_SPARE_FLOW)/final.odb $(LANE_SPARE_FLOW)/final.def \
		$(call stamp,$(METAL_SCRIPTS) $(LANE_TRIAL_CHANGE) $(LANE_SDC) flow/lane/settings.tcl $(G125_FLOW_DIR)/lane/settings.tcl)
	$(call run_stage,$(lane_trial_env) CHANGE=$(LANE_TRIAL_CHANGE),$(METAL_STAGE),$(LANE_TRIAL_FLOW)/logs/eco.log)

$(LANE_TRIAL_FLOW)/final.def $(LANE_TRIAL_FLOW)/final.v: $(LANE_TRIAL_FLOW)/final.odb ;

$(LANE_TRIAL_FLOW)/final.gds: $(LANE_TRIAL_FLOW)/final.def $(call stamp,flow/gds.py)
	$(PYTHON_EXE) flow/gds.py --def $< --top dsc_lane --map $(PLATFORM_DIR)/sg13g2.map --out $@ \
	  $(foreach lef,$(LANE_LEFS),--lef $(lef)) $(foreach gds,$(LANE_GDS_CELLS),--gds $(gds)) \
	  > $(LANE_TRIAL_FLOW)/logs/gds.log 2>&1 || { tail -20 $(LANE_TRIAL_FLOW)/logs/gds.log; rm -f $@; exit 1; }
	tail -1 $(LANE_TRIAL_FLOW)/logs/gds.log

layout-lane-trial: $(LANE_TRIAL_FLOW)/final.def $(LANE_TRIAL_FLOW)/final.gds
layout-trial: layout-lane-trial

# SIGN-OFF
# The checks that a metal-only change can move, each trial in its own folder.
TRIAL_SIGNOFF := $(BUILD)/signoff/trial
TRIAL_CHECKS := frozen,equiv,rtl,timing,antenna,routing,drc,lvs

signoff-lane-trial: layout-lane-trial $(SPARE_DESIGN)
	signoff run signoff/spare/trial_lane.toml -j $(SIGNOFF_JOBS) --only $(TRIAL_CHECKS) --out $(TRIAL_SIGNOFF)/dsc_lane_trial

signoff-trial: signoff-lane-trial

# OFFSETS
# The project's offset check on each trial and on its base, both on sign-off's extraction,
# and the flow's offset tables: the trial's must equal the base's line for line, since the
# stage holds every clock net. The base's extraction is run into the trial's folder.
TRIAL_BASE_LANE_SIGNOFF := $(TRIAL_SIGNOFF)/dsc_lane_spare
TRIAL_CHECKS_BUILD := $(TRIAL_SIGNOFF)/checks

$(TRIAL_BASE_LANE_SIGNOFF)/layout/final.v: $(LANE_SPARE_FLOW)/final.def $(LANE_SPARE_FLOW)/final.gds $(SPARE_DESIGN)
	signoff run signoff/spare/dsc_lane.toml -j $(SIGNOFF_JOBS) --only parasitics --out $(TRIAL_BASE_LANE_SIGNOFF) || { rm -f $@; exit 1; }

# same_offsets NAME, BASE, TRIAL, SCOPE, BASE FLOW, TRIAL FLOW
same_offsets = if diff $(TRIAL_CHECKS_BUILD)/$(2)/offsets_$(4).txt $(TRIAL_CHECKS_BUILD)/$(3)/offsets_$(4).txt \
	  && diff $(5)/reports/offsets.txt $(6)/reports/offsets.txt; then \
	  echo "$(1): offsets and offset table equal the base's"; else echo "$(1): offsets differ from the base's"; false; fi

offsets-lane-trial: $(TRIAL_BASE_LANE_SIGNOFF)/layout/final.v
	@test -f $(TRIAL_SIGNOFF)/dsc_lane_trial/layout/final.v || { echo "offsets-lane-trial: run signoff-lane-trial first"; exit 1; }
	@status=0; \
	echo "== base"; $(MAKE) --no-print-directory check-offsets TIMING_SCOPE=lane LANE_SIGNOFF=$(TRIAL_BASE_LANE_SIGNOFF) \
	  CHECK_LANE_FLOW=$(LANE_SPARE_FLOW) CHECKS_BUILD=$(TRIAL_CHECKS_BUILD)/dsc_lane_spare || status=1; \
	echo "== trial"; $(MAKE) --no-print-directory check-offsets TIMING_SCOPE=lane LANE_SIGNOFF=$(TRIAL_SIGNOFF)/dsc_lane_trial \
	  CHECK_LANE_FLOW=$(LANE_TRIAL_FLOW) CHECKS_BUILD=$(TRIAL_CHECKS_BUILD)/dsc_lane_trial || status=1; \
	$(call same_offsets,offsets-lane-trial,dsc_lane_spare,dsc_lane_trial,lane,$(LANE_SPARE_FLOW),$(LANE_TRIAL_FLOW)) || status=1; \
	exit $$status

offsets-trial: offsets-lane-trial

# BAD INPUTS
# The stage must refuse a change that touches a clock net, its comparison must refuse a
# trial layout with a moved cell, a swapped master, a moved clock wire or a cut file, and
# the offset comparison must refuse an offset changed in its last digit. The last case reads
# the lane's offset checks, so offsets-lane-trial runs first.
METAL_TESTS := $(TRIAL_SIGNOFF)/tests

test-metal: $(LANE_TRIAL_FLOW)/final.def
	@mkdir -p $(METAL_TESTS)/stage/logs $(METAL_TESTS)/offsets/reports $(TRIAL_CHECKS_BUILD)/spoiled
	@status=0; \
	for change in "rewire spare_c00_flop/CLK spare_c00_inv_2_0_y" "rewire spare_c00_inv_2_0/A spare_c00_gclk"; do \
	  echo "$$change" > $(METAL_TESTS)/change.tcl; \
	  if $(subst RESULTS_DIR=$(LANE_TRIAL_FLOW),RESULTS_DIR=$(METAL_TESTS)/stage,$(lane_trial_env)) CHANGE=$(METAL_TESTS)/change.tcl \
	      $(PNR) -exit $(METAL_STAGE) > $(METAL_TESTS)/stage/logs/eco.log 2>&1; then \
	    echo "FAIL '$$change': the stage took it"; status=1; \
	  elif ! grep -q "clock net" $(METAL_TESTS)/stage/logs/eco.log; then \
	    echo "FAIL '$$change': refused, but not for its clock net"; status=1; \
	  else \
	    echo "ok   '$$change': $$(grep -m1 'clock net' $(METAL_TESTS)/stage/logs/eco.log)"; \
	  fi; \
	done; \
	for case in "moved|s/^\(    - spare_c14_inv_2_0 sg13g2_inv_2 + FIXED ( \)[0-9]*/\1999840/" \
	    "swapped|s/^\(    - spare_c14_inv_2_1 \)sg13g2_inv_2 /\1sg13g2_inv_4 /" \
	    "clock|/^    - clk_core ( PIN clk_core )/,/;$$/s/^\(      NEW Metal[0-9] ( [0-9]*\)0 /\11 /" \
	    "truncated|/^END NETS/,\$$d"; do \
	  name=$${case%%|*}; sed "$${case#*|}" $(LANE_TRIAL_FLOW)/final.def > $(METAL_TESTS)/$$name.def; \
	  if cmp -s $(METAL_TESTS)/$$name.def $(LANE_TRIAL_FLOW)/final.def; then \
	    echo "FAIL $$name: the edit changed nothing"; status=1; \
	  elif tclsh flow/metal/compare.tcl $(LANE_SPARE_FLOW)/final.def $(METAL_TESTS)/$$name.def \
	      $(LANE_TRIAL_FLOW)/reports/clock_nets.txt > $(METAL_TESTS)/$$name.log 2>&1; then \
	    echo "FAIL $$name: the comparison passed it"; status=1; \
	  else \
	    echo "ok   $$name: $$(head -1 $(METAL_TESTS)/$$name.log)"; \
	  fi; \
	done; \
	sed '0,/\( -1\.[0-9][0-9]\)[0-8] /s//\19 /' \
	  $(TRIAL_CHECKS_BUILD)/dsc_lane_trial/offsets_lane.txt > $(TRIAL_CHECKS_BUILD)/spoiled/offsets_lane.txt; \
	cp $(LANE_TRIAL_FLOW)/reports/offsets.txt $(METAL_TESTS)/offsets/reports/; \
	if cmp -s $(TRIAL_CHECKS_BUILD)/spoiled/offsets_lane.txt $(TRIAL_CHECKS_BUILD)/dsc_lane_trial/offsets_lane.txt; then \
	  echo "FAIL offsets: the edit changed nothing"; status=1; \
	elif ( $(call same_offsets,offsets,dsc_lane_spare,spoiled,lane,$(LANE_SPARE_FLOW),$(METAL_TESTS)/offsets) ) \
	    > $(METAL_TESTS)/offsets.log 2>&1; then \
	  echo "FAIL offsets: the comparison passed it"; status=1; \
	else \
	  echo "ok   offsets: $$(tail -1 $(METAL_TESTS)/offsets.log)"; \
	fi; \
	exit $$status
