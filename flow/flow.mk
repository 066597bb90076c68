# LAYOUT
# Each stage is a session of the router on the database of the stage before.
FLOW_BUILD := $(BUILD)/flow
LANE_FLOW := $(FLOW_BUILD)/dsc_lane
TOP_FLOW := $(FLOW_BUILD)/dsc_top
VIEWER ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

.PHONY: handoff layout place-lane layout-lane place-top layout-top views-lane check-floorplan check-floorplan-lane check-floorplan-top \
	test-check-floorplan picture-lane picture-top clean-layout

FLOW_COMMON := flow/common.tcl flow/tracks.tcl
LANE_SDC := constraints/dsc_lane.func.sdc
TOP_SDC := constraints/dsc_top.func.sdc
TOP_SHIFT_SDC := constraints/dsc_top.shift.sdc

lane_env = FLOW_DIR=flow DESIGN=dsc_lane RESULTS_DIR=$(LANE_FLOW) PLATFORM_DIR=$(PLATFORM_DIR) \
	NETLIST=$(LANE_SYNTH) SDC_FILE=$(LANE_SDC)
# The router's own settings, if the tools name a file of them, are read by the
# top's placement and kept in its database.
ROUTER_SETTINGS ?= $(wildcard tools/router_settings.tcl)

top_env = FLOW_DIR=flow DESIGN=dsc_top RESULTS_DIR=$(TOP_FLOW) PLATFORM_DIR=$(PLATFORM_DIR) \
	NETLIST=$(TOP_SYNTH) SDC_FILE=$(TOP_SDC) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) BLOCK_LEFS=$(LANE_LEF) \
	BLOCK_LIBS_SLOW=$(LANE_SLOW_LIB) BLOCK_LIBS_FAST=$(LANE_FAST_LIB) ROUTER_SETTINGS=$(ROUTER_SETTINGS)

# CONTENT STAMPS
# A source's stamp is rewritten only when its checksum changes, and the stages depend on
# the stamps, so a stage is redone when its scripts or constraints change in content, not
# in date.
STAMPS := $(BUILD)/stamps
stamp = $(patsubst %,$(STAMPS)/%.md5,$(1))
.PRECIOUS: $(STAMPS)/%.md5

