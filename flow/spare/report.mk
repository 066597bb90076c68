# SPARE REPORT
.PHONY: spares test-spares

SPARE_REPORTS := $(BUILD)/spares
SPARE_TESTS := $(BUILD)/tests/spares
SPARE_SPOIL := tests/cases/spares/spoil.tcl

# spare_run LEVEL, DATABASE, STAGE LIST, REPORT: the log goes beside the report.
spare_run = rm -f $(4); SPARE_LEVEL=$(1) SPARE_DB=$(2) SPARE_LIST=$(3) SPARE_PLAN=$(SPARE_PLAN) SPARE_REPORT=$(4) \
	$(PNR) -exit flow/spare/report.tcl > $(basename $(4)).log 2>&1

# spare_show LEVEL, DATABASE, STAGE LIST, REPORT: prints the report, or the end of the log where
# the run left none, and passes only on a report that ends in SPARES PASS.
spare_show = $(call spare_run,$(1),$(2),$(3),$(4)); result=$$?; \
	if [ -f $(4) ]; then cat $(4); else tail -20 $(basename $(4)).log; echo "SPARES FAIL: no report on $(2)"; fi; \
	[ $$result -eq 0 ] && [ "$$(tail -n 1 $(4))" = "SPARES PASS" ]

spares: $(LANE_SPARE_FLOW)/final.odb $(TOP_SPARE_FLOW)/final.odb
	@mkdir -p $(SPARE_REPORTS)
	@status=0; \
	{ $(call spare_show,lane,$(LANE_SPARE_FLOW)/final.odb,$(LANE_SPARE_FLOW)/reports/spares.txt,$(SPARE_REPORTS)/dsc_lane.txt); } || status=1; \
	echo; \
	{ $(call spare_show,top,$(TOP_SPARE_FLOW)/final.odb,$(TOP_SPARE_FLOW)/reports/spares.txt,$(SPARE_REPORTS)/dsc_top.txt); } || status=1; \
	exit $$status

# Spoiled copies of the lane: one cluster taken out, one spare input left open.
test-spares: $(LANE_SPARE_FLOW)/final.odb
	@mkdir -p $(SPARE_TESTS)
	@for case in cluster_removed input_floating; do \
	  SPOIL_CASE=$$case SPOIL_DB=$(LANE_SPARE_FLOW)/final.odb SPOIL_OUT=$(SPARE_TESTS)/$$case.odb \
	    $(PNR) -exit $(SPARE_SPOIL) > $(SPARE_TESTS)/$$case.spoil.log 2>&1 \
	    || { tail -20 $(SPARE_TESTS)/$$case.spoil.log; echo "FAIL $$case: no spoiled copy"; exit 1; }; \
	done
	@$(call expect_failure,cluster_removed,FAIL [0-9]* clusters in the layout against [0-9]* in the plan,$(SPARE_TESTS)/cluster_removed.txt,\
	  $(call spare_run,lane,$(SPARE_TESTS)/cluster_removed.odb,$(LANE_SPARE_FLOW)/reports/spares.txt,$(SPARE_TESTS)/cluster_removed.txt))
	@$(call expect_failure,input_floating,FAIL spare_c03_nand2_1_1/B is on no net,$(SPARE_TESTS)/input_floating.txt,\
	  $(call spare_run,lane,$(SPARE_TESTS)/input_floating.odb,$(LANE_SPARE_FLOW)/reports/spares.txt,$(SPARE_TESTS)/input_floating.txt))
