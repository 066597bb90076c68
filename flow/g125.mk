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

.PHONY: place-lane-125 route-lane-125 place-top-125 route-top-125 layout-125 check-floorplan-lane-125 check-floorplan-top-125 check-floorplan-125 \
	early-views-lane-125 early-lane-125 early-top-125 groups-125 groups-lane-125 groups-top-125 groups-lane-released groups-top-released picture-125 xprop-125 scan-shift-125

lane_125_env = FLOW_DIR=$(G125_FLOW_DIR) DESIGN=dsc_lane RESULTS_DIR=$(LANE_125_FLOW) PLATFORM_DIR=$(PLATFORM_DIR) \
	NETLIST=$(LANE_125_SYNTH) SDC_FILE=$(LANE_125_SDC) REFERENCE_DEF=$(LANE_FLOW)/final.def

# LANE
$(LANE_125_FLOW)/1_floorplan.odb: $(LANE_125_SYNTH) $(LANE_FLOW)/final.def $(call stamp,$(LANE_125_SDC)) $(call stamp,$(G125_COMMON)) \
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

place-lane-125: $(LANE_125_FLOW)/4_place.odb
route-lane-125: $(LANE_125_FLOW)/6_global_route.odb

check-floorplan-lane-125: $(LANE_125_FLOW)/4_place.odb
	UTILISATION_TOLERANCE=0.01 $(call check_floorplan,lane,$(LANE_125_FLOW)/1_floorplan.def,$(LANE_125_FLOW)/4_place.def,flow/lane/settings.tcl,)

# EARLY LANE VIEWS
# The top's placement, trees and global route read views of the lane written from its
# global routes, one corner a session, until the lane is routed.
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
	NETLIST=$(TOP_125_SYNTH) SDC_FILE=$(TOP_125_SDC) SHIFT_SDC_FILE=$(TOP_125_SHIFT_SDC) BLOCK_LEFS=$(LANE_125_EARLY_LEF) \
	BLOCK_LIBS_SLOW=$(LANE_125_EARLY_LIB_slow) BLOCK_LIBS_FAST=$(LANE_125_EARLY_LIB_fast) ROUTER_SETTINGS=$(ROUTER_SETTINGS) \
	REFERENCE_DEF=$(TOP_FLOW)/final.def

$(TOP_125_FLOW)/1_floorplan.odb: $(TOP_125_SYNTH) $(TOP_FLOW)/final.def $(LANE_125_EARLY_LEF) $(LANE_125_EARLY_LIB_slow) $(LANE_125_EARLY_LIB_fast) \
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

place-top-125: $(TOP_125_FLOW)/4_place.odb
route-top-125: $(TOP_125_FLOW)/6_global_route.odb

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

groups-lane-125: $(LANE_125_FLOW)/6_global_route.odb $(call stamp,$(G125_FLOW_DIR)/groups.tcl)
	@$(call groups,$(lane_125_env),lane,$(LANE_125_FLOW),4_place 6_global_route,$(LANE_125_SDC),$(LANE_125_SHIFT_SDC))

groups-top-125: $(TOP_125_FLOW)/6_global_route.odb $(call stamp,$(G125_FLOW_DIR)/groups.tcl)
	@$(call groups,$(top_125_env),top,$(TOP_125_FLOW),4_place 6_global_route,$(TOP_125_SDC),$(TOP_125_SHIFT_SDC))

groups-lane-released: $(LANE_FLOW)/6_route.odb $(call stamp,$(G125_FLOW_DIR)/groups.tcl)
	@$(call groups,$(lane_env),lane,$(LANE_FLOW),4_place 6_2_global_repair,$(LANE_SDC),constraints/dsc_lane.shift.sdc)

groups-top-released: $(TOP_FLOW)/6_route.odb $(call stamp,$(G125_FLOW_DIR)/groups.tcl)
	@$(call groups,$(top_env),top,$(TOP_FLOW),4_place 6_2_global_repair,$(TOP_SDC),$(TOP_SHIFT_SDC))

groups-125: groups-lane-125 groups-top-125

# EARLY CHECKS
early-lane-125: $(LANE_125_FLOW)/4_place.def $(G125_DESIGN)
	signoff run signoff/g125/dsc_lane.toml -j $(SIGNOFF_JOBS) --early $< --out $(BUILD)/signoff/early/dsc_lane_125

early-top-125: $(TOP_125_FLOW)/4_place.def $(G125_DESIGN) early-views-lane-125
	signoff run signoff/g125/dsc_top.toml -j $(SIGNOFF_JOBS) -D lane_views=$(LANE_125_EARLY) --early $< \
	  --out $(BUILD)/signoff/early/dsc_top_125

check-floorplan-top-125: $(TOP_125_FLOW)/4_place.odb
	$(call check_floorplan,top,$(TOP_125_FLOW)/1_floorplan.def,$(TOP_125_FLOW)/4_place.def,flow/top/settings.tcl,$(LANE_125_EARLY_LEF))

check-floorplan-125: check-floorplan-lane-125 check-floorplan-top-125

# PICTURES
# Placement and clock trees after global route; the routed pictures follow with the
# detailed route.
$(LANE_125_FLOW)/global_route.png: $(LANE_125_FLOW)/6_global_route.def $(call stamp,flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_WIDTH=640 \
	  PICTURE=$(abspath $@) $(VIEWER) -no_init -exit flow/picture.tcl > $(LANE_125_FLOW)/logs/picture.log 2>&1

$(TOP_125_FLOW)/global_route.png: $(TOP_125_FLOW)/6_global_route.def $(LANE_125_EARLY_LEF) $(call stamp,flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_WIDTH=960 \
	  BLOCK_LEFS=$(LANE_125_EARLY_LEF) PICTURE=$(abspath $@) $(VIEWER) -no_init -exit flow/picture.tcl > $(TOP_125_FLOW)/logs/picture.log 2>&1

picture-125: $(LANE_125_FLOW)/global_route.png $(TOP_125_FLOW)/global_route.png

# SIMULATION CHECKS
# The reset X check on the grade's RTL and synthesized netlists, and the scan shift through
# every chain of its netlists after global route, at the grade's clk_core period.
xprop-125: $(G125_DESIGN) $(LANE_125_SYNTH) $(TOP_125_SYNTH)
	@$(MAKE) --no-print-directory xprop-top CORE_PERIOD_NS=$(G125_PERIOD) XPROP_RTL="$(SYNTH_RTL_dsc_top_125)" \
	  XPROP_TOP_NETLIST=$(TOP_125_SYNTH) XPROP_LANE_NETLIST=$(LANE_125_SYNTH) XPROP_BUILD=$(TEST_BUILD)/xprop_125

scan-shift-125: $(LANE_125_FLOW)/6_global_route.odb $(TOP_125_FLOW)/6_global_route.odb
	@$(MAKE) --no-print-directory scan-shift CORE_PERIOD_NS=$(G125_PERIOD) LANE_FLOW=$(LANE_125_FLOW) TOP_FLOW=$(TOP_125_FLOW) \
	  LANE_SCAN_NETLIST=$(LANE_125_FLOW)/6_global_route.v TOP_SCAN_NETLIST=$(TOP_125_FLOW)/6_global_route.v \
	  SCAN_BUILD=$(TEST_BUILD)/scan_125
