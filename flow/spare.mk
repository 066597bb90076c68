# SPARE-CELL BASE
# The low-power revision laid out again with spare cells, from its synthesized netlists and
# release 1.0's floorplans. Each level's logic is floorplanned, scanned and placed in the
# folder logic/ by the revision's stage scripts; the spare stage (flow/spare/spares.tcl) then
# writes the grade's 4_place with the clusters of flow/spare/plan.tcl, and the clock tree,
# routing and finishing stages run on it as in the revision.
LANE_SPARE_FLOW := $(FLOW_BUILD)/dsc_lane_spare
TOP_SPARE_FLOW := $(FLOW_BUILD)/dsc_top_spare
LANE_SPARE_LOGIC := $(LANE_SPARE_FLOW)/logic
TOP_SPARE_LOGIC := $(TOP_SPARE_FLOW)/logic
SPARE_PLAN := flow/spare/plan.tcl
SPARE_STAGE := flow/spare/spares.tcl

.PHONY: place-lane-spare route-lane-spare layout-lane-spare views-lane-spare place-top-spare route-top-spare \
	layout-top-spare layout-spare check-floorplan-lane-spare check-floorplan-top-spare check-floorplan-spare \
	groups-lane-spare groups-top-spare groups-spare gates-lane-spare gates-top-spare gates-spare picture-spare \
	power-lane-spare power-top-spare xprop-spare scan-shift-spare spare-checks clock-groups-spare \
	early-lane-spare early-top-spare

lane_spare_env = FLOW_DIR=$(G125_FLOW_DIR) DESIGN=dsc_lane RESULTS_DIR=$(LANE_SPARE_FLOW) PLATFORM_DIR=$(PLATFORM_DIR) \
	NETLIST=$(LANE_LP_SYNTH) SDC_FILE=$(LANE_SDC) REFERENCE_DEF=$(LANE_FLOW)/final.def
lane_spare_logic_env = $(subst RESULTS_DIR=$(LANE_SPARE_FLOW),RESULTS_DIR=$(LANE_SPARE_LOGIC),$(lane_spare_env))

# LANE
$(LANE_SPARE_LOGIC)/1_floorplan.odb: $(call stamp,$(LANE_LP_SYNTH)) $(call stamp,$(LANE_FLOW)/final.def) \
		$(call stamp,$(LANE_SDC)) $(call stamp,$(G125_COMMON)) \
		$(call stamp,flow/lane/settings.tcl $(G125_FLOW_DIR)/lane/settings.tcl $(G125_FLOW_DIR)/lane/floorplan.tcl)
	$(call run_stage,$(lane_spare_logic_env),$(G125_FLOW_DIR)/lane/floorplan.tcl,$(LANE_SPARE_LOGIC)/logs/1_floorplan.log)

$(LANE_SPARE_LOGIC)/2_scan.odb: $(LANE_SPARE_LOGIC)/1_floorplan.odb $(call stamp,flow/lane/scan.tcl)
	$(call run_stage,$(lane_spare_logic_env),flow/lane/scan.tcl,$(LANE_SPARE_LOGIC)/logs/2_scan.log)

$(LANE_SPARE_LOGIC)/3_pdn.odb: $(LANE_SPARE_LOGIC)/2_scan.odb $(call stamp,flow/lane/pdn.tcl)
	$(call run_stage,$(lane_spare_logic_env),flow/lane/pdn.tcl,$(LANE_SPARE_LOGIC)/logs/3_pdn.log)

$(LANE_SPARE_LOGIC)/4_place.odb: $(LANE_SPARE_LOGIC)/3_pdn.odb $(call stamp,flow/lane/place.tcl)
	$(call run_stage,$(lane_spare_logic_env),flow/lane/place.tcl,$(LANE_SPARE_LOGIC)/logs/4_place.log)

$(LANE_SPARE_LOGIC)/4_place.def: $(LANE_SPARE_LOGIC)/4_place.odb ;

$(LANE_SPARE_FLOW)/4_place.odb: $(LANE_SPARE_LOGIC)/4_place.odb $(call stamp,$(SPARE_STAGE) $(SPARE_PLAN))
	$(call run_stage,$(lane_spare_env) LEVEL=lane LOGIC_DIR=$(LANE_SPARE_LOGIC),$(SPARE_STAGE),$(LANE_SPARE_FLOW)/logs/4_spares.log)

