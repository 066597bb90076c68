# SIMULATION TESTS
.PHONY: scan-shift scan-shift-lane scan-shift-top xprop-top test-scan-shift test-xprop duty-table full-rate \
	test-full-rate

TEST_BUILD := $(BUILD)/tests
comma := ,
SCAN_BUILD := $(TEST_BUILD)/scan
XPROP_BUILD := $(TEST_BUILD)/xprop
LANE_FLOW ?= $(BUILD)/flow/dsc_lane
TOP_FLOW ?= $(BUILD)/flow/dsc_top

CELL_MODELS := tests/scan/cells.f
SCAN_BENCH := tests/scan/scan_shift_tb.sv
CORRUPT_CHAIN := tests/scan/corrupt_chain.py
XPROP_BENCH := tests/xprop/xprop_tb.sv
XPROP_RTL := $(call design_files,design.json)

LANE_SCAN_NETLIST := $(LANE_FLOW)/final.v
# The top's placed netlist stands in until its routed one exists.
TOP_SCAN_NETLIST ?= $(firstword $(wildcard $(TOP_FLOW)/final.v) $(TOP_FLOW)/4_place.v)

# expect_failure CASE, MESSAGE, LOG, RUN: passes only when RUN fails with MESSAGE in LOG.
expect_failure = if $(4); then echo "FAIL $(1): the check passed it"; exit 1; \
	elif ! grep -q "$(2)" $(3); then echo "FAIL $(1): failed, but without '$(2)'"; tail -20 $(3); exit 1; \
	else echo "ok   $(1): $$(grep -m1 -o "$(2).*" $(3))"; fi

# run_or_show LOG, RUN: on a failure the end of LOG is shown.
run_or_show = $(2) || { tail -30 $(1); exit 1; }

# SCAN SHIFT
# The expected length of each chain is what the stitching step reported at placement, or the
# ECO stage where it lengthened a chain: of the logs given, the last one to name a chain
# counts. The top's chains 0 to 15 are the lanes' four chains, once for each lane.
stitched_lengths = awk -v first="$(2)" '/^scan: chain / { count = split(first, base, " "); \
	for (i = 1; i <= count; i++) chain_length[$$3 + base[i]] = $$5 } \
	END { for (chain in chain_length) printf "+length%d=%d ", chain, chain_length[chain] }' $(1)
LANE_CHAIN_LOG ?= $(LANE_FLOW)/logs/4_place.log
TOP_CHAIN_LOGS ?= $(TOP_FLOW)/logs/4_place.log
LANE_LENGTHS = $(call stitched_lengths,$(LANE_CHAIN_LOG),0)
TOP_LENGTHS = $(call stitched_lengths,$(LANE_CHAIN_LOG),0 4 8 12); \
	$(call stitched_lengths,$(TOP_CHAIN_LOGS),0)

# A grade's clk_core period, given as CORE_PERIOD_NS, replaces the benches' default.
CORE_PERIOD_NS ?=
bench_period = $(if $(CORE_PERIOD_NS),CORE_PERIOD=$(CORE_PERIOD_NS))

# scan_shift LOG, NETLISTS, TOP LEVEL, CHAINS, LENGTHS COMMAND
scan_shift = mkdir -p $(SCAN_BUILD) && lengths="$$($(5))" && \
	{ [ $$(echo $$lengths | wc -w) -eq $(4) ] || { echo "no $(4) chain lengths in the stitching logs"; exit 1; }; } && \
	$(call gate_sim_run,scan_shift_tb,$(CELL_MODELS),$(2) $(SCAN_BENCH),TOP_LEVEL=$(3) $(bench_period),$$lengths,$(1))

scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane: $(LANE_SCAN_NETLIST) $(SCAN_BENCH) $(CELL_MODELS)
	@$(call run_or_show,$(SCAN_BUILD)/lane.log,$(call scan_shift,$(SCAN_BUILD)/lane.log,$<,0,4,$(LANE_LENGTHS)))
	@grep -h "^chain\|SCAN PASS" $(SCAN_BUILD)/lane.log

