# RELEASE 1.2 ECO
# The rounding change on the routed top of the committed RTL, in a folder of its own. Its
# stages start from that top's database and never run one of its stages again; the last one
# is the top's own finishing stage (fill, checks and reports).
ECO_FLOW := $(FLOW_BUILD)/dsc_top_eco
eco_env = $(top_env) RESULTS_DIR=$(ECO_FLOW) START_DB=$(TOP_FLOW)/final.odb

.PHONY: layout-eco picture-eco

# The added logic is synthesized as a level of its own, against the arrival and required
# times that the routed top gives its ports.
DELTA_SDC := $(ECO_FLOW)/delta.sdc
DELTA_SYNTH := $(BUILD)/synth/dsc_rounding_delta/synth.v
SYNTH_RTL_dsc_rounding_delta := flow/top_eco/rounding_delta.v
SYNTH_SDC_dsc_rounding_delta := $(DELTA_SDC)
SYNTH_BOXES_dsc_rounding_delta :=
SYNTH_LIBS_dsc_rounding_delta :=
ECO_SCRIPTS := $(FLOW_COMMON) flow/stages.tcl flow/top/settings.tcl flow/top_eco/delta_ports.tcl

$(DELTA_SDC): $(TOP_FLOW)/final.odb $(call stamp,$(TOP_SDC)) $(call stamp,$(ECO_SCRIPTS)) \
		$(call stamp,flow/top_eco/arrivals.tcl)
	$(call run_stage,$(eco_env) DELTA_SDC=$@,flow/top_eco/arrivals.tcl,$(ECO_FLOW)/logs/6_arrivals.log)

$(BUILD)/synth/dsc_rounding_delta/inputs.md5: $(DELTA_SDC)

$(ECO_FLOW)/6_patch.odb: $(TOP_FLOW)/final.odb $(call stamp,$(DELTA_SYNTH)) $(call stamp,$(TOP_SDC)) $(call stamp,$(ECO_SCRIPTS)) \
		$(call stamp,flow/top_eco/patch.tcl)
	$(call run_stage,$(eco_env) DELTA_NETLIST=$(DELTA_SYNTH),flow/top_eco/patch.tcl,$(ECO_FLOW)/logs/6_patch.log)

$(ECO_FLOW)/7_eco.odb: $(ECO_FLOW)/6_patch.odb $(call stamp,$(TOP_SHIFT_SDC)) $(call stamp,flow/top_eco/repair.tcl)
	$(call run_stage,$(eco_env),flow/top_eco/repair.tcl,$(ECO_FLOW)/logs/7_eco.log)

$(ECO_FLOW)/final.odb: $(ECO_FLOW)/7_eco.odb $(call stamp,flow/top/finish.tcl)
	$(call run_stage,$(eco_env),flow/top/finish.tcl,$(ECO_FLOW)/logs/8_finish.log)

$(ECO_FLOW)/final.def $(ECO_FLOW)/final.v: $(ECO_FLOW)/final.odb ;

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.def $(LANE_FLOW)/final.gds $(call stamp,flow/gds.py)
	$(PYTHON_EXE) flow/gds.py --def $< --top dsc_top --map $(PLATFORM_DIR)/sg13g2.map --out $@ \
	  $(foreach lef,$(TOP_LEFS),--lef $(lef)) $(foreach gds,$(TOP_GDS_CELLS),--gds $(gds)) \
	  > $(ECO_FLOW)/logs/9_gds.log 2>&1 || { tail -20 $(ECO_FLOW)/logs/9_gds.log; rm -f $@; exit 1; }
	tail -1 $(ECO_FLOW)/logs/9_gds.log

layout-eco: $(ECO_FLOW)/final.def $(ECO_FLOW)/final.gds $(ECO_SYNTH)

# The ECO's new cells, highlighted in a close-up of the routed top.
$(ECO_FLOW)/patch.png: $(ECO_FLOW)/final.def $(LANE_LEF) $(call stamp,flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(ECO_FLOW)/final.def PICTURE_WIDTH=320 \
	  PICTURE_HIGHLIGHT='round_*' BLOCK_LEFS=$(LANE_LEF) PICTURE=$(abspath $@) $(VIEWER) -no_init -exit flow/picture.tcl \
	  > $(ECO_FLOW)/logs/picture.log 2>&1

picture-eco: $(ECO_FLOW)/patch.png
