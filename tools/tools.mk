# TOOLS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

SYNTH_SCRIPT := tools/synth.tcl
EQUIV_SCRIPT := tools/eqcheck.sh
SYNTH_EFFORT ?= medium
EQUIV_BUDGET_S ?= 3600

# SYNTHESIS
# The command line of one level, whose top is SYNTH_TOP_LEVEL where that is set; it also goes into the level's input stamp, so a changed
# option redoes the level.
synth_command = $(SYNTH) $(SYNTH_SCRIPT) -top $(or $(SYNTH_TOP_$(1)),$(1)) -out $(BUILD)/synth/$(1) \
	-sdc $(SYNTH_SDC_$(1)) -threads $(THREADS) -effort $(SYNTH_EFFORT) \
	$(foreach box,$(SYNTH_BOXES_$(1)),-blackbox $(box)) \
	$(foreach lib,$(SYNTH_LIBS_$(1)),-lib $(lib)) \
	-- $(SYNTH_RTL_$(1))

$(BUILD)/synth/%/synth.v: $(BUILD)/synth/%/inputs.md5
	rm -rf $(@D)/stages $(@D)/hints $(@D)/reports
	$(call synth_command,$*) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(@D)/synth.log
	grep -h "^cells\|^worst slack" $(@D)/reports/results.txt

# EQUIVALENCE
# equiv_command NETLIST, FOLDER: the lane's netlist against the lane's RTL.
# The kit has no flop with a set pin alone, so a register that resets to 1 is stored inverted,
# and the control rule finds no partner of its own for it: the rule is off, which leaves
# glitches on the lane's one clock and its reset to the timing checks.
equiv_command = bash $(EQUIV_SCRIPT) -top dsc_lane -netlist $(1) -hints $(BUILD)/synth/dsc_lane/hints \
	-work $(2) -clock clk_core -control-rule off -threads $(THREADS) -budget $(EQUIV_BUDGET_S) -- $(SYNTH_RTL_dsc_lane)

$(BUILD)/synth/dsc_lane/equiv/passed: $(BUILD)/synth/dsc_lane/synth.v $(SYNTH_RTL_dsc_lane) $(EQUIV_SCRIPT) tools/strip_ports.py
	rm -f $@
	$(call equiv_command,$<,$(@D))
	touch $@

# The layout's make include names LANE_PLACED_NETLIST, so this rule reads it late.
.SECONDEXPANSION:
$(BUILD)/synth/dsc_lane/equiv_placed/passed: $$(LANE_PLACED_NETLIST) $(BUILD)/synth/dsc_lane/synth.v $(SYNTH_RTL_dsc_lane) $(EQUIV_SCRIPT) tools/strip_ports.py
	rm -f $@
	$(call equiv_command,$<,$(@D))
	touch $@

# VERSIONS
.PHONY: tool-versions
tool-versions:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do $$tool --version 2>&1 | head -1; done
