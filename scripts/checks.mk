# Project checks

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
CHECKS_DIR ?= $(BUILD)/checks

.PHONY: check-floorplan check-floorplan-selftest check-reset-x check-reset-x-selftest

# Floorplan and scan targets of the placed levels
FLOORPLAN_LEVELS ?= l2s_bank l2s_ctrl l2s_slice
FLOORPLAN_VIEWS ?= $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_l2s_bank) $(MACRO_LEFS_l2s_ctrl)
check_floorplan = python3 scripts/check_floorplan.py --build $(BUILD) --config flow/config --lef $(FLOORPLAN_VIEWS)

check-floorplan:
	$(check_floorplan) -- $(FLOORPLAN_LEVELS)

check-floorplan-selftest:
	$(check_floorplan) --selftest $(CHECKS_DIR)/floorplan -- $(FLOORPLAN_LEVELS)

# Four-state reset check of the slice
# The clock gate wrapper needs the kit's ICG model, which sits in its sequential cell file.
RESET_X_DIR = $(CHECKS_DIR)/reset_x
RESET_X_SEED ?= 1
RESET_X_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
RESET_X_SOURCES = $(sort $(wildcard rtl/models/*.sv)) $(RTL_FILES) tests/reset_x/reset_x_tb.sv

# Run the testbench: $(1) run name, $(2) plusargs
define run_reset_x
	@mkdir -p $(RESET_X_DIR)
	@printf "%s\n" $(RESET_X_SOURCES) "-v $(RESET_X_CELLS)" > $(RESET_X_DIR)/files.f
	@echo "check: reset-x $(1) simulating, log $(RESET_X_DIR)/$(1).log"
	@$(call SIM_FOUR_STATE,$(RESET_X_DIR)/files.f,reset_x_tb,$(RESET_X_SEED)) $(2) > $(RESET_X_DIR)/$(1).log 2>&1; \
	  echo $$? > $(RESET_X_DIR)/$(1).status; \
	  grep -o "reset-x: .*" $(RESET_X_DIR)/$(1).log | sed 's/^/  /'
endef

check-reset-x:
	$(call run_reset_x,run,)
	@status=$$(cat $(RESET_X_DIR)/run.status); verdict=$$(grep -o "reset-x: \(PASS\|FAIL\).*" $(RESET_X_DIR)/run.log | tail -1); \
	figure=$${verdict#reset-x: }; figure=$${figure#PASS, }; figure=$${figure#FAIL, }; \
	if [ "$$status" = 0 ] && [[ "$$verdict" == "reset-x: PASS"* ]]; then \
	  echo "check: reset-x $$figure PASS"; \
	else \
	  echo "check: reset-x $${figure:-no verdict}, simulator exit $$status FAIL"; exit 1; \
	fi

# The same run with both resets held high must find unknown outputs
check-reset-x-selftest:
	$(call run_reset_x,selftest,+reset_off)
	@if grep -q "reset-x: FAIL" $(RESET_X_DIR)/selftest.log; then \
	  echo "check: reset-x selftest, reset never asserted: FAIL as required PASS"; \
	else \
	  echo "check: reset-x selftest, reset never asserted: not caught FAIL"; exit 1; \
	fi