scan-shift-top: $(TOP_SCAN_NETLIST) $(LANE_SCAN_NETLIST) $(SCAN_BENCH) $(CELL_MODELS)
	@echo "top netlist $(TOP_SCAN_NETLIST)"
	@$(call run_or_show,$(SCAN_BUILD)/top.log,$(call scan_shift,$(SCAN_BUILD)/top.log,$(TOP_SCAN_NETLIST) $(LANE_SCAN_NETLIST),1,20,$(TOP_LENGTHS)))
	@grep -h "^chain\|SCAN PASS" $(SCAN_BUILD)/top.log

# Each copy breaks one chain: a scan input left open, or a flop taken out of its chain.
$(SCAN_BUILD)/lane_cut.v: $(LANE_SCAN_NETLIST) $(CORRUPT_CHAIN)
	@mkdir -p $(@D)
	python3 $(CORRUPT_CHAIN) cut $< > $@

$(SCAN_BUILD)/lane_skip.v: $(LANE_SCAN_NETLIST) $(CORRUPT_CHAIN)
	@mkdir -p $(@D)
	python3 $(CORRUPT_CHAIN) skip $< > $@

$(SCAN_BUILD)/top_cut.v: $(TOP_SCAN_NETLIST) $(CORRUPT_CHAIN)
	@mkdir -p $(@D)
	python3 $(CORRUPT_CHAIN) cut $< > $@

test-scan-shift: $(SCAN_BUILD)/lane_cut.v $(SCAN_BUILD)/lane_skip.v $(SCAN_BUILD)/top_cut.v $(LANE_SCAN_NETLIST) $(SCAN_BENCH) $(CELL_MODELS)
	@$(call expect_failure,lane_cut,SCAN FAIL chain [0-9]*: scan_out is x,$(SCAN_BUILD)/lane_cut.log,\
	  $(call scan_shift,$(SCAN_BUILD)/lane_cut.log,$(SCAN_BUILD)/lane_cut.v,0,4,$(LANE_LENGTHS)))
	@$(call expect_failure,lane_skip,SCAN FAIL chain [0-9]*: [0-9]* flops$(comma) the stitched netlist has,$(SCAN_BUILD)/lane_skip.log,\
	  $(call scan_shift,$(SCAN_BUILD)/lane_skip.log,$(SCAN_BUILD)/lane_skip.v,0,4,$(LANE_LENGTHS)))
	@$(call expect_failure,top_cut,SCAN FAIL chain [0-9]*: scan_out is x,$(SCAN_BUILD)/top_cut.log,\
	  $(call scan_shift,$(SCAN_BUILD)/top_cut.log,$(SCAN_BUILD)/top_cut.v $(LANE_SCAN_NETLIST),1,20,$(TOP_LENGTHS)))

# FOUR-STATE RESET
# The RTL and the top's synthesized netlist, with the lane's synthesized netlist in its four
# instances, each from unknown registers through both resets and each reset alone. Other
# netlists, such as the ECO's routed one, are named by XPROP_TOP_NETLIST and XPROP_LANE_NETLIST.
XPROP_OUTPUTS := west_ready east_valid east_last ahb_readyout ahb_resp

XPROP_TOP_NETLIST ?= $(TOP_SYNTH)
XPROP_LANE_NETLIST ?= $(LANE_SYNTH)

xprop-top: $(XPROP_RTL) $(XPROP_TOP_NETLIST) $(XPROP_LANE_NETLIST) $(XPROP_BENCH) $(CELL_MODELS)
	@mkdir -p $(XPROP_BUILD)
	@$(call run_or_show,$(XPROP_BUILD)/rtl.log,$(call sim_run,xprop_tb,$(CELL_MODELS),$(XPROP_RTL) $(XPROP_BENCH),$(bench_period),,$(XPROP_BUILD)/rtl.log))
	@grep -h "checked from\|west_ready all\|samples\|XPROP PASS" $(XPROP_BUILD)/rtl.log | sed 's/^/rtl: /'
	@$(call run_or_show,$(XPROP_BUILD)/synth.log,$(call gate_sim_run,xprop_tb,$(CELL_MODELS),$(XPROP_TOP_NETLIST) $(XPROP_LANE_NETLIST) $(XPROP_BENCH),$(bench_period),,$(XPROP_BUILD)/synth.log))
	@grep -h "checked from\|west_ready all\|samples\|XPROP PASS" $(XPROP_BUILD)/synth.log | sed 's/^/netlist: /'

