# 125 MHZ GRADE
# The grade's stages run the released stage scripts through flow/g125, which adds the
# technology LEF's via resistances to the released settings and reads the floorplan
# from release 1.0's layout of each level. The grade has its own floorplan and
# global-route stages.
LANE_125_FLOW := $(FLOW_BUILD)/dsc_lane_125
TOP_125_FLOW := $(FLOW_BUILD)/dsc_top_125
G125_FLOW_DIR := flow/g125
LANE_125_SDC := constraints/g125/dsc_lane.func.sdc
LANE_125_SHIFT_SDC := constraints/g125/dsc_lane.shift.sdc
TOP_125_SDC := constraints/g125/dsc_top.func.sdc
TOP_125_SHIFT_SDC := constraints/g125/dsc_top.shift.sdc
G125_COMMON := $(FLOW_COMMON) $(addprefix $(G125_FLOW_DIR)/,common.tcl reference.tcl stages.tcl scan.tcl tracks.tcl)

.PHONY: place-lane-125 route-lane-125 layout-lane-125 views-lane-125 place-top-125 route-top-125 layout-top-125 layout-125 check-floorplan-lane-125 check-floorplan-top-125 check-floorplan-125 \
	early-views-lane-125 early-lane-125 early-top-125 groups-125 groups-lane-125 groups-top-125 groups-lane-released groups-top-released picture-125 xprop-125 scan-shift-125 g125-checks

lane_125_env = FLOW_DIR=$(G125_FLOW_DIR) DESIGN=dsc_lane RESULTS_DIR=$(LANE_125_FLOW) PLATFORM_DIR=$(PLATFORM_DIR) \
	NETLIST=$(LANE_125_SYNTH) SDC_FILE=$(LANE_125_SDC) REFERENCE_DEF=$(LANE_FLOW)/final.def

# LANE
$(LANE_125_FLOW)/1_floorplan.odb: $(call stamp,$(LANE_125_SYNTH) $(LANE_FLOW)/final.def) $(call stamp,$(LANE_125_SDC)) $(call stamp,$(G125_COMMON)) \
		$(call stamp,flow/lane/settings.tcl $(G125_FLOW_DIR)/lane/settings.tcl $(G125_FLOW_DIR)/lane/floorplan.tcl)
	$(call run_stage,$(lane_125_env),$(G125_FLOW_DIR)/lane/floorplan.tcl,$(LANE_125_FLOW)/logs/1_floorplan.log)

$(LANE_125_FLOW)/2_scan.odb: $(LANE_125_FLOW)/1_floorplan.odb $(call stamp,flow/lane/scan.tcl)
	$(call run_stage,$(lane_125_env),flow/lane/scan.tcl,$(LANE_125_FLOW)/logs/2_scan.log)

$(LANE_125_FLOW)/3_pdn.odb: $(LANE_125_FLOW)/2_scan.odb $(call stamp,flow/lane/pdn.tcl)
	$(call run_stage,$(lane_125_env),flow/lane/pdn.tcl,$(LANE_125_FLOW)/logs/3_pdn.log)

$(LANE_125_FLOW)/4_place.odb: $(LANE_125_FLOW)/3_pdn.odb $(call stamp,flow/lane/place.tcl)
	$(call run_stage,$(lane_125_env),flow/lane/place.tcl,$(LANE_125_FLOW)/logs/4_place.log)

$(LANE_125_FLOW)/4_place.def $(LANE_125_FLOW)/4_place.v: $(LANE_125_FLOW)/4_place.odb ;

$(LANE_125_FLOW)/5_cts.odb: $(LANE_125_FLOW)/4_place.odb $(call stamp,$(LANE_125_SDC)) $(call stamp,flow/lane/cts.tcl)
	$(call run_stage,$(lane_125_env),flow/lane/cts.tcl,$(LANE_125_FLOW)/logs/5_cts.log)

$(LANE_125_FLOW)/6_global_route.odb: $(LANE_125_FLOW)/5_cts.odb $(call stamp,$(G125_FLOW_DIR)/lane/global_route.tcl)
	$(call run_stage,$(lane_125_env),$(G125_FLOW_DIR)/lane/global_route.tcl,$(LANE_125_FLOW)/logs/6_global_route.log)