$(LANE_SPARE_FLOW)/4_place.def $(LANE_SPARE_FLOW)/4_place.v: $(LANE_SPARE_FLOW)/4_place.odb ;

$(LANE_SPARE_FLOW)/5_cts.odb: $(LANE_SPARE_FLOW)/4_place.odb $(call stamp,$(LANE_SDC)) $(call stamp,$(LP_LANE_CTS))
	$(call run_stage,$(lane_spare_env),$(LP_LANE_CTS),$(LANE_SPARE_FLOW)/logs/5_cts.log)

$(LANE_SPARE_FLOW)/6_global_route.odb: $(LANE_SPARE_FLOW)/5_cts.odb $(call stamp,$(G125_FLOW_DIR)/lane/global_route.tcl)
	$(call run_stage,$(lane_spare_env),$(G125_FLOW_DIR)/lane/global_route.tcl,$(LANE_SPARE_FLOW)/logs/6_global_route.log)

$(LANE_SPARE_FLOW)/6_global_route.def: $(LANE_SPARE_FLOW)/6_global_route.odb ;

$(LANE_SPARE_FLOW)/6_route.odb: $(LANE_SPARE_FLOW)/6_global_route.odb $(call stamp,$(G125_FLOW_DIR)/lane/route.tcl)
	$(call run_stage,$(lane_spare_env) FINE_CLOCK_PADS=1,$(G125_FLOW_DIR)/lane/route.tcl,$(LANE_SPARE_FLOW)/logs/6_route.log)

$(LANE_SPARE_FLOW)/7_eco.odb: $(LANE_SPARE_FLOW)/6_route.odb $(call stamp,flow/lane/eco.tcl)
	$(call run_stage,$(lane_spare_env),flow/lane/eco.tcl,$(LANE_SPARE_FLOW)/logs/7_eco.log)

$(LANE_SPARE_FLOW)/final.odb: $(LANE_SPARE_FLOW)/7_eco.odb $(call stamp,flow/lane/finish.tcl)
	$(call run_stage,$(lane_spare_env),flow/lane/finish.tcl,$(LANE_SPARE_FLOW)/logs/8_finish.log)

$(LANE_SPARE_FLOW)/final.def $(LANE_SPARE_FLOW)/final.v: $(LANE_SPARE_FLOW)/final.odb ;

$(LANE_SPARE_FLOW)/final.gds: $(LANE_SPARE_FLOW)/final.def $(call stamp,flow/gds.py)
	$(PYTHON_EXE) flow/gds.py --def $< --top dsc_lane --map $(PLATFORM_DIR)/sg13g2.map --out $@ \
	  $(foreach lef,$(LANE_LEFS),--lef $(lef)) $(foreach gds,$(LANE_GDS_CELLS),--gds $(gds)) \
	  > $(LANE_SPARE_FLOW)/logs/9_gds.log 2>&1 || { tail -20 $(LANE_SPARE_FLOW)/logs/9_gds.log; rm -f $@; exit 1; }
	tail -1 $(LANE_SPARE_FLOW)/logs/9_gds.log

# VIEWS
# One corner a session, from the grade's extraction with the technology LEF's via resistances.
LANE_SPARE_SPEF_slow := $(LANE_SPARE_FLOW)/parasitics/$(spef_name_slow).spef
LANE_SPARE_SPEF_typ := $(LANE_SPARE_FLOW)/parasitics/$(spef_name_typ).spef
LANE_SPARE_SPEF_fast := $(LANE_SPARE_FLOW)/parasitics/$(spef_name_fast).spef

$(LANE_SPARE_SPEF_typ): $(LANE_SPARE_FLOW)/final.odb $(call stamp,flow/spef.tcl)
	$(call run_stage,$(lane_spare_env) CORNERS=slow SPEF_DIR=$(@D),flow/spef.tcl,$(LANE_SPARE_FLOW)/logs/spef.log)

$(LANE_SPARE_SPEF_slow) $(LANE_SPARE_SPEF_fast): $(LANE_SPARE_SPEF_typ) ;

LANE_SPARE_LEF := $(LANE_SPARE_FLOW)/views/dsc_lane.lef
LANE_SPARE_SLOW_LIB := $(LANE_SPARE_FLOW)/views/dsc_lane_slow.lib
LANE_SPARE_TYP_LIB := $(LANE_SPARE_FLOW)/views/dsc_lane_typ.lib
LANE_SPARE_FAST_LIB := $(LANE_SPARE_FLOW)/views/dsc_lane_fast.lib