# Each listed output in turn is forced unknown for a few cycles of the RTL run.
test-xprop: $(XPROP_RTL) $(XPROP_BENCH) $(CELL_MODELS)
	@mkdir -p $(XPROP_BUILD)
	@$(foreach output,$(XPROP_OUTPUTS),$(call expect_failure,force_$(output),XPROP FAIL $(output)[^ ]* is x,$(XPROP_BUILD)/force_$(output).log,\
	  $(call sim_run,xprop_tb,$(CELL_MODELS),$(XPROP_RTL) $(XPROP_BENCH),,+force_x=$(output),$(XPROP_BUILD)/force_$(output).log));)

# POWER DUTY
# The enable duty of every register group on the bench's workload, measured on release 1.2's
# RTL with the monitor bound into the lanes and the top, and weighed against release 1.3's
# routed netlists and sign-off power reports, so the 115.2 MHz sign-off must have run.
DUTY_BUILD := $(TEST_BUILD)/duty
DUTY_SOURCES = $(ECO_SRC)/tb/dsc_sram_check.sv $(SYNTH_RTL_dsc_top_eco) $(ECO_SRC)/tb/dsc_model.sv $(ECO_SRC)/tb/dsc_tb.sv tests/power/duty.sv
DUTY_TABLE = python3 tests/power/duty_table.py --duty $(DUTY_BUILD)/workload.log

duty-table: $(ECO_DESIGN) tests/power/duty.sv tests/power/duty_table.py $(CELL_MODELS)
	@mkdir -p $(DUTY_BUILD)
	@$(call run_or_show,$(DUTY_BUILD)/workload.log,$(call sim_run,dsc_tb,$(CELL_MODELS),$(DUTY_SOURCES),,+test=workload +period_ns=8.68,$(DUTY_BUILD)/workload.log))
	@grep -q "BENCH PASS" $(DUTY_BUILD)/workload.log || { echo "duty: the workload run did not pass"; exit 1; }
	$(DUTY_TABLE) --level lane --scope dsc_tb.dut.u_lane0.u_duty --netlist $(LANE_FLOW)/final.v \
	  --power $(BUILD)/signoff/dsc_lane/power/instances.tsv > $(DUTY_BUILD)/lane.txt
	$(DUTY_TABLE) --level top --scope dsc_tb.dut.u_duty --netlist $(BUILD)/flow/dsc_top_eco/final.v \
	  --power $(BUILD)/signoff/dsc_top_eco/power/instances.tsv > $(DUTY_BUILD)/top.txt
	@for level in lane top; do echo "$$level: $$(tail -n 1 $(DUTY_BUILD)/$$level.txt)"; done

# POWER AT FULL EVENT RATE
# The revision's lane and top with an event on every cycle, estimated from the committed duty
# table and power by part. FULL_RATE_FROM=build reads the revision's whole sign-off reports in
# the build instead, each with its power/instances.tsv.
FULL_RATE = python3 tests/power/full_rate.py --lane-config signoff/lp/dsc_lane.toml --top-config signoff/lp/dsc_top.toml
FULL_RATE_DUTY ?= runs/excerpts/lp_duty.txt
ifeq ($(FULL_RATE_FROM),build)
FULL_RATE_POWER = --lane-report $(BUILD)/signoff/dsc_lane_lp/report.json --top-report $(BUILD)/signoff/dsc_top_lp/report.json
else
FULL_RATE_POWER = --parts runs/excerpts/lp_power_1_5.txt
endif

full-rate: tests/power/full_rate.py tests/power/power_parts.py
	@$(FULL_RATE) $(foreach table,$(FULL_RATE_DUTY),--duty $(table)) $(FULL_RATE_POWER)