$(LANE_125_FLOW)/6_global_route.def: $(LANE_125_FLOW)/6_global_route.odb ;

# The detailed route trims the SRAM branches on the extracted wires (FINE_CLOCK_PADS), then
# the released lane's repair round and finishing stage follow.
$(LANE_125_FLOW)/6_route.odb: $(LANE_125_FLOW)/6_global_route.odb $(call stamp,$(G125_FLOW_DIR)/lane/route.tcl)
	$(call run_stage,$(lane_125_env) FINE_CLOCK_PADS=1,$(G125_FLOW_DIR)/lane/route.tcl,$(LANE_125_FLOW)/logs/6_route.log)

$(LANE_125_FLOW)/7_eco.odb: $(LANE_125_FLOW)/6_route.odb $(call stamp,flow/lane/eco.tcl)
	$(call run_stage,$(lane_125_env),flow/lane/eco.tcl,$(LANE_125_FLOW)/logs/7_eco.log)

$(LANE_125_FLOW)/final.odb: $(LANE_125_FLOW)/7_eco.odb $(call stamp,flow/lane/finish.tcl)
	$(call run_stage,$(lane_125_env),flow/lane/finish.tcl,$(LANE_125_FLOW)/logs/8_finish.log)

$(LANE_125_FLOW)/final.def $(LANE_125_FLOW)/final.v: $(LANE_125_FLOW)/final.odb ;

$(LANE_125_FLOW)/final.gds: $(LANE_125_FLOW)/final.def $(call stamp,flow/gds.py)
	$(PYTHON_EXE) flow/gds.py --def $< --top dsc_lane --map $(PLATFORM_DIR)/sg13g2.map --out $@ \
	  $(foreach lef,$(LANE_LEFS),--lef $(lef)) $(foreach gds,$(LANE_GDS_CELLS),--gds $(gds)) \
	  > $(LANE_125_FLOW)/logs/9_gds.log 2>&1 || { tail -20 $(LANE_125_FLOW)/logs/9_gds.log; rm -f $@; exit 1; }
	tail -1 $(LANE_125_FLOW)/logs/9_gds.log

# The lane's views for the top, one corner a session, from parasitics that the grade's
# extraction writes with the technology LEF's via resistances.
LANE_125_SPEF_slow := $(LANE_125_FLOW)/parasitics/$(spef_name_slow).spef
LANE_125_SPEF_typ := $(LANE_125_FLOW)/parasitics/$(spef_name_typ).spef
LANE_125_SPEF_fast := $(LANE_125_FLOW)/parasitics/$(spef_name_fast).spef

$(LANE_125_SPEF_typ): $(LANE_125_FLOW)/final.odb $(call stamp,flow/spef.tcl)
	$(call run_stage,$(lane_125_env) CORNERS=slow SPEF_DIR=$(@D),flow/spef.tcl,$(LANE_125_FLOW)/logs/spef.log)

$(LANE_125_SPEF_slow) $(LANE_125_SPEF_fast): $(LANE_125_SPEF_typ) ;

LANE_125_LEF := $(LANE_125_FLOW)/views/dsc_lane.lef
LANE_125_SLOW_LIB := $(LANE_125_FLOW)/views/dsc_lane_slow.lib
LANE_125_TYP_LIB := $(LANE_125_FLOW)/views/dsc_lane_typ.lib
LANE_125_FAST_LIB := $(LANE_125_FLOW)/views/dsc_lane_fast.lib

$(LANE_125_SLOW_LIB): $(LANE_125_FLOW)/final.odb $(LANE_125_SPEF_slow) $(call stamp,flow/lane/views.tcl)
	$(call run_stage,$(lane_125_env) CORNERS=slow SPEF=$(LANE_125_SPEF_slow) WRITE_LEF=1,flow/lane/views.tcl,$(LANE_125_FLOW)/logs/views_slow.log)

$(LANE_125_LEF): $(LANE_125_SLOW_LIB)

$(LANE_125_TYP_LIB): $(LANE_125_FLOW)/final.odb $(LANE_125_SPEF_typ) $(call stamp,flow/lane/views.tcl)
	$(call run_stage,$(lane_125_env) CORNERS=typ SPEF=$(LANE_125_SPEF_typ),flow/lane/views.tcl,$(LANE_125_FLOW)/logs/views_typ.log)

