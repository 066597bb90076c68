# TARGET CHECKS
# The targets that sign-off does not measure, each a short session on the
# built layouts and sign-off's own outputs.
.PHONY: check-targets check-flat-timing check-flat-timing-kit check-clock-targets check-offsets check-hold-buffers \
	check-floorplan-targets check-ir-sum test-check-targets test-check-misses

CHECKS_BUILD := $(BUILD)/checks
CHECK_TCL = $(PNR) -no_init -no_splash -exit
# The router's Tcl has no JSON reader, so the IR sum runs in OpenROAD itself.
JSON_TCL ?= openroad -no_init -no_splash -exit

# INPUTS
LANE_SIGNOFF ?= $(BUILD)/signoff/dsc_lane
TOP_SIGNOFF ?= $(BUILD)/signoff/dsc_top
CHECK_LANE_FLOW ?= $(BUILD)/flow/dsc_lane
CHECK_TOP_FLOW ?= $(BUILD)/flow/dsc_top
CHECK_SDC_DIR ?= constraints
LANE_INSTANCES := u_lane0 u_lane1 u_lane2 u_lane3
LANE_OFFSET_TABLE ?= $(CHECK_LANE_FLOW)/reports/offsets.txt
TOP_OFFSET_TABLE ?= $(CHECK_TOP_FLOW)/reports/offsets.txt
LANE_SIGNOFF_REPORT ?= $(LANE_SIGNOFF)/report.json
TOP_SIGNOFF_REPORT ?= $(TOP_SIGNOFF)/report.json
HOLD_DATABASE_lane ?= $(CHECK_LANE_FLOW)/final.odb
HOLD_DATABASE_top ?= $(CHECK_TOP_FLOW)/final.odb
FLOORPLAN_DATABASE_lane ?= $(CHECK_LANE_FLOW)/1_floorplan.odb
FLOORPLAN_DATABASE_top ?= $(CHECK_TOP_FLOW)/final.odb
HOLD_LEVELS ?= lane top
FLOORPLAN_LEVELS ?= lane top
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
# A form's key of listed misses in signoff/pending (checks/misses.tcl), which the floorplan
# targets read; PENDING_FILE names another list, for the bad cases.
PENDING_KEY ?=
PENDING_FILE ?=

# CELL LIBRARY
# platform: the flow platform's copy of the cell Liberty, which sign-off reads.
# kit: the PDK's own copy, a later revision, which the chip is timed on.
CELL_LIBRARY ?= platform
KIT_CELL_LIB_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
library_suffix = $(if $(filter platform,$(CELL_LIBRARY)),,_$(CELL_LIBRARY))

# TIMING SCOPE
# flat: the top's netlist linked through the lane's, each level with the
# parasitics that sign-off extracted. lane: the lane alone.
TIMING_SCOPE ?= flat
scope_flat = DESIGN=dsc_top BLOCKS="$(LANE_INSTANCES)" SRAMS=14 \
	NETLISTS="$(TOP_SIGNOFF)/layout/final.v $(LANE_SIGNOFF)/layout/final.v" \
	PARASITICS="- $(TOP_SIGNOFF)/parasitics $(foreach lane,$(LANE_INSTANCES),$(lane) $(LANE_SIGNOFF)/parasitics)" \
	OFFSET_TABLES="- $(TOP_OFFSET_TABLE) $(foreach lane,$(LANE_INSTANCES),$(lane) $(LANE_OFFSET_TABLE))"
scope_lane = DESIGN=dsc_lane BLOCKS= SRAMS=3 NETLISTS=$(LANE_SIGNOFF)/layout/final.v \
	PARASITICS="- $(LANE_SIGNOFF)/parasitics" OFFSET_TABLES="- $(LANE_OFFSET_TABLE)"
check_env = PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEFS=$(CHECK_LANE_FLOW)/views/dsc_lane.lef
timing_env = $(check_env) SDC_DIR=$(CHECK_SDC_DIR) CELL_LIBRARY=$(CELL_LIBRARY) KIT_CELL_LIB_DIR=$(KIT_CELL_LIB_DIR) \
	$(scope_$(TIMING_SCOPE))

# run_check NAME, COMMAND
# A check passes only on exit 0 with results and no FAIL among them.
run_check = mkdir -p $(CHECKS_BUILD) && { $(2) > $(CHECKS_BUILD)/$(1).log 2>&1; code=$$?; \
	grep -E '^(cell library|TARGET|not measured|listed misses|Error)' $(CHECKS_BUILD)/$(1).log; \
	[ $$code -eq 0 ] && grep -q '^TARGET' $(CHECKS_BUILD)/$(1).log && ! grep -q ' FAIL$$' $(CHECKS_BUILD)/$(1).log; }