# A duty figure cut short, and a power report that is not there.
test-full-rate: tests/power/full_rate.py runs/excerpts/lp_duty.txt runs/excerpts/lp_power_1_5.txt
	@mkdir -p $(TEST_BUILD)/full_rate
	@sed 's/ 63\.1% / 63.% /' runs/excerpts/lp_duty.txt > $(TEST_BUILD)/full_rate/cut_duty.txt
	@$(call expect_failure,cut_duty,not a duty table row,$(TEST_BUILD)/full_rate/cut_duty.log,\
	  $(FULL_RATE) --duty $(TEST_BUILD)/full_rate/cut_duty.txt --parts runs/excerpts/lp_power_1_5.txt > $(TEST_BUILD)/full_rate/cut_duty.log 2>&1)
	@$(call expect_failure,no_report,full_rate: no ,$(TEST_BUILD)/full_rate/no_report.log,\
	  $(FULL_RATE) --duty runs/excerpts/lp_duty.txt --lane-report $(TEST_BUILD)/full_rate/none/report.json \
	  --top-report $(TEST_BUILD)/full_rate/none/report.json > $(TEST_BUILD)/full_rate/no_report.log 2>&1)

# AHB ACCESS AND CORE RESET
# The committed RTL, and two copies of the slave that each put back an asynchronous term into
# its next-state logic, which the bench must catch.
AHB_RESET_BUILD := $(TEST_BUILD)/ahb_reset
AHB_RESET_BENCH := tests/ahb_reset/ahb_reset_tb.sv
AHB_RESET_RTL := $(call design_files,design.json)
AHB_SLAVE_RTL := rtl/top/dsc_ahb_slave.v
AHB_RESET_SUMMARY := core_rst_n fell\|^disturbed\|^refused\|^after release\|^ERROR responses\|changed .* times\|AHB RESET PASS

# ahb_reset_run LOG, RTL FILES
ahb_reset_run = $(call sim_run,ahb_reset_tb,$(CELL_MODELS),$(2) $(AHB_RESET_BENCH),,,$(1))

# spoiled_rtl CASE: the file list with that case's copy of the slave
spoiled_rtl = $(patsubst $(AHB_SLAVE_RTL),$(AHB_RESET_BUILD)/$(1).v,$(AHB_RESET_RTL))

.PHONY: ahb-reset test-ahb-reset

ahb-reset: $(AHB_RESET_RTL) $(AHB_RESET_BENCH) $(CELL_MODELS)
	@mkdir -p $(AHB_RESET_BUILD)
	@$(call run_or_show,$(AHB_RESET_BUILD)/rtl.log,$(call ahb_reset_run,$(AHB_RESET_BUILD)/rtl.log,$(AHB_RESET_RTL)))
	@grep -h "$(AHB_RESET_SUMMARY)" $(AHB_RESET_BUILD)/rtl.log

$(AHB_RESET_BUILD)/core_ready_async.v: $(AHB_SLAVE_RTL)
	@mkdir -p $(@D)
	sed 's/^  assign core_ready = core_up_sync | test_mode;$$/  assign core_ready = core_reset_n | test_mode;/' $< > $@.tmp
	@if cmp -s $< $@.tmp; then echo "$@: the pattern no longer matches the slave"; rm $@.tmp; exit 1; fi
	@mv $@.tmp $@

$(AHB_RESET_BUILD)/acknowledge_core_reset.v: $(AHB_SLAVE_RTL)
	@mkdir -p $(@D)
	sed '/^  ) u_acknowledge_sync ($$/,/^  );$$/s/^    \.rst_n (rst_n),$$/    .rst_n (request_rst_n),/' $< > $@.tmp
	@if cmp -s $< $@.tmp; then echo "$@: the pattern no longer matches the slave"; rm $@.tmp; exit 1; fi
	@mv $@.tmp $@

test-ahb-reset: $(AHB_RESET_BUILD)/core_ready_async.v $(AHB_RESET_BUILD)/acknowledge_core_reset.v \
	$(AHB_RESET_RTL) $(AHB_RESET_BENCH) $(CELL_MODELS)
	@$(call expect_failure,core_ready_async,AHB RESET FAIL core_ready changed,$(AHB_RESET_BUILD)/core_ready_async.log,\
	  $(call ahb_reset_run,$(AHB_RESET_BUILD)/core_ready_async.log,$(call spoiled_rtl,core_ready_async)))
	@$(call expect_failure,acknowledge_core_reset,AHB RESET FAIL acknowledge_sync changed,$(AHB_RESET_BUILD)/acknowledge_core_reset.log,\
	  $(call ahb_reset_run,$(AHB_RESET_BUILD)/acknowledge_core_reset.log,$(call spoiled_rtl,acknowledge_core_reset)))