$(LANE_125_FAST_LIB): $(LANE_125_FLOW)/final.odb $(LANE_125_SPEF_fast) $(call stamp,flow/lane/views.tcl)
	$(call run_stage,$(lane_125_env) CORNERS=fast SPEF=$(LANE_125_SPEF_fast),flow/lane/views.tcl,$(LANE_125_FLOW)/logs/views_fast.log)

place-lane-125: $(LANE_125_FLOW)/4_place.odb
route-lane-125: $(LANE_125_FLOW)/6_global_route.odb
layout-lane-125: $(LANE_125_FLOW)/final.def $(LANE_125_FLOW)/final.gds
views-lane-125: $(LANE_125_LEF) $(LANE_125_SLOW_LIB) $(LANE_125_TYP_LIB) $(LANE_125_FAST_LIB)

check-floorplan-lane-125: $(LANE_125_FLOW)/4_place.odb
	UTILISATION_TOLERANCE=0.01 $(call check_floorplan,lane,$(LANE_125_FLOW)/1_floorplan.def,$(LANE_125_FLOW)/4_place.def,flow/lane/settings.tcl,)

# EARLY LANE VIEWS
# Views of the lane written from its global routes, one corner a session, which let the
# top start before the lane was routed. The top now reads the routed lane's views.
LANE_125_EARLY := $(LANE_125_FLOW)/early_views
LANE_125_EARLY_LEF := $(LANE_125_EARLY)/dsc_lane.lef
LANE_125_EARLY_LIB_slow := $(LANE_125_EARLY)/dsc_lane_slow.lib
LANE_125_EARLY_LIB_typ := $(LANE_125_EARLY)/dsc_lane_typ.lib
LANE_125_EARLY_LIB_fast := $(LANE_125_EARLY)/dsc_lane_fast.lib

$(LANE_125_EARLY_LIB_slow): $(LANE_125_FLOW)/6_global_route.odb $(call stamp,$(G125_FLOW_DIR)/lane/early_views.tcl)
	$(call run_stage,$(lane_125_env) CORNERS=slow WRITE_LEF=1,$(G125_FLOW_DIR)/lane/early_views.tcl,$(LANE_125_FLOW)/logs/early_views_slow.log)

$(LANE_125_EARLY_LEF): $(LANE_125_EARLY_LIB_slow) ;

$(LANE_125_EARLY_LIB_typ): $(LANE_125_FLOW)/6_global_route.odb $(call stamp,$(G125_FLOW_DIR)/lane/early_views.tcl)
	$(call run_stage,$(lane_125_env) CORNERS=typ,$(G125_FLOW_DIR)/lane/early_views.tcl,$(LANE_125_FLOW)/logs/early_views_typ.log)

$(LANE_125_EARLY_LIB_fast): $(LANE_125_FLOW)/6_global_route.odb $(call stamp,$(G125_FLOW_DIR)/lane/early_views.tcl)
	$(call run_stage,$(lane_125_env) CORNERS=fast,$(G125_FLOW_DIR)/lane/early_views.tcl,$(LANE_125_FLOW)/logs/early_views_fast.log)

early-views-lane-125: $(LANE_125_EARLY_LEF) $(LANE_125_EARLY_LIB_slow) $(LANE_125_EARLY_LIB_typ) $(LANE_125_EARLY_LIB_fast)

# TOP
top_125_env = FLOW_DIR=$(G125_FLOW_DIR) DESIGN=dsc_top RESULTS_DIR=$(TOP_125_FLOW) PLATFORM_DIR=$(PLATFORM_DIR) \
	NETLIST=$(TOP_125_SYNTH) SDC_FILE=$(TOP_125_SDC) SHIFT_SDC_FILE=$(TOP_125_SHIFT_SDC) BLOCK_LEFS=$(LANE_125_LEF) \
	BLOCK_LIBS_SLOW=$(LANE_125_SLOW_LIB) BLOCK_LIBS_FAST=$(LANE_125_FAST_LIB) ROUTER_SETTINGS=$(ROUTER_SETTINGS) \
	REFERENCE_DEF=$(TOP_FLOW)/final.def