$(LANE_SPARE_SLOW_LIB): $(LANE_SPARE_FLOW)/final.odb $(LANE_SPARE_SPEF_slow) $(call stamp,flow/lane/views.tcl)
	$(call run_stage,$(lane_spare_env) CORNERS=slow SPEF=$(LANE_SPARE_SPEF_slow) WRITE_LEF=1,flow/lane/views.tcl,$(LANE_SPARE_FLOW)/logs/views_slow.log)

$(LANE_SPARE_LEF): $(LANE_SPARE_SLOW_LIB) ;

$(LANE_SPARE_TYP_LIB): $(LANE_SPARE_FLOW)/final.odb $(LANE_SPARE_SPEF_typ) $(call stamp,flow/lane/views.tcl)
	$(call run_stage,$(lane_spare_env) CORNERS=typ SPEF=$(LANE_SPARE_SPEF_typ),flow/lane/views.tcl,$(LANE_SPARE_FLOW)/logs/views_typ.log)

$(LANE_SPARE_FAST_LIB): $(LANE_SPARE_FLOW)/final.odb $(LANE_SPARE_SPEF_fast) $(call stamp,flow/lane/views.tcl)
	$(call run_stage,$(lane_spare_env) CORNERS=fast SPEF=$(LANE_SPARE_SPEF_fast),flow/lane/views.tcl,$(LANE_SPARE_FLOW)/logs/views_fast.log)

place-lane-spare: $(LANE_SPARE_FLOW)/4_place.odb
route-lane-spare: $(LANE_SPARE_FLOW)/6_global_route.odb
layout-lane-spare: $(LANE_SPARE_FLOW)/final.def $(LANE_SPARE_FLOW)/final.gds
views-lane-spare: $(LANE_SPARE_LEF) $(LANE_SPARE_SLOW_LIB) $(LANE_SPARE_TYP_LIB) $(LANE_SPARE_FAST_LIB)

# TOP
top_spare_env = FLOW_DIR=$(G125_FLOW_DIR) DESIGN=dsc_top RESULTS_DIR=$(TOP_SPARE_FLOW) PLATFORM_DIR=$(PLATFORM_DIR) \
	NETLIST=$(TOP_LP_SYNTH) SDC_FILE=$(TOP_SDC) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) BLOCK_LEFS=$(LANE_SPARE_LEF) \
	BLOCK_LIBS_SLOW=$(LANE_SPARE_SLOW_LIB) BLOCK_LIBS_FAST=$(LANE_SPARE_FAST_LIB) ROUTER_SETTINGS=$(ROUTER_SETTINGS) \
	REFERENCE_DEF=$(TOP_FLOW)/final.def
top_spare_logic_env = $(subst RESULTS_DIR=$(TOP_SPARE_FLOW),RESULTS_DIR=$(TOP_SPARE_LOGIC),$(top_spare_env))

$(TOP_SPARE_LOGIC)/1_floorplan.odb: $(call stamp,$(TOP_LP_SYNTH)) $(call stamp,$(TOP_FLOW)/final.def) \
		$(LANE_SPARE_LEF) $(LANE_SPARE_SLOW_LIB) $(LANE_SPARE_FAST_LIB) $(call stamp,$(TOP_SDC)) $(call stamp,$(G125_COMMON)) \
		$(call stamp,flow/top/settings.tcl $(G125_FLOW_DIR)/top/settings.tcl $(G125_FLOW_DIR)/top/floorplan.tcl)
	$(call run_stage,$(top_spare_logic_env),$(G125_FLOW_DIR)/top/floorplan.tcl,$(TOP_SPARE_LOGIC)/logs/1_floorplan.log)

$(TOP_SPARE_LOGIC)/2_scan.odb: $(TOP_SPARE_LOGIC)/1_floorplan.odb $(call stamp,flow/top/scan.tcl)
	$(call run_stage,$(top_spare_logic_env),flow/top/scan.tcl,$(TOP_SPARE_LOGIC)/logs/2_scan.log)

$(TOP_SPARE_LOGIC)/3_pdn.odb: $(TOP_SPARE_LOGIC)/2_scan.odb $(call stamp,flow/top/pdn.tcl)
	$(call run_stage,$(top_spare_logic_env),flow/top/pdn.tcl,$(TOP_SPARE_LOGIC)/logs/3_pdn.log)