# Each make writes its own temporary file, since CI runs several side by side.
$(STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $* > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# Built inputs that a stage reads by content: the synthesized netlists, since the thread count
# is part of synthesis's stamp and a new count gives the same netlist, and release 1.0's DEFs,
# which the later grades' floorplans start from. Each is made before its stamp is taken.
CONTENT_INPUTS := $(LANE_SYNTH) $(TOP_SYNTH) $(LANE_125_SYNTH) $(TOP_125_SYNTH) $(LANE_LP_SYNTH) $(TOP_LP_SYNTH) \
	$(BUILD)/synth/dsc_rounding_delta/synth.v $(LANE_FLOW)/final.def $(TOP_FLOW)/final.def
$(foreach input,$(CONTENT_INPUTS),$(eval $(call stamp,$(input)): $(input)))

# A constraint that matches nothing stops the stage as an error would.
SDC_MISMATCH := \[WARNING STA-[0-9]+\] .*( not found\.| does nothing| is left out)

# run_stage ENVIRONMENT, SCRIPT, LOG
run_stage = mkdir -p $(dir $(3)) && \
	{ $(1) $(PNR) -exit $(2) > $(3) 2>&1 || { tail -30 $(3); rm -f $@; exit 1; }; } && \
	{ ! grep -E "$(SDC_MISMATCH)" $(3) || { rm -f $@; exit 1; }; } && \
	{ grep -h -A5 "^stage " $(3) || true; }

# LANE
$(LANE_FLOW)/1_floorplan.odb: $(call stamp,$(LANE_SYNTH)) $(call stamp,$(LANE_SDC)) $(call stamp,$(FLOW_COMMON)) $(call stamp,flow/lane/settings.tcl) $(call stamp,flow/lane/floorplan.tcl)
	$(call run_stage,$(lane_env),flow/lane/floorplan.tcl,$(LANE_FLOW)/logs/1_floorplan.log)

$(LANE_FLOW)/2_scan.odb: $(LANE_FLOW)/1_floorplan.odb $(call stamp,flow/scan.tcl) $(call stamp,flow/lane/scan.tcl)
	$(call run_stage,$(lane_env),flow/lane/scan.tcl,$(LANE_FLOW)/logs/2_scan.log)

$(LANE_FLOW)/3_pdn.odb: $(LANE_FLOW)/2_scan.odb $(call stamp,flow/lane/pdn.tcl)
	$(call run_stage,$(lane_env),flow/lane/pdn.tcl,$(LANE_FLOW)/logs/3_pdn.log)

$(LANE_FLOW)/4_place.odb: $(LANE_FLOW)/3_pdn.odb $(call stamp,flow/lane/place.tcl)
	$(call run_stage,$(lane_env),flow/lane/place.tcl,$(LANE_FLOW)/logs/4_place.log)

# A stage writes its DEF and netlist beside its database. The empty recipe has make
# read their dates again once the stage has run.
$(LANE_FLOW)/4_place.def $(LANE_FLOW)/4_place.v: $(LANE_FLOW)/4_place.odb ;

$(LANE_FLOW)/5_cts.odb: $(LANE_FLOW)/4_place.odb $(call stamp,$(LANE_SDC)) $(call stamp,flow/stages.tcl) $(call stamp,flow/lane/cts.tcl)
	$(call run_stage,$(lane_env),flow/lane/cts.tcl,$(LANE_FLOW)/logs/5_cts.log)

$(LANE_FLOW)/6_route.odb: $(LANE_FLOW)/5_cts.odb $(call stamp,flow/stages.tcl) $(call stamp,flow/lane/route.tcl)
	$(call run_stage,$(lane_env),flow/lane/route.tcl,$(LANE_FLOW)/logs/6_route.log)

$(LANE_FLOW)/7_eco.odb: $(LANE_FLOW)/6_route.odb $(call stamp,flow/stages.tcl) $(call stamp,flow/lane/eco.tcl)
	$(call run_stage,$(lane_env),flow/lane/eco.tcl,$(LANE_FLOW)/logs/7_eco.log)

$(LANE_FLOW)/final.odb: $(LANE_FLOW)/7_eco.odb $(call stamp,flow/stages.tcl) $(call stamp,flow/lane/finish.tcl)
	$(call run_stage,$(lane_env),flow/lane/finish.tcl,$(LANE_FLOW)/logs/8_finish.log)

$(LANE_FLOW)/final.def $(LANE_FLOW)/final.v: $(LANE_FLOW)/final.odb ;

# GDS
# The cells and the SRAMs come from the kit's own layouts, the layers from its map.
PYTHON_EXE ?= python3
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
LANE_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
LANE_GDS_CELLS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds

$(LANE_FLOW)/final.gds: $(LANE_FLOW)/final.def $(call stamp,flow/gds.py)
	$(PYTHON_EXE) flow/gds.py --def $< --top dsc_lane --map $(PLATFORM_DIR)/sg13g2.map --out $@ \
	  $(foreach lef,$(LANE_LEFS),--lef $(lef)) $(foreach gds,$(LANE_GDS_CELLS),--gds $(gds)) \
	  > $(LANE_FLOW)/logs/9_gds.log 2>&1 || { tail -20 $(LANE_FLOW)/logs/9_gds.log; rm -f $@; exit 1; }
	tail -1 $(LANE_FLOW)/logs/9_gds.log

# PARASITICS
# One session a level writes the nominal extraction, and the slow and fast files scaled
# from it as sign-off scales its own. The files carry the names of the kit's corners.
spef_name_slow := slow_1p08V_125C
spef_name_typ := typ_1p20V_25C
spef_name_fast := fast_1p32V_m40C
LANE_SPEF_slow := $(LANE_FLOW)/parasitics/$(spef_name_slow).spef
LANE_SPEF_typ := $(LANE_FLOW)/parasitics/$(spef_name_typ).spef
LANE_SPEF_fast := $(LANE_FLOW)/parasitics/$(spef_name_fast).spef

$(LANE_SPEF_typ): $(LANE_FLOW)/final.odb $(call stamp,flow/spef.tcl)
	$(call run_stage,$(lane_env) CORNERS=slow SPEF_DIR=$(@D),flow/spef.tcl,$(LANE_FLOW)/logs/spef.log)

$(LANE_SPEF_slow) $(LANE_SPEF_fast): $(LANE_SPEF_typ) ;

# Each corner's view is written in a session that loads that corner alone, with that
# corner's parasitics.
LANE_LEF := $(LANE_FLOW)/views/dsc_lane.lef
LANE_SLOW_LIB := $(LANE_FLOW)/views/dsc_lane_slow.lib
LANE_TYP_LIB := $(LANE_FLOW)/views/dsc_lane_typ.lib
LANE_FAST_LIB := $(LANE_FLOW)/views/dsc_lane_fast.lib

$(LANE_SLOW_LIB): $(LANE_FLOW)/final.odb $(LANE_SPEF_slow) $(call stamp,flow/lane/views.tcl)
	$(call run_stage,$(lane_env) CORNERS=slow SPEF=$(LANE_SPEF_slow) WRITE_LEF=1,flow/lane/views.tcl,$(LANE_FLOW)/logs/views_slow.log)

$(LANE_LEF): $(LANE_SLOW_LIB)

$(LANE_TYP_LIB): $(LANE_FLOW)/final.odb $(LANE_SPEF_typ) $(call stamp,flow/lane/views.tcl)
	$(call run_stage,$(lane_env) CORNERS=typ SPEF=$(LANE_SPEF_typ),flow/lane/views.tcl,$(LANE_FLOW)/logs/views_typ.log)

$(LANE_FAST_LIB): $(LANE_FLOW)/final.odb $(LANE_SPEF_fast) $(call stamp,flow/lane/views.tcl)
	$(call run_stage,$(lane_env) CORNERS=fast SPEF=$(LANE_SPEF_fast),flow/lane/views.tcl,$(LANE_FLOW)/logs/views_fast.log)

place-lane: $(LANE_FLOW)/4_place.odb
layout-lane: $(LANE_FLOW)/final.def $(LANE_FLOW)/final.gds
views-lane: $(LANE_LEF) $(LANE_SLOW_LIB) $(LANE_TYP_LIB) $(LANE_FAST_LIB)

# TOP
$(TOP_FLOW)/1_floorplan.odb: $(call stamp,$(TOP_SYNTH)) $(call stamp,$(TOP_SDC)) $(LANE_LEF) $(LANE_SLOW_LIB) $(LANE_FAST_LIB) \
		$(call stamp,$(FLOW_COMMON)) $(call stamp,flow/top/settings.tcl) $(call stamp,flow/top/floorplan.tcl)
	$(call run_stage,$(top_env),flow/top/floorplan.tcl,$(TOP_FLOW)/logs/1_floorplan.log)

$(TOP_FLOW)/2_scan.odb: $(TOP_FLOW)/1_floorplan.odb $(call stamp,flow/scan.tcl) $(call stamp,flow/top/scan.tcl)
	$(call run_stage,$(top_env),flow/top/scan.tcl,$(TOP_FLOW)/logs/2_scan.log)

$(TOP_FLOW)/3_pdn.odb: $(TOP_FLOW)/2_scan.odb $(call stamp,flow/top/pdn.tcl)
	$(call run_stage,$(top_env),flow/top/pdn.tcl,$(TOP_FLOW)/logs/3_pdn.log)

$(TOP_FLOW)/4_place.odb: $(TOP_FLOW)/3_pdn.odb $(call stamp,flow/top/place.tcl) $(call stamp,$(ROUTER_SETTINGS))
	$(call run_stage,$(top_env),flow/top/place.tcl,$(TOP_FLOW)/logs/4_place.log)

$(TOP_FLOW)/4_place.def: $(TOP_FLOW)/4_place.odb ;

$(TOP_FLOW)/5_cts.odb: $(TOP_FLOW)/4_place.odb $(call stamp,$(TOP_SDC)) $(call stamp,flow/stages.tcl) $(call stamp,flow/top/cts.tcl)
	$(call run_stage,$(top_env),flow/top/cts.tcl,$(TOP_FLOW)/logs/5_cts.log)

$(TOP_FLOW)/6_route.odb: $(TOP_FLOW)/5_cts.odb $(call stamp,flow/stages.tcl) $(call stamp,flow/top/route.tcl)
	$(call run_stage,$(top_env),flow/top/route.tcl,$(TOP_FLOW)/logs/6_route.log)

$(TOP_FLOW)/7_eco.odb: $(TOP_FLOW)/6_route.odb $(call stamp,$(TOP_SHIFT_SDC)) $(call stamp,flow/stages.tcl) $(call stamp,flow/top/eco.tcl)
	$(call run_stage,$(top_env),flow/top/eco.tcl,$(TOP_FLOW)/logs/7_eco.log)

$(TOP_FLOW)/final.odb: $(TOP_FLOW)/7_eco.odb $(call stamp,flow/stages.tcl) $(call stamp,flow/top/finish.tcl)
	$(call run_stage,$(top_env),flow/top/finish.tcl,$(TOP_FLOW)/logs/8_finish.log)

$(TOP_FLOW)/final.def $(TOP_FLOW)/final.v: $(TOP_FLOW)/final.odb ;

# The lanes come from their own routed layout, which brings copies of the cells
# and the SRAM that the top uses too.
TOP_LEFS := $(LANE_LEFS) $(LANE_LEF)
TOP_GDS_CELLS := $(LANE_GDS_CELLS) $(LANE_FLOW)/final.gds

$(TOP_FLOW)/final.gds: $(TOP_FLOW)/final.def $(LANE_FLOW)/final.gds $(call stamp,flow/gds.py)
	$(PYTHON_EXE) flow/gds.py --def $< --top dsc_top --map $(PLATFORM_DIR)/sg13g2.map --out $@ \
	  $(foreach lef,$(TOP_LEFS),--lef $(lef)) $(foreach gds,$(TOP_GDS_CELLS),--gds $(gds)) \
	  > $(TOP_FLOW)/logs/9_gds.log 2>&1 || { tail -20 $(TOP_FLOW)/logs/9_gds.log; rm -f $@; exit 1; }
	tail -1 $(TOP_FLOW)/logs/9_gds.log

place-top: $(TOP_FLOW)/4_place.odb
layout-top: $(TOP_FLOW)/final.def $(TOP_FLOW)/final.gds
layout: layout-lane layout-top

# FLOORPLAN CHECK
# check_floorplan LEVEL, FLOORPLAN DEF, PLACED DEF, SETTINGS, BLOCK LEFS
check_floorplan = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) FLOORPLAN_DEF=$(2) PLACED_DEF=$(3) SETTINGS=$(4) BLOCK_LEFS="$(5)" \
	$(PNR) -exit flow/check_floorplan.tcl

