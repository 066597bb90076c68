# LOW-POWER REVISION
# The revision's stages run the 125 MHz grade's stage scripts through flow/g125, with the
# released constraints: the floorplan comes from release 1.0's layout of each level and the
# via resistances from the technology LEF. A level takes its own clock tree stage from
# flow/lp once that folder has one.
LANE_LP_FLOW := $(FLOW_BUILD)/dsc_lane_lp
TOP_LP_FLOW := $(FLOW_BUILD)/dsc_top_lp
LANE_LP_SHIFT_SDC := constraints/dsc_lane.shift.sdc
LP_LANE_CTS ?= $(or $(wildcard flow/lp/lane/cts.tcl),flow/lane/cts.tcl)
LP_TOP_CTS ?= $(or $(wildcard flow/lp/top/cts.tcl),flow/top/cts.tcl)

.PHONY: place-lane-lp route-lane-lp layout-lane-lp views-lane-lp place-top-lp route-top-lp layout-top-lp layout-lp \
	check-floorplan-lane-lp check-floorplan-top-lp check-floorplan-lp early-lane-lp early-top-lp \
	groups-lp gates-lane-lp gates-top-lp gates-lp groups-lane-lp groups-top-lp picture-lp power-lane-lp power-top-lp \
	xprop-lp scan-shift-lp lp-checks clock-groups-lp

lane_lp_env = FLOW_DIR=$(G125_FLOW_DIR) DESIGN=dsc_lane RESULTS_DIR=$(LANE_LP_FLOW) PLATFORM_DIR=$(PLATFORM_DIR) \
	NETLIST=$(LANE_LP_SYNTH) SDC_FILE=$(LANE_SDC) REFERENCE_DEF=$(LANE_FLOW)/final.def

# LANE
$(LANE_LP_FLOW)/1_floorplan.odb: $(call stamp,$(LANE_LP_SYNTH)) $(call stamp,$(LANE_FLOW)/final.def) \
		$(call stamp,$(LANE_SDC)) $(call stamp,$(G125_COMMON)) \
		$(call stamp,flow/lane/settings.tcl $(G125_FLOW_DIR)/lane/settings.tcl $(G125_FLOW_DIR)/lane/floorplan.tcl)
	$(call run_stage,$(lane_lp_env),$(G125_FLOW_DIR)/lane/floorplan.tcl,$(LANE_LP_FLOW)/logs/1_floorplan.log)

$(LANE_LP_FLOW)/2_scan.odb: $(LANE_LP_FLOW)/1_floorplan.odb $(call stamp,flow/lane/scan.tcl)
	$(call run_stage,$(lane_lp_env),flow/lane/scan.tcl,$(LANE_LP_FLOW)/logs/2_scan.log)

$(LANE_LP_FLOW)/3_pdn.odb: $(LANE_LP_FLOW)/2_scan.odb $(call stamp,flow/lane/pdn.tcl)
	$(call run_stage,$(lane_lp_env),flow/lane/pdn.tcl,$(LANE_LP_FLOW)/logs/3_pdn.log)

$(LANE_LP_FLOW)/4_place.odb: $(LANE_LP_FLOW)/3_pdn.odb $(call stamp,flow/lane/place.tcl)
	$(call run_stage,$(lane_lp_env),flow/lane/place.tcl,$(LANE_LP_FLOW)/logs/4_place.log)

$(LANE_LP_FLOW)/4_place.def $(LANE_LP_FLOW)/4_place.v: $(LANE_LP_FLOW)/4_place.odb ;

$(LANE_LP_FLOW)/5_cts.odb: $(LANE_LP_FLOW)/4_place.odb $(call stamp,$(LANE_SDC)) $(call stamp,$(LP_LANE_CTS))
	$(call run_stage,$(lane_lp_env),$(LP_LANE_CTS),$(LANE_LP_FLOW)/logs/5_cts.log)

$(LANE_LP_FLOW)/6_global_route.odb: $(LANE_LP_FLOW)/5_cts.odb $(call stamp,$(G125_FLOW_DIR)/lane/global_route.tcl)
	$(call run_stage,$(lane_lp_env),$(G125_FLOW_DIR)/lane/global_route.tcl,$(LANE_LP_FLOW)/logs/6_global_route.log)