$(TOP_SPARE_LOGIC)/4_place.odb: $(TOP_SPARE_LOGIC)/3_pdn.odb $(call stamp,flow/top/place.tcl) $(call stamp,$(ROUTER_SETTINGS))
	$(call run_stage,$(top_spare_logic_env),flow/top/place.tcl,$(TOP_SPARE_LOGIC)/logs/4_place.log)

$(TOP_SPARE_LOGIC)/4_place.def: $(TOP_SPARE_LOGIC)/4_place.odb ;

$(TOP_SPARE_FLOW)/4_place.odb: $(TOP_SPARE_LOGIC)/4_place.odb $(call stamp,$(SPARE_STAGE) $(SPARE_PLAN))
	$(call run_stage,$(top_spare_env) LEVEL=top LOGIC_DIR=$(TOP_SPARE_LOGIC),$(SPARE_STAGE),$(TOP_SPARE_FLOW)/logs/4_spares.log)

$(TOP_SPARE_FLOW)/4_place.def $(TOP_SPARE_FLOW)/4_place.v: $(TOP_SPARE_FLOW)/4_place.odb ;

$(TOP_SPARE_FLOW)/5_cts.odb: $(TOP_SPARE_FLOW)/4_place.odb $(call stamp,$(TOP_SDC)) $(call stamp,$(LP_TOP_CTS))
	$(call run_stage,$(top_spare_env),$(LP_TOP_CTS),$(TOP_SPARE_FLOW)/logs/5_cts.log)

$(TOP_SPARE_FLOW)/6_global_route.odb: $(TOP_SPARE_FLOW)/5_cts.odb $(call stamp,$(G125_FLOW_DIR)/top/global_route.tcl)
	$(call run_stage,$(top_spare_env),$(G125_FLOW_DIR)/top/global_route.tcl,$(TOP_SPARE_FLOW)/logs/6_global_route.log)

$(TOP_SPARE_FLOW)/6_global_route.def: $(TOP_SPARE_FLOW)/6_global_route.odb ;

$(TOP_SPARE_FLOW)/6_route.odb: $(TOP_SPARE_FLOW)/6_global_route.odb $(call stamp,$(G125_FLOW_DIR)/top/route.tcl)
	$(call run_stage,$(top_spare_env) FINE_CLOCK_PADS=1,$(G125_FLOW_DIR)/top/route.tcl,$(TOP_SPARE_FLOW)/logs/6_route.log)

$(TOP_SPARE_FLOW)/7_eco.odb: $(TOP_SPARE_FLOW)/6_route.odb $(call stamp,$(TOP_SHIFT_SDC)) $(call stamp,flow/top/eco.tcl)
	$(call run_stage,$(top_spare_env) FINE_CLOCK_PADS=1,flow/top/eco.tcl,$(TOP_SPARE_FLOW)/logs/7_eco.log)

$(TOP_SPARE_FLOW)/final.odb: $(TOP_SPARE_FLOW)/7_eco.odb $(call stamp,flow/top/finish.tcl)
	$(call run_stage,$(top_spare_env),flow/top/finish.tcl,$(TOP_SPARE_FLOW)/logs/8_finish.log)

$(TOP_SPARE_FLOW)/final.def $(TOP_SPARE_FLOW)/final.v: $(TOP_SPARE_FLOW)/final.odb ;

$(TOP_SPARE_FLOW)/final.gds: $(TOP_SPARE_FLOW)/final.def $(LANE_SPARE_FLOW)/final.gds $(call stamp,flow/gds.py)
	$(PYTHON_EXE) flow/gds.py --def $< --top dsc_top --map $(PLATFORM_DIR)/sg13g2.map --out $@ \
	  $(foreach lef,$(LANE_LEFS) $(LANE_SPARE_LEF),--lef $(lef)) $(foreach gds,$(LANE_GDS_CELLS) $(LANE_SPARE_FLOW)/final.gds,--gds $(gds)) \
	  > $(TOP_SPARE_FLOW)/logs/9_gds.log 2>&1 || { tail -20 $(TOP_SPARE_FLOW)/logs/9_gds.log; rm -f $@; exit 1; }
	tail -1 $(TOP_SPARE_FLOW)/logs/9_gds.log

