# COUPLED PARASITICS
# Release 1.3 hands off the lane's and the ECO'd top's parasitics with the couplings of the
# kit's extraction rules, and the 125 MHz grade, the low-power revision and the spare-cell base
# those of their own two levels. They are written under handoff/parasitics of each level, apart from the
# grounded files that the views are timed with, so that the views and the top's layout stay
# as they are.
KIT_RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
COUPLED_CORNERS := typ slow fast
CAPACITANCE_REPORT := $(BUILD)/handoff_capacitance.txt

.PHONY: handoff-spef capacitance-report

coupled_spefs = $(foreach corner,$(COUPLED_CORNERS),$(1)/handoff/parasitics/$(spef_name_$(corner)).spef)

# coupled_spef FLOW, ENVIRONMENT
define coupled_spef
$(1)/handoff/parasitics/$(spef_name_typ).spef: $(1)/final.odb $(call stamp,flow/handoff_spef.tcl) $(call stamp,$(KIT_RCX_RULES))
	$$(call run_stage,$(2) CORNERS=slow SPEF_DIR=$$(@D),flow/handoff_spef.tcl,$(1)/logs/handoff_spef.log)
	grep -h "^spef:" $(1)/logs/handoff_spef.log

$(1)/handoff/parasitics/$(spef_name_slow).spef $(1)/handoff/parasitics/$(spef_name_fast).spef: $(1)/handoff/parasitics/$(spef_name_typ).spef ;
endef

$(eval $(call coupled_spef,$(LANE_FLOW),$$(lane_env)))
$(eval $(call coupled_spef,$(ECO_FLOW),$$(eco_env)))
$(eval $(call coupled_spef,$(LANE_125_FLOW),$$(lane_125_env)))
$(eval $(call coupled_spef,$(TOP_125_FLOW),$$(top_125_env)))

$(eval $(call coupled_spef,$(LANE_LP_FLOW),$$(lane_lp_env)))
$(eval $(call coupled_spef,$(TOP_LP_FLOW),$$(top_lp_env)))

$(eval $(call coupled_spef,$(LANE_SPARE_FLOW),$$(lane_spare_env)))
$(eval $(call coupled_spef,$(TOP_SPARE_FLOW),$$(top_spare_env)))

handoff-spef: $(call coupled_spefs,$(LANE_FLOW)) $(call coupled_spefs,$(ECO_FLOW))

# CAPACITANCE REPORT
# Each file beside sign-off's extraction of the same level and corner. Sign-off's files are
# read from its last run, so the report is written on every call.
capacitance-report: handoff-spef $(call stamp,flow/capacitance.py)
	{ $(PYTHON_EXE) flow/capacitance.py --coupling --label dsc_lane --signoff $(LANE_SIGNOFF)/parasitics \
	    $(call coupled_spefs,$(LANE_FLOW)) && echo && \
	  $(PYTHON_EXE) flow/capacitance.py --coupling --label dsc_top_eco --signoff $(ECO_SIGNOFF)/parasitics \
	    $(call coupled_spefs,$(ECO_FLOW)); } > $(CAPACITANCE_REPORT).new || { rm -f $(CAPACITANCE_REPORT).new; exit 1; }
	mv $(CAPACITANCE_REPORT).new $(CAPACITANCE_REPORT)
	cat $(CAPACITANCE_REPORT)