$(LANE_LP_FLOW)/6_global_route.def: $(LANE_LP_FLOW)/6_global_route.odb ;

$(LANE_LP_FLOW)/6_route.odb: $(LANE_LP_FLOW)/6_global_route.odb $(call stamp,$(G125_FLOW_DIR)/lane/route.tcl)
	$(call run_stage,$(lane_lp_env) FINE_CLOCK_PADS=1,$(G125_FLOW_DIR)/lane/route.tcl,$(LANE_LP_FLOW)/logs/6_route.log)

$(LANE_LP_FLOW)/7_eco.odb: $(LANE_LP_FLOW)/6_route.odb $(call stamp,flow/lane/eco.tcl)
	$(call run_stage,$(lane_lp_env),flow/lane/eco.tcl,$(LANE_LP_FLOW)/logs/7_eco.log)

$(LANE_LP_FLOW)/final.odb: $(LANE_LP_FLOW)/7_eco.odb $(call stamp,flow/lane/finish.tcl)
	$(call run_stage,$(lane_lp_env),flow/lane/finish.tcl,$(LANE_LP_FLOW)/logs/8_finish.log)

$(LANE_LP_FLOW)/final.def $(LANE_LP_FLOW)/final.v: $(LANE_LP_FLOW)/final.odb ;

$(LANE_LP_FLOW)/final.gds: $(LANE_LP_FLOW)/final.def $(call stamp,flow/gds.py)
	$(PYTHON_EXE) flow/gds.py --def $< --top dsc_lane --map $(PLATFORM_DIR)/sg13g2.map --out $@ \
	  $(foreach lef,$(LANE_LEFS),--lef $(lef)) $(foreach gds,$(LANE_GDS_CELLS),--gds $(gds)) \
	  > $(LANE_LP_FLOW)/logs/9_gds.log 2>&1 || { tail -20 $(LANE_LP_FLOW)/logs/9_gds.log; rm -f $@; exit 1; }
	tail -1 $(LANE_LP_FLOW)/logs/9_gds.log

# VIEWS
# One corner a session, from the grade's extraction with the technology LEF's via resistances.
LANE_LP_SPEF_slow := $(LANE_LP_FLOW)/parasitics/$(spef_name_slow).spef
LANE_LP_SPEF_typ := $(LANE_LP_FLOW)/parasitics/$(spef_name_typ).spef
LANE_LP_SPEF_fast := $(LANE_LP_FLOW)/parasitics/$(spef_name_fast).spef

$(LANE_LP_SPEF_typ): $(LANE_LP_FLOW)/final.odb $(call stamp,flow/spef.tcl)
	$(call run_stage,$(lane_lp_env) CORNERS=slow SPEF_DIR=$(@D),flow/spef.tcl,$(LANE_LP_FLOW)/logs/spef.log)

$(LANE_LP_SPEF_slow) $(LANE_LP_SPEF_fast): $(LANE_LP_SPEF_typ) ;

LANE_LP_LEF := $(LANE_LP_FLOW)/views/dsc_lane.lef
LANE_LP_SLOW_LIB := $(LANE_LP_FLOW)/views/dsc_lane_slow.lib
LANE_LP_TYP_LIB := $(LANE_LP_FLOW)/views/dsc_lane_typ.lib
LANE_LP_FAST_LIB := $(LANE_LP_FLOW)/views/dsc_lane_fast.lib

$(LANE_LP_SLOW_LIB): $(LANE_LP_FLOW)/final.odb $(LANE_LP_SPEF_slow) $(call stamp,flow/lane/views.tcl)
	$(call run_stage,$(lane_lp_env) CORNERS=slow SPEF=$(LANE_LP_SPEF_slow) WRITE_LEF=1,flow/lane/views.tcl,$(LANE_LP_FLOW)/logs/views_slow.log)

$(LANE_LP_LEF): $(LANE_LP_SLOW_LIB) ;