# CHECKS
# Every session runs even when an earlier one fails, so one call shows all misses.
check-flat-timing:
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  $(call run_check,flat_timing_$(TIMING_SCOPE)$(library_suffix)_$${mode}_$$corner,MODE=$$mode CORNERS=$$corner \
	    $(timing_env) $(CHECK_TCL) checks/flat_timing.tcl) || status=1; \
	done; done; exit $$status

check-flat-timing-kit:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-flat-timing CELL_LIBRARY=kit

check-clock-targets:
	@$(call run_check,clock_targets_$(TIMING_SCOPE),MODE=func CORNERS="slow fast" $(timing_env) \
	  $(CHECK_TCL) checks/clock_targets.tcl)

check-offsets:
	@$(call run_check,offsets_$(TIMING_SCOPE),MODE=func CORNERS="slow fast" $(timing_env) \
	  OFFSET_REPORT=$(CHECKS_BUILD)/offsets_$(TIMING_SCOPE).txt $(CHECK_TCL) checks/offsets.tcl)

check-hold-buffers:
	@status=0; for level in $(HOLD_LEVELS); do \
	  case $$level in lane) database=$(HOLD_DATABASE_lane);; top) database=$(HOLD_DATABASE_top);; esac; \
	  $(call run_check,hold_buffers_$$level,LEVEL=$$level DATABASE=$$database $(check_env) \
	    $(CHECK_TCL) checks/hold_buffers.tcl) || status=1; \
	done; exit $$status

# A lane's DEF needs no abstract of the lane, so its floorplan runs before the lane is routed.
check-floorplan-targets:
	@status=0; for level in $(FLOORPLAN_LEVELS); do \
	  case $$level in lane) database=$(FLOORPLAN_DATABASE_lane); lefs=;; \
	    top) database=$(FLOORPLAN_DATABASE_top); lefs=$(CHECK_LANE_FLOW)/views/dsc_lane.lef;; esac; \
	  $(call run_check,floorplan_targets_$$level,LEVEL=$$level DATABASE=$$database BLOCKS="$(LANE_INSTANCES)" PENDING_KEY=$(PENDING_KEY) PENDING_FILE=$(PENDING_FILE) \
	    $(check_env) BLOCK_LEFS="$$lefs" $(CHECK_TCL) checks/floorplan_targets.tcl) || status=1; \
	done; exit $$status

check-ir-sum:
	@$(call run_check,ir_sum,LANE_REPORT=$(LANE_SIGNOFF_REPORT) TOP_REPORT=$(TOP_SIGNOFF_REPORT) \
	  $(JSON_TCL) checks/ir_sum.tcl)

CHECK_TARGETS := check-floorplan-targets check-hold-buffers check-offsets check-clock-targets \
	check-flat-timing check-flat-timing-kit check-ir-sum

check-targets:
	@status=0; for target in $(CHECK_TARGETS); do \
	  echo "== $$target"; $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target || status=1; \
	done; exit $$status

# BAD INPUTS
# Each case under tests/cases/targets/ spoils one input of one check, which must
# then fail with the case's message (an extended regular expression). A case
# may edit a built file with sed; the copy is EDITED with the input's suffix.
TARGET_CASES := $(sort $(wildcard tests/cases/targets/*))

test-check-targets:
	@mkdir -p $(CHECKS_BUILD)/tests
	@for CASE in $(TARGET_CASES); do \
	  name=$$(basename $$CASE); folder=$(CHECKS_BUILD)/tests/$$name; log=$$folder.log; \
	  EDITED=$$folder/edited; EDIT=; EDIT_INPUT=; VARIABLES=; . $$CASE/case.env; \
	  mkdir -p $$folder; \
	  if [ -n "$$EDIT" ]; then \
	    sed -f $$EDIT $$EDIT_INPUT > $$EDITED.$${EDIT_INPUT##*.} || { echo "FAIL $$name: no input to edit"; exit 1; }; \
	  fi; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$TARGET CHECKS_BUILD=$$folder $$VARIABLES > $$log 2>&1; then \
	    echo "FAIL $$name: the check passed it"; exit 1; \
	  elif ! grep -qE "$$EXPECT" $$log; then \
	    echo "FAIL $$name: refused, but without '$$EXPECT'"; exit 1; \
	  else \
	    echo "ok   $$name: $$(grep -m1 -E "$$EXPECT" $$log)"; \
	  fi; \
	done

# The cases of the listed misses need only the lane's floorplan, so CI runs them.
test-check-misses: $(LANE_FLOW)/4_place.odb
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory test-check-targets \
	  TARGET_CASES="$(sort $(wildcard tests/cases/targets/misses_*))"