place-top-spare: $(TOP_SPARE_FLOW)/4_place.odb
route-top-spare: $(TOP_SPARE_FLOW)/6_global_route.odb
layout-top-spare: $(TOP_SPARE_FLOW)/final.def $(TOP_SPARE_FLOW)/final.gds
layout-spare: layout-lane-spare views-lane-spare layout-top-spare

# PATH GROUPS, CLOCK GATES AND CLOCK GROUPS
# As for the revision, with the spare gates among the gates.
groups-lane-spare: $(LANE_SPARE_FLOW)/final.odb $(call stamp,$(G125_FLOW_DIR)/groups.tcl)
	@$(call groups,$(lane_spare_env),lane,$(LANE_SPARE_FLOW),4_place 6_global_route final,$(LANE_SDC),$(LANE_LP_SHIFT_SDC))

groups-top-spare: $(TOP_SPARE_FLOW)/final.odb $(call stamp,$(G125_FLOW_DIR)/groups.tcl)
	@$(call groups,$(top_spare_env),top,$(TOP_SPARE_FLOW),4_place 6_global_route 6_route final,$(TOP_SDC),$(TOP_SHIFT_SDC))

groups-spare: groups-lane-spare groups-top-spare

gates-lane-spare: $(LANE_SPARE_FLOW)/final.odb $(call stamp,flow/lp/gates.tcl)
	@$(call gates,$(lane_spare_env),lane,$(LANE_SPARE_FLOW),6_global_route final,$(LANE_SDC),$(LANE_LP_SHIFT_SDC))

gates-top-spare: $(TOP_SPARE_FLOW)/final.odb $(call stamp,flow/lp/gates.tcl)
	@$(call gates,$(top_spare_env),top,$(TOP_SPARE_FLOW),6_global_route final,$(TOP_SDC),$(TOP_SHIFT_SDC))

gates-spare: gates-lane-spare gates-top-spare

clock-groups-spare: $(TOP_SPARE_FLOW)/final.odb $(call stamp,flow/lp/clock_groups.tcl)
	@$(top_spare_env) CORNERS="slow fast" REPORT=$(TOP_SPARE_FLOW)/reports/clock_groups.txt $(PNR) -exit flow/lp/clock_groups.tcl \
	  > $(TOP_SPARE_FLOW)/logs/clock_groups.log 2>&1 || { tail -20 $(TOP_SPARE_FLOW)/logs/clock_groups.log; exit 1; }
	@cat $(TOP_SPARE_FLOW)/reports/clock_groups.txt

# FLOORPLAN CHECKS
# The floorplan's utilisation counts the logic, and the check reports the spares on top of it.
# The lane's utilisation is a listed miss of the base, its row floorplan_spare in signoff/pending.
SPARE_PENDING_KEY := floorplan_spare

check-floorplan-lane-spare: $(LANE_SPARE_FLOW)/4_place.odb
	PENDING_KEY=$(SPARE_PENDING_KEY) UTILISATION_TOLERANCE=0.01 $(call check_floorplan,lane,$(LANE_SPARE_LOGIC)/1_floorplan.def,$(LANE_SPARE_FLOW)/4_place.def,flow/lane/settings.tcl,)

check-floorplan-top-spare: $(TOP_SPARE_FLOW)/4_place.odb
	$(call check_floorplan,top,$(TOP_SPARE_LOGIC)/1_floorplan.def,$(TOP_SPARE_FLOW)/4_place.def,flow/top/settings.tcl,$(LANE_SPARE_LEF))

check-floorplan-spare: check-floorplan-lane-spare check-floorplan-top-spare

# EARLY CHECKS
early-lane-spare: $(LANE_SPARE_FLOW)/4_place.def $(SPARE_DESIGN)
	signoff run signoff/spare/dsc_lane.toml -j $(SIGNOFF_JOBS) --early $< --out $(BUILD)/signoff/early/dsc_lane_spare

early-top-spare: $(TOP_SPARE_FLOW)/4_place.def $(SPARE_DESIGN) views-lane-spare
	signoff run signoff/spare/dsc_top.toml -j $(SIGNOFF_JOBS) --early $< --out $(BUILD)/signoff/early/dsc_top_spare

# PICTURES
# The routed layouts with the spare clusters' cells marked.
$(LANE_SPARE_FLOW)/routed.png: $(LANE_SPARE_FLOW)/final.def $(call stamp,flow/picture.tcl)
	PICTURE_MARK='spare_c*' $(call picture,$<,640,,$(LANE_SPARE_FLOW)/logs/picture_routed.log)