$(LANE_LP_TYP_LIB): $(LANE_LP_FLOW)/final.odb $(LANE_LP_SPEF_typ) $(call stamp,flow/lane/views.tcl)
	$(call run_stage,$(lane_lp_env) CORNERS=typ SPEF=$(LANE_LP_SPEF_typ),flow/lane/views.tcl,$(LANE_LP_FLOW)/logs/views_typ.log)

$(LANE_LP_FAST_LIB): $(LANE_LP_FLOW)/final.odb $(LANE_LP_SPEF_fast) $(call stamp,flow/lane/views.tcl)
	$(call run_stage,$(lane_lp_env) CORNERS=fast SPEF=$(LANE_LP_SPEF_fast),flow/lane/views.tcl,$(LANE_LP_FLOW)/logs/views_fast.log)

place-lane-lp: $(LANE_LP_FLOW)/4_place.odb
route-lane-lp: $(LANE_LP_FLOW)/6_global_route.odb
layout-lane-lp: $(LANE_LP_FLOW)/final.def $(LANE_LP_FLOW)/final.gds
views-lane-lp: $(LANE_LP_LEF) $(LANE_LP_SLOW_LIB) $(LANE_LP_TYP_LIB) $(LANE_LP_FAST_LIB)

# TOP
top_lp_env = FLOW_DIR=$(G125_FLOW_DIR) DESIGN=dsc_top RESULTS_DIR=$(TOP_LP_FLOW) PLATFORM_DIR=$(PLATFORM_DIR) \
	NETLIST=$(TOP_LP_SYNTH) SDC_FILE=$(TOP_SDC) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) BLOCK_LEFS=$(LANE_LP_LEF) \
	BLOCK_LIBS_SLOW=$(LANE_LP_SLOW_LIB) BLOCK_LIBS_FAST=$(LANE_LP_FAST_LIB) ROUTER_SETTINGS=$(ROUTER_SETTINGS) \
	REFERENCE_DEF=$(TOP_FLOW)/final.def

$(TOP_LP_FLOW)/1_floorplan.odb: $(call stamp,$(TOP_LP_SYNTH)) $(call stamp,$(TOP_FLOW)/final.def) \
		$(LANE_LP_LEF) $(LANE_LP_SLOW_LIB) $(LANE_LP_FAST_LIB) $(call stamp,$(TOP_SDC)) $(call stamp,$(G125_COMMON)) \
		$(call stamp,flow/top/settings.tcl $(G125_FLOW_DIR)/top/settings.tcl $(G125_FLOW_DIR)/top/floorplan.tcl)
	$(call run_stage,$(top_lp_env),$(G125_FLOW_DIR)/top/floorplan.tcl,$(TOP_LP_FLOW)/logs/1_floorplan.log)

$(TOP_LP_FLOW)/2_scan.odb: $(TOP_LP_FLOW)/1_floorplan.odb $(call stamp,flow/top/scan.tcl)
	$(call run_stage,$(top_lp_env),flow/top/scan.tcl,$(TOP_LP_FLOW)/logs/2_scan.log)

$(TOP_LP_FLOW)/3_pdn.odb: $(TOP_LP_FLOW)/2_scan.odb $(call stamp,flow/top/pdn.tcl)
	$(call run_stage,$(top_lp_env),flow/top/pdn.tcl,$(TOP_LP_FLOW)/logs/3_pdn.log)

$(TOP_LP_FLOW)/4_place.odb: $(TOP_LP_FLOW)/3_pdn.odb $(call stamp,flow/top/place.tcl) $(call stamp,$(ROUTER_SETTINGS))
	$(call run_stage,$(top_lp_env),flow/top/place.tcl,$(TOP_LP_FLOW)/logs/4_place.log)

$(TOP_LP_FLOW)/4_place.def $(TOP_LP_FLOW)/4_place.v: $(TOP_LP_FLOW)/4_place.odb ;

$(TOP_LP_FLOW)/5_cts.odb: $(TOP_LP_FLOW)/4_place.odb $(call stamp,$(TOP_SDC)) $(call stamp,$(LP_TOP_CTS))
	$(call run_stage,$(top_lp_env),$(LP_TOP_CTS),$(TOP_LP_FLOW)/logs/5_cts.log)