check-floorplan-lane: $(LANE_FLOW)/4_place.odb
	$(call check_floorplan,lane,$(LANE_FLOW)/1_floorplan.def,$(LANE_FLOW)/4_place.def,flow/lane/settings.tcl,)

check-floorplan-top: $(TOP_FLOW)/4_place.odb
	$(call check_floorplan,top,$(TOP_FLOW)/1_floorplan.def,$(TOP_FLOW)/4_place.def,flow/top/settings.tcl,$(LANE_LEF))

check-floorplan: check-floorplan-lane check-floorplan-top

# Each case under tests/cases/floorplan_* spoils the placed lane, the settings or a
# list of listed misses (PENDING and its KEY, with the utilisation's TOLERANCE) in one way, and
# the check must refuse it with the case's message.
FLOORPLAN_CASES := $(sort $(wildcard tests/cases/floorplan_*))

test-check-floorplan: $(LANE_FLOW)/4_place.odb
	@mkdir -p $(FLOW_BUILD)/tests
	@for CASE in $(FLOORPLAN_CASES); do \
	  name=$$(basename $$CASE); log=$(FLOW_BUILD)/tests/$$name.log; \
	  PLACED_EDIT=; PENDING=; KEY=floorplan_case; TOLERANCE=; . $$CASE/case.env; \
	  placed=$(LANE_FLOW)/4_place.def; \
	  if [ -n "$$PLACED_EDIT" ]; then \
	    sed -f $$PLACED_EDIT $$placed > $(FLOW_BUILD)/tests/$$name.def; placed=$(FLOW_BUILD)/tests/$$name.def; \
	  fi; \
	  if PENDING_FILE=$$PENDING PENDING_KEY=$${PENDING:+$$KEY} UTILISATION_TOLERANCE=$$TOLERANCE \
	    $(call check_floorplan,$$LEVEL,$(LANE_FLOW)/1_floorplan.def,$$placed,$$SETTINGS,) > $$log 2>&1; then \
	    echo "FAIL $$name: the check passed it"; exit 1; \
	  elif ! grep -qF "$$EXPECT" $$log; then \
	    echo "FAIL $$name: refused, but without '$$EXPECT'"; exit 1; \
	  else \
	    echo "ok   $$name: $$(grep -m1 -F "$$EXPECT" $$log)"; \
	  fi; \
	done