$(TOP_SPARE_FLOW)/routed.png: $(TOP_SPARE_FLOW)/final.def $(LANE_SPARE_LEF) $(call stamp,flow/picture.tcl)
	PICTURE_MARK='spare_c*' $(call picture,$<,960,$(LANE_SPARE_LEF),$(TOP_SPARE_FLOW)/logs/picture_routed.log)

picture-spare: $(LANE_SPARE_FLOW)/routed.png $(TOP_SPARE_FLOW)/routed.png

# POWER
# As for the revision: the lane's power run takes LVS along, and the top's reads its report.
LANE_SPARE_POWER := $(BUILD)/signoff/power/dsc_lane_spare

power-lane-spare: layout-lane-spare $(SPARE_DESIGN)
	signoff run signoff/spare/dsc_lane.toml -j $(SIGNOFF_JOBS) --only power,ir,lvs --out $(LANE_SPARE_POWER)

power-top-spare: layout-top-spare views-lane-spare power-lane-spare
	signoff run signoff/spare/dsc_top.toml -j $(SIGNOFF_JOBS) --only power,ir -D lane_report=$(LANE_SPARE_POWER)/report.json \
	  --out $(BUILD)/signoff/power/dsc_top_spare

# SIMULATION CHECKS
# The reset X check on the revision's RTL and the base's routed netlists, and the scan shift
# through every chain, the spare flops included: a chain's length is the spare stage's where
# that stage lengthened it.
xprop-spare: $(LP_DESIGN) $(LANE_SPARE_FLOW)/final.v $(TOP_SPARE_FLOW)/final.v
	@$(MAKE) --no-print-directory xprop-top XPROP_RTL="$(SYNTH_RTL_dsc_top_lp)" \
	  XPROP_TOP_NETLIST=$(TOP_SPARE_FLOW)/final.v XPROP_LANE_NETLIST=$(LANE_SPARE_FLOW)/final.v XPROP_BUILD=$(TEST_BUILD)/xprop_spare

scan-shift-spare: $(LANE_SPARE_FLOW)/final.v $(TOP_SPARE_FLOW)/final.v
	@$(MAKE) --no-print-directory scan-shift \
	  LANE_CHAIN_LOG="$(LANE_SPARE_LOGIC)/logs/4_place.log $(LANE_SPARE_FLOW)/logs/4_spares.log" \
	  TOP_CHAIN_LOGS="$(TOP_SPARE_LOGIC)/logs/4_place.log $(TOP_SPARE_FLOW)/logs/4_spares.log" \
	  LANE_SCAN_NETLIST=$(LANE_SPARE_FLOW)/final.v TOP_SCAN_NETLIST=$(TOP_SPARE_FLOW)/final.v \
	  SCAN_BUILD=$(TEST_BUILD)/scan_spare

# PROJECT CHECKS
# The released levels' target checks on the base's layouts and sign-off runs, then its
# floorplan check, scan shift, reset X check and spare report.
LANE_SPARE_SIGNOFF := $(BUILD)/signoff/dsc_lane_spare
TOP_SPARE_SIGNOFF := $(BUILD)/signoff/dsc_top_spare

spare-checks:
	@status=0; \
	$(MAKE) --no-print-directory check-targets LANE_SIGNOFF=$(LANE_SPARE_SIGNOFF) TOP_SIGNOFF=$(TOP_SPARE_SIGNOFF) \
	  CHECK_LANE_FLOW=$(LANE_SPARE_FLOW) CHECK_TOP_FLOW=$(TOP_SPARE_FLOW) FLOORPLAN_DATABASE_lane=$(LANE_SPARE_LOGIC)/1_floorplan.odb \
	  CHECKS_BUILD=$(CHECKS_BUILD)/spare PENDING_KEY=$(SPARE_PENDING_KEY) || status=1; \
	$(MAKE) --no-print-directory check-floorplan-spare || status=1; \
	$(MAKE) --no-print-directory scan-shift-spare || status=1; \
	$(MAKE) --no-print-directory xprop-spare || status=1; \
	$(MAKE) --no-print-directory spares || status=1; \
	exit $$status

# SPARE REPORT AND METAL-ONLY STAGE
include flow/spare/report.mk
include flow/metal.mk