$(TOP_LP_FLOW)/6_global_route.odb: $(TOP_LP_FLOW)/5_cts.odb $(call stamp,$(G125_FLOW_DIR)/top/global_route.tcl)
	$(call run_stage,$(top_lp_env),$(G125_FLOW_DIR)/top/global_route.tcl,$(TOP_LP_FLOW)/logs/6_global_route.log)

$(TOP_LP_FLOW)/6_global_route.def: $(TOP_LP_FLOW)/6_global_route.odb ;

$(TOP_LP_FLOW)/6_route.odb: $(TOP_LP_FLOW)/6_global_route.odb $(call stamp,$(G125_FLOW_DIR)/top/route.tcl)
	$(call run_stage,$(top_lp_env) FINE_CLOCK_PADS=1,$(G125_FLOW_DIR)/top/route.tcl,$(TOP_LP_FLOW)/logs/6_route.log)

$(TOP_LP_FLOW)/7_eco.odb: $(TOP_LP_FLOW)/6_route.odb $(call stamp,$(TOP_SHIFT_SDC)) $(call stamp,flow/top/eco.tcl)
	$(call run_stage,$(top_lp_env) FINE_CLOCK_PADS=1,flow/top/eco.tcl,$(TOP_LP_FLOW)/logs/7_eco.log)

$(TOP_LP_FLOW)/final.odb: $(TOP_LP_FLOW)/7_eco.odb $(call stamp,flow/top/finish.tcl)
	$(call run_stage,$(top_lp_env),flow/top/finish.tcl,$(TOP_LP_FLOW)/logs/8_finish.log)

$(TOP_LP_FLOW)/final.def $(TOP_LP_FLOW)/final.v: $(TOP_LP_FLOW)/final.odb ;

$(TOP_LP_FLOW)/final.gds: $(TOP_LP_FLOW)/final.def $(LANE_LP_FLOW)/final.gds $(call stamp,flow/gds.py)
	$(PYTHON_EXE) flow/gds.py --def $< --top dsc_top --map $(PLATFORM_DIR)/sg13g2.map --out $@ \
	  $(foreach lef,$(LANE_LEFS) $(LANE_LP_LEF),--lef $(lef)) $(foreach gds,$(LANE_GDS_CELLS) $(LANE_LP_FLOW)/final.gds,--gds $(gds)) \
	  > $(TOP_LP_FLOW)/logs/9_gds.log 2>&1 || { tail -20 $(TOP_LP_FLOW)/logs/9_gds.log; rm -f $@; exit 1; }
	tail -1 $(TOP_LP_FLOW)/logs/9_gds.log

place-top-lp: $(TOP_LP_FLOW)/4_place.odb
route-top-lp: $(TOP_LP_FLOW)/6_global_route.odb
layout-top-lp: $(TOP_LP_FLOW)/final.def $(TOP_LP_FLOW)/final.gds
layout-lp: layout-lane-lp views-lane-lp layout-top-lp

# PATH GROUPS
groups-lane-lp: $(LANE_LP_FLOW)/final.odb $(call stamp,$(G125_FLOW_DIR)/groups.tcl)
	@$(call groups,$(lane_lp_env),lane,$(LANE_LP_FLOW),4_place 6_global_route final,$(LANE_SDC),$(LANE_LP_SHIFT_SDC))

groups-top-lp: $(TOP_LP_FLOW)/final.odb $(call stamp,$(G125_FLOW_DIR)/groups.tcl)
	@$(call groups,$(top_lp_env),top,$(TOP_LP_FLOW),4_place 6_global_route 6_route final,$(TOP_SDC),$(TOP_SHIFT_SDC))

groups-lp: groups-lane-lp groups-top-lp