# RELEASE 1.1
include flow/eco.mk

# RELEASE 1.4
include flow/g125.mk

# RELEASE 1.5
include flow/lp.mk

# RELEASE 1.6
include flow/spare.mk


# HAND-OFF VIEWS
# The coupled parasitics and the views of both levels for chip integration are built by
# flow/parasitics.mk and flow/handoff.mk.
include flow/parasitics.mk
include flow/handoff.mk

# PICTURE
# The router draws no pictures, so the layout viewer renders the routed layouts. The README
# shows the top's small copy in doc/images, the specification the lane's.
$(LANE_FLOW)/routed.png: $(LANE_FLOW)/final.def $(call stamp,flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(LANE_FLOW)/final.def PICTURE_WIDTH=640 \
	  PICTURE=$(abspath $@) $(VIEWER) -no_init -exit flow/picture.tcl > $(LANE_FLOW)/logs/picture.log 2>&1

$(TOP_FLOW)/routed.png: $(TOP_FLOW)/final.def $(LANE_LEF) $(call stamp,flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(TOP_FLOW)/final.def PICTURE_WIDTH=480 \
	  BLOCK_LEFS=$(LANE_LEF) PICTURE=$(abspath $@) $(VIEWER) -no_init -exit flow/picture.tcl > $(TOP_FLOW)/logs/picture.log 2>&1

picture-lane: $(LANE_FLOW)/routed.png
picture-top: $(TOP_FLOW)/routed.png

# HOOKS FOR THE CHECKS
LANE_PLACED_NETLIST := $(LANE_FLOW)/4_place.v
LANE_EARLY_DATABASE := $(LANE_FLOW)/4_place.def
CI_LAYOUT := check-floorplan-lane test-check-floorplan test-check-misses
SIGNOFF_LAYOUT := layout-lane views-lane

clean-layout:
	rm -rf $(FLOW_BUILD)/dsc_lane $(FLOW_BUILD)/dsc_top