$(TOP_125_FLOW)/1_floorplan.odb: $(call stamp,$(TOP_125_SYNTH) $(TOP_FLOW)/final.def) $(LANE_125_LEF) $(LANE_125_SLOW_LIB) $(LANE_125_FAST_LIB) \
		$(call stamp,$(TOP_125_SDC)) $(call stamp,$(G125_COMMON)) \
		$(call stamp,flow/top/settings.tcl $(G125_FLOW_DIR)/top/settings.tcl $(G125_FLOW_DIR)/top/floorplan.tcl)
	$(call run_stage,$(top_125_env),$(G125_FLOW_DIR)/top/floorplan.tcl,$(TOP_125_FLOW)/logs/1_floorplan.log)

$(TOP_125_FLOW)/2_scan.odb: $(TOP_125_FLOW)/1_floorplan.odb $(call stamp,flow/top/scan.tcl)
	$(call run_stage,$(top_125_env),flow/top/scan.tcl,$(TOP_125_FLOW)/logs/2_scan.log)

$(TOP_125_FLOW)/3_pdn.odb: $(TOP_125_FLOW)/2_scan.odb $(call stamp,flow/top/pdn.tcl)
	$(call run_stage,$(top_125_env),flow/top/pdn.tcl,$(TOP_125_FLOW)/logs/3_pdn.log)

$(TOP_125_FLOW)/4_place.odb: $(TOP_125_FLOW)/3_pdn.odb $(call stamp,flow/top/place.tcl) $(call stamp,$(ROUTER_SETTINGS))
	$(call run_stage,$(top_125_env),flow/top/place.tcl,$(TOP_125_FLOW)/logs/4_place.log)

$(TOP_125_FLOW)/4_place.def $(TOP_125_FLOW)/4_place.v: $(TOP_125_FLOW)/4_place.odb ;

$(TOP_125_FLOW)/5_cts.odb: $(TOP_125_FLOW)/4_place.odb $(call stamp,$(TOP_125_SDC)) $(call stamp,flow/top/cts.tcl)
	$(call run_stage,$(top_125_env),flow/top/cts.tcl,$(TOP_125_FLOW)/logs/5_cts.log)

$(TOP_125_FLOW)/6_global_route.odb: $(TOP_125_FLOW)/5_cts.odb $(call stamp,$(G125_FLOW_DIR)/top/global_route.tcl)
	$(call run_stage,$(top_125_env),$(G125_FLOW_DIR)/top/global_route.tcl,$(TOP_125_FLOW)/logs/6_global_route.log)

$(TOP_125_FLOW)/6_global_route.def: $(TOP_125_FLOW)/6_global_route.odb ;

# After the detailed route, the released top's stages: the clock trim and the repair round in
# both modes (FINE_CLOCK_PADS for the trim), then fill and checks.
$(TOP_125_FLOW)/6_route.odb: $(TOP_125_FLOW)/6_global_route.odb $(call stamp,$(G125_FLOW_DIR)/top/route.tcl)
	$(call run_stage,$(top_125_env) FINE_CLOCK_PADS=1,$(G125_FLOW_DIR)/top/route.tcl,$(TOP_125_FLOW)/logs/6_route.log)

$(TOP_125_FLOW)/7_eco.odb: $(TOP_125_FLOW)/6_route.odb $(call stamp,$(TOP_125_SHIFT_SDC)) $(call stamp,flow/top/eco.tcl)
	$(call run_stage,$(top_125_env) FINE_CLOCK_PADS=1,flow/top/eco.tcl,$(TOP_125_FLOW)/logs/7_eco.log)

$(TOP_125_FLOW)/final.odb: $(TOP_125_FLOW)/7_eco.odb $(call stamp,flow/top/finish.tcl)
	$(call run_stage,$(top_125_env),flow/top/finish.tcl,$(TOP_125_FLOW)/logs/8_finish.log)

$(TOP_125_FLOW)/final.def $(TOP_125_FLOW)/final.v: $(TOP_125_FLOW)/final.odb ;

TOP_125_LEFS := $(LANE_LEFS) $(LANE_125_LEF)
TOP_125_GDS_CELLS := $(LANE_GDS_CELLS) $(LANE_125_FLOW)/final.gds