# CLOCK GATES
# Each gate's enable path, gating slack, lead and subtree, after global route and routed,
# in both modes at the slow and fast corners. One session each.
# gates ENVIRONMENT, LEVEL, FOLDER, STAGES, FUNCTIONAL SDC, SHIFT SDC
gates = for stage in $(4); do for mode in func shift; do for corner in slow fast; do \
	  sdc=$(5); [ $$mode = shift ] && sdc=$(6); \
	  $(1) LEVEL=$(2) STAGE=$$stage MODE=$$mode MODE_SDC=$$sdc CORNERS=$$corner \
	    $(PNR) -exit flow/lp/gates.tcl > $(3)/logs/gates_$${stage}_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(3)/logs/gates_$${stage}_$${mode}_$$corner.log; exit 1; }; \
	done; done; done; \
	cat $(foreach stage,$(4),$(foreach mode,func shift,$(foreach corner,slow fast,$(3)/reports/gates_$(stage)_$(mode)_$(corner).txt)))

gates-lane-lp: $(LANE_LP_FLOW)/final.odb $(call stamp,flow/lp/gates.tcl)
	@$(call gates,$(lane_lp_env),lane,$(LANE_LP_FLOW),6_global_route final,$(LANE_SDC),$(LANE_LP_SHIFT_SDC))

gates-top-lp: $(TOP_LP_FLOW)/final.odb $(call stamp,flow/lp/gates.tcl)
	@$(call gates,$(top_lp_env),top,$(TOP_LP_FLOW),6_global_route final,$(TOP_SDC),$(TOP_SHIFT_SDC))

gates-lp: gates-lane-lp gates-top-lp

# CLOCK GROUPS
# The routed top's register clock arrivals grouped by the gate above them, at slow and fast
# on the flow's extraction.
clock-groups-lp: $(TOP_LP_FLOW)/final.odb $(call stamp,flow/lp/clock_groups.tcl)
	@$(top_lp_env) CORNERS="slow fast" REPORT=$(TOP_LP_FLOW)/reports/clock_groups.txt $(PNR) -exit flow/lp/clock_groups.tcl \
	  > $(TOP_LP_FLOW)/logs/clock_groups.log 2>&1 || { tail -20 $(TOP_LP_FLOW)/logs/clock_groups.log; exit 1; }
	@cat $(TOP_LP_FLOW)/reports/clock_groups.txt

# FLOORPLAN CHECKS
# The lane's utilisation is a listed miss of the revision, its row floorplan_lp in signoff/pending.
LP_PENDING_KEY := floorplan_lp

check-floorplan-lane-lp: $(LANE_LP_FLOW)/4_place.odb
	PENDING_KEY=$(LP_PENDING_KEY) UTILISATION_TOLERANCE=0.01 $(call check_floorplan,lane,$(LANE_LP_FLOW)/1_floorplan.def,$(LANE_LP_FLOW)/4_place.def,flow/lane/settings.tcl,)

check-floorplan-top-lp: $(TOP_LP_FLOW)/4_place.odb
	$(call check_floorplan,top,$(TOP_LP_FLOW)/1_floorplan.def,$(TOP_LP_FLOW)/4_place.def,flow/top/settings.tcl,$(LANE_LP_LEF))

check-floorplan-lp: check-floorplan-lane-lp check-floorplan-top-lp

# EARLY CHECKS
early-lane-lp: $(LANE_LP_FLOW)/4_place.def $(LP_DESIGN)
	signoff run signoff/lp/dsc_lane.toml -j $(SIGNOFF_JOBS) --early $< --out $(BUILD)/signoff/early/dsc_lane_lp

early-top-lp: $(TOP_LP_FLOW)/4_place.def $(LP_DESIGN) views-lane-lp
	signoff run signoff/lp/dsc_top.toml -j $(SIGNOFF_JOBS) --early $< --out $(BUILD)/signoff/early/dsc_top_lp

# PICTURES
# After global route and routed.
picture = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(1) PICTURE_WIDTH=$(2) BLOCK_LEFS="$(3)" \
	PICTURE=$(abspath $@) $(VIEWER) -no_init -exit flow/picture.tcl > $(4) 2>&1

$(LANE_LP_FLOW)/global_route.png: $(LANE_LP_FLOW)/6_global_route.def $(call stamp,flow/picture.tcl)
	$(call picture,$<,640,,$(LANE_LP_FLOW)/logs/picture.log)

$(TOP_LP_FLOW)/global_route.png: $(TOP_LP_FLOW)/6_global_route.def $(LANE_LP_LEF) $(call stamp,flow/picture.tcl)
	$(call picture,$<,960,$(LANE_LP_LEF),$(TOP_LP_FLOW)/logs/picture.log)

