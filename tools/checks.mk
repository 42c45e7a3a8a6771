SIMULATOR ?= poppy
PYTHON ?= python3
CHECKS_BUILD ?= build/checks
FLOW_BUILD ?= build/flow
CHECK_VIEWS ?= $(FLOW_BUILD)/views
RESET_X_NETLIST ?= $(CHECK_VIEWS)/galeforce_pce.v
SCAN_NETLIST ?= $(CHECK_VIEWS)/galeforce_pce.v
CHECK_SEED ?= 1
RESET_X_RTL ?= rtl/files.f
RESET_X_MODELS ?= tb/models/*.v
# the RTL's kit cells (clock gates and spare groups), all three flavours
check_clock_gate_model := $(CHECKS_BUILD)/cells/asap7_cells.v
check_netlist_models := tb/models/*.v $(CHECKS_BUILD)/cells/asap7_cells.v

.PHONY: check-reset-x check-reset-x-rtl check-reset-x-netlist check-scan selftest-reset-x selftest-scan

check-reset-x: check-reset-x-rtl check-reset-x-netlist

# four-state reset run: log, design files, options
define reset_x
mkdir -p $(dir $(1)); \
	$(SIMULATOR) sim tests/reset_xcheck_tb.sv $(2) --top reset_xcheck_tb --seed $(CHECK_SEED) +period_ns=$(CORE_PERIOD_NS) $(3) > $(1) 2>&1; \
	status=$$?; grep -v -e '^\s*$$' -e 'warning' $(1) | tail -n 12; exit $$status
endef

check-reset-x-rtl: $(CHECKS_BUILD)/cells/asap7_cells.v
	$(call reset_x,$(CHECKS_BUILD)/reset_x/rtl.log,-f $(RESET_X_RTL) $(RESET_X_MODELS) $(check_clock_gate_model))

check-reset-x-netlist: $(CHECKS_BUILD)/cells/asap7_cells.v
	$(call reset_x,$(CHECKS_BUILD)/reset_x/netlist.log,$(RESET_X_NETLIST) $(check_netlist_models),-nospecify)

# four-state scan shift: netlist, work folder
define scan_shift_simulator
mkdir -p $(2) && $(PYTHON) scripts/scan_chains.py $(1) --hex $(2)/chains.hex || exit 1; \
	$(SIMULATOR) sim tests/scan_shift_tb.sv $(1) $(check_netlist_models) -nospecify --top scan_shift_tb \
	--seed $(CHECK_SEED) +chains=$(2)/chains.hex > $(2)/run.log 2>&1; \
	status=$$?; grep -v -e '^\s*$$' -e 'warning' $(2)/run.log; exit $$status
endef

check-scan: $(CHECKS_BUILD)/cells/asap7_cells.v
	$(call scan_shift_simulator,$(SCAN_NETLIST),$(CHECKS_BUILD)/scan)

# bad inputs
selftest-reset-x: $(CHECKS_BUILD)/cells/asap7_cells.v
	@mkdir -p $(CHECKS_BUILD)/selftest
	$(call reset_x,$(CHECKS_BUILD)/selftest/reset_x.log,-f rtl/files.f tb/models/*.v $(check_clock_gate_model))
	@$(call expect_failure,($(call reset_x,$(CHECKS_BUILD)/selftest/skip_reset_detail.log,-f rtl/files.f tb/models/*.v $(check_clock_gate_model),+define+SKIP_RESET)),$(CHECKS_BUILD)/selftest/skip_reset.log,reset skipped)

selftest-scan: $(CHECKS_BUILD)/cells/asap7_cells.v $(CHECKS_BUILD)/selftest/scan_enable_tied.v $(CHECKS_BUILD)/selftest/scan_crossed.v
	$(call scan_shift_simulator,tests/cases/scan_small.v,$(CHECKS_BUILD)/selftest/scan)
	@$(call expect_failure,($(call scan_shift_simulator,$(CHECKS_BUILD)/selftest/scan_enable_tied.v,$(CHECKS_BUILD)/selftest/scan_tied)),$(CHECKS_BUILD)/selftest/scan_tied.log,scan enable tied low)
	@$(call expect_failure,$(PYTHON) scripts/scan_chains.py $(CHECKS_BUILD)/selftest/scan_crossed.v,$(CHECKS_BUILD)/selftest/scan_crossed.log,crossed chains)