$(TOP_125_FLOW)/final.gds: $(TOP_125_FLOW)/final.def $(LANE_125_FLOW)/final.gds $(call stamp,flow/gds.py)
	$(PYTHON_EXE) flow/gds.py --def $< --top dsc_top --map $(PLATFORM_DIR)/sg13g2.map --out $@ \
	  $(foreach lef,$(TOP_125_LEFS),--lef $(lef)) $(foreach gds,$(TOP_125_GDS_CELLS),--gds $(gds)) \
	  > $(TOP_125_FLOW)/logs/9_gds.log 2>&1 || { tail -20 $(TOP_125_FLOW)/logs/9_gds.log; rm -f $@; exit 1; }
	tail -1 $(TOP_125_FLOW)/logs/9_gds.log

place-top-125: $(TOP_125_FLOW)/4_place.odb
route-top-125: $(TOP_125_FLOW)/6_global_route.odb
layout-top-125: $(TOP_125_FLOW)/final.def $(TOP_125_FLOW)/final.gds
layout-125: layout-lane-125 views-lane-125 layout-top-125

# PATH GROUPS
# The worst setup and hold path of each group, in both modes, at the slow and fast
# corners, after placement and after global route; release 1.0's stages at 8.68 ns
# beside them. One session each.
# groups ENVIRONMENT, LEVEL, FOLDER, STAGES, FUNCTIONAL SDC, SHIFT SDC
groups = for stage in $(4); do for mode in func shift; do for corner in slow fast; do \
	  sdc=$(5); [ $$mode = shift ] && sdc=$(6); \
	  $(1) LEVEL=$(2) STAGE=$$stage MODE=$$mode MODE_SDC=$$sdc CORNERS=$$corner \
	    $(PNR) -exit $(G125_FLOW_DIR)/groups.tcl > $(3)/logs/groups_$${stage}_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(3)/logs/groups_$${stage}_$${mode}_$$corner.log; exit 1; }; \
	done; done; done; \
	cat $(foreach stage,$(4),$(foreach mode,func shift,$(foreach corner,slow fast,$(3)/reports/groups_$(stage)_$(mode)_$(corner).txt)))

groups-lane-125: $(LANE_125_FLOW)/final.odb $(call stamp,$(G125_FLOW_DIR)/groups.tcl)
	@$(call groups,$(lane_125_env),lane,$(LANE_125_FLOW),4_place 6_global_route final,$(LANE_125_SDC),$(LANE_125_SHIFT_SDC))

groups-top-125: $(TOP_125_FLOW)/final.odb $(call stamp,$(G125_FLOW_DIR)/groups.tcl)
	@$(call groups,$(top_125_env),top,$(TOP_125_FLOW),4_place 6_global_route 6_route final,$(TOP_125_SDC),$(TOP_125_SHIFT_SDC))

groups-lane-released: $(LANE_FLOW)/6_route.odb $(call stamp,$(G125_FLOW_DIR)/groups.tcl)
	@$(call groups,$(lane_env),lane,$(LANE_FLOW),4_place 6_2_global_repair,$(LANE_SDC),constraints/dsc_lane.shift.sdc)

groups-top-released: $(TOP_FLOW)/6_route.odb $(call stamp,$(G125_FLOW_DIR)/groups.tcl)
	@$(call groups,$(top_env),top,$(TOP_FLOW),4_place 6_2_global_repair,$(TOP_SDC),$(TOP_SHIFT_SDC))

groups-125: groups-lane-125 groups-top-125

# EARLY CHECKS
early-lane-125: $(LANE_125_FLOW)/4_place.def $(G125_DESIGN)
	signoff run signoff/g125/dsc_lane.toml -j $(SIGNOFF_JOBS) --early $< --out $(BUILD)/signoff/early/dsc_lane_125

early-top-125: $(TOP_125_FLOW)/4_place.def $(G125_DESIGN) views-lane-125
	signoff run signoff/g125/dsc_top.toml -j $(SIGNOFF_JOBS) --early $< \
	  --out $(BUILD)/signoff/early/dsc_top_125

check-floorplan-top-125: $(TOP_125_FLOW)/4_place.odb
	$(call check_floorplan,top,$(TOP_125_FLOW)/1_floorplan.def,$(TOP_125_FLOW)/4_place.def,flow/top/settings.tcl,$(LANE_125_LEF))