$(LANE_LP_FLOW)/routed.png: $(LANE_LP_FLOW)/final.def $(call stamp,flow/picture.tcl)
	$(call picture,$<,640,,$(LANE_LP_FLOW)/logs/picture_routed.log)

$(TOP_LP_FLOW)/routed.png: $(TOP_LP_FLOW)/final.def $(LANE_LP_LEF) $(call stamp,flow/picture.tcl)
	$(call picture,$<,960,$(LANE_LP_LEF),$(TOP_LP_FLOW)/logs/picture_routed.log)

picture-lp: $(LANE_LP_FLOW)/global_route.png $(TOP_LP_FLOW)/global_route.png $(LANE_LP_FLOW)/routed.png $(TOP_LP_FLOW)/routed.png

# POWER
# The top counts each lane at the power of the lane's own run, but takes it only from a
# report that has read the lane's GDS, which LVS does and power does not. So the lane's
# power run takes LVS along, and the top's points its lane report there.
LANE_LP_POWER := $(BUILD)/signoff/power/dsc_lane_lp

power-lane-lp: layout-lane-lp $(LP_DESIGN)
	signoff run signoff/lp/dsc_lane.toml -j $(SIGNOFF_JOBS) --only power,ir,lvs --out $(LANE_LP_POWER)

power-top-lp: layout-top-lp views-lane-lp power-lane-lp
	signoff run signoff/lp/dsc_top.toml -j $(SIGNOFF_JOBS) --only power,ir -D lane_report=$(LANE_LP_POWER)/report.json \
	  --out $(BUILD)/signoff/power/dsc_top_lp

# SIMULATION CHECKS
# The reset X check on the revision's RTL and routed netlists, and the scan shift through
# every chain of its routed netlists, with every gate open by scan_en.
xprop-lp: $(LP_DESIGN) $(LANE_LP_FLOW)/final.v $(TOP_LP_FLOW)/final.v
	@$(MAKE) --no-print-directory xprop-top XPROP_RTL="$(SYNTH_RTL_dsc_top_lp)" \
	  XPROP_TOP_NETLIST=$(TOP_LP_FLOW)/final.v XPROP_LANE_NETLIST=$(LANE_LP_FLOW)/final.v XPROP_BUILD=$(TEST_BUILD)/xprop_lp

scan-shift-lp: $(LANE_LP_FLOW)/final.v $(TOP_LP_FLOW)/final.v
	@$(MAKE) --no-print-directory scan-shift \
	  LANE_CHAIN_LOG=$(LANE_LP_FLOW)/logs/4_place.log TOP_CHAIN_LOGS=$(TOP_LP_FLOW)/logs/4_place.log \
	  LANE_SCAN_NETLIST=$(LANE_LP_FLOW)/final.v TOP_SCAN_NETLIST=$(TOP_LP_FLOW)/final.v \
	  SCAN_BUILD=$(TEST_BUILD)/scan_lp

# PROJECT CHECKS
# The released levels' target checks on the revision's layouts and sign-off runs, with the
# released constraints, then its floorplan check, scan shift and reset X check.
LANE_LP_SIGNOFF := $(BUILD)/signoff/dsc_lane_lp
TOP_LP_SIGNOFF := $(BUILD)/signoff/dsc_top_lp

lp-checks:
	@status=0; \
	$(MAKE) --no-print-directory check-targets LANE_SIGNOFF=$(LANE_LP_SIGNOFF) TOP_SIGNOFF=$(TOP_LP_SIGNOFF) \
	  CHECK_LANE_FLOW=$(LANE_LP_FLOW) CHECK_TOP_FLOW=$(TOP_LP_FLOW) CHECKS_BUILD=$(CHECKS_BUILD)/lp \
	  PENDING_KEY=$(LP_PENDING_KEY) || status=1; \
	$(MAKE) --no-print-directory check-floorplan-lp || status=1; \
	$(MAKE) --no-print-directory scan-shift-lp || status=1; \
	$(MAKE) --no-print-directory xprop-lp || status=1; \
	exit $$status