check-floorplan-125: check-floorplan-lane-125 check-floorplan-top-125

# PICTURES
# After global route and routed.
$(LANE_125_FLOW)/global_route.png: $(LANE_125_FLOW)/6_global_route.def $(call stamp,flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_WIDTH=640 \
	  PICTURE=$(abspath $@) $(VIEWER) -no_init -exit flow/picture.tcl > $(LANE_125_FLOW)/logs/picture.log 2>&1

$(TOP_125_FLOW)/global_route.png: $(TOP_125_FLOW)/6_global_route.def $(LANE_125_LEF) $(call stamp,flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_WIDTH=960 \
	  BLOCK_LEFS=$(LANE_125_LEF) PICTURE=$(abspath $@) $(VIEWER) -no_init -exit flow/picture.tcl > $(TOP_125_FLOW)/logs/picture.log 2>&1

$(LANE_125_FLOW)/routed.png: $(LANE_125_FLOW)/final.def $(call stamp,flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_WIDTH=640 \
	  PICTURE=$(abspath $@) $(VIEWER) -no_init -exit flow/picture.tcl > $(LANE_125_FLOW)/logs/picture_routed.log 2>&1

$(TOP_125_FLOW)/routed.png: $(TOP_125_FLOW)/final.def $(LANE_125_LEF) $(call stamp,flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_WIDTH=960 \
	  BLOCK_LEFS=$(LANE_125_LEF) PICTURE=$(abspath $@) $(VIEWER) -no_init -exit flow/picture.tcl > $(TOP_125_FLOW)/logs/picture_routed.log 2>&1

picture-125: $(LANE_125_FLOW)/global_route.png $(TOP_125_FLOW)/global_route.png $(LANE_125_FLOW)/routed.png $(TOP_125_FLOW)/routed.png

# SIMULATION CHECKS
# The reset X check on the grade's RTL and routed netlists, and the scan shift through
# every chain of its routed netlists, at the grade's clk_core period.
xprop-125: $(G125_DESIGN) $(LANE_125_FLOW)/final.v $(TOP_125_FLOW)/final.v
	@$(MAKE) --no-print-directory xprop-top CORE_PERIOD_NS=$(G125_PERIOD) XPROP_RTL="$(SYNTH_RTL_dsc_top_125)" \
	  XPROP_TOP_NETLIST=$(TOP_125_FLOW)/final.v XPROP_LANE_NETLIST=$(LANE_125_FLOW)/final.v XPROP_BUILD=$(TEST_BUILD)/xprop_125

scan-shift-125: $(LANE_125_FLOW)/final.v $(TOP_125_FLOW)/final.v
	@$(MAKE) --no-print-directory scan-shift CORE_PERIOD_NS=$(G125_PERIOD) \
	  LANE_CHAIN_LOG=$(LANE_125_FLOW)/logs/4_place.log TOP_CHAIN_LOGS=$(TOP_125_FLOW)/logs/4_place.log \
	  LANE_SCAN_NETLIST=$(LANE_125_FLOW)/final.v TOP_SCAN_NETLIST=$(TOP_125_FLOW)/final.v \
	  SCAN_BUILD=$(TEST_BUILD)/scan_125

# PROJECT CHECKS
# The released levels' target checks on the grade's layouts and sign-off runs, with its
# constraints, then its floorplan check, scan shift and reset X check.
LANE_125_SIGNOFF := $(BUILD)/signoff/dsc_lane_125
TOP_125_SIGNOFF := $(BUILD)/signoff/dsc_top_125

g125-checks:
	@status=0; \
	$(MAKE) --no-print-directory check-targets LANE_SIGNOFF=$(LANE_125_SIGNOFF) TOP_SIGNOFF=$(TOP_125_SIGNOFF) \
	  CHECK_LANE_FLOW=$(LANE_125_FLOW) CHECK_TOP_FLOW=$(TOP_125_FLOW) CHECK_SDC_DIR=constraints/g125 \
	  CHECKS_BUILD=$(CHECKS_BUILD)/g125 || status=1; \
	$(MAKE) --no-print-directory check-floorplan-125 || status=1; \
	$(MAKE) --no-print-directory scan-shift-125 || status=1; \
	$(MAKE) --no-print-directory xprop-125 || status=1; \
	exit $$status
