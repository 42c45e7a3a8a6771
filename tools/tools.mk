# tools
SYNTHESIS ?= gatesyn
SIMULATOR ?= poppy
EQUIVALENCE ?= eqcheck
ROUTER ?= laypnr

# design
TOP := galeforce_pce
LANES ?= 2
RTL_LIST ?= rtl/files.f
RTL_FILES := $(shell grep -v '^\s*\#' $(RTL_LIST))
comma := ,
MACROS := fakeram7_64x256 fakeram_256x64 fakeram_256x128 fakeregfile_128x64

# slow corner views, LVT first, macros last
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT SLVT RVT,$(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
SLOW_LIBS += $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/$(macro).lib)

# synthesis
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_THREADS ?= 2

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl constraints/func.sdc design.json $(RTL_LIST) $(RTL_FILES)
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTHESIS) tools/synth.tcl $(SYNTH_DIR) $(LANES) $(SYNTH_THREADS) $(RTL_LIST) $(SLOW_LIBS) \
		> $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	@! grep -e 'SDC-002' $(SYNTH_DIR)/synth.log | grep -v -e 'tools/synth.tcl' \
		|| { echo "synthesis: a constraint was not read (SDC-002 above)"; rm -f $@; exit 1; }
	@grep -h -e FLOW-040 $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/results.txt

# simulation, four-state, one run of the testbench on the RTL
SIM_DIR ?= build/sim
SIM_RUN ?= +test=workload +case=workload
CELL_MODELS := $(SIM_DIR)/cells/asap7_cells.v

.PHONY: sim
sim:
	@mkdir -p $(SIM_DIR)
	scripts/cell_models.sh $(CELL_MODELS)
	$(SIMULATOR) sim -Itb --timescale 1ns/1ps --top $(TOP)_tb --threads 2 tb/$(TOP)_tb.sv $(RTL_FILES) \
		$(wildcard tb/models/*.v) $(CELL_MODELS) $(SIM_RUN) +period_ns=$(CORE_PERIOD_NS) > $(SIM_DIR)/sim.log 2>&1 \
		|| { tail -n 20 $(SIM_DIR)/sim.log; exit 1; }
	@tail -n 3 $(SIM_DIR)/sim.log
	@test "$$(tail -n 1 $(SIM_DIR)/sim.log)" = "BENCH PASS"

# equivalence of a netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# real folder behind build/ with its inputs one level below. Netlists with scan chains are
# compared in functional mode with the scan outputs taken off both sides.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_SCAN ?= 0
EQUIV_WALL ?= 1800
EQUIV_REGISTERS ?=
EQUIV_X ?= dont_care
EQUIV_FOLDER ?= build/equiv
EQUIV_DIR = $(shell mkdir -p $(EQUIV_FOLDER) && cd $(EQUIV_FOLDER) && pwd -P)
EQUIV_REMOVE := $(if $(filter 1,$(EQUIV_SCAN)),--remove-port scan_out)

# tap cells have no logic view, and scan_out becomes an inner wire of the netlist
EQUIV_PREPARE := s/^\s*TAPCELL_\w+\s+\S+\s*\(\s*\)\s*;\n//mg;
ifeq ($(EQUIV_SCAN),1)
EQUIV_PREPARE += s/(module\s+$(TOP)\s*\([^;]*?)\bscan_out\b\s*,?/$$1/s;
EQUIV_PREPARE += s/,(\s*\)\s*;)/$$1/;
EQUIV_PREPARE += s/\boutput(\s*\[15:0\]\s*scan_out\s*;)/wire$$1/;
endif

.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/job.yaml $(EQUIV_DIR)/report.json
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTHESIS) ref --top $(TOP) -G LANES=$(LANES) $(addprefix --lib ,$(SLOW_LIBS)) $(EQUIV_REMOVE) \
		--findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
		> $(EQUIV_DIR)/ref.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	perl -0pe '$(EQUIV_PREPARE)' $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/netlist.v
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst ' ','$(comma) ',$(foreach lib,$(SLOW_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  $(if $(EQUIV_REGISTERS),echo "registers: $(EQUIV_REGISTERS)";) \
	  echo "golden_x: $(EQUIV_X)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'reg_clk']"; \
	  echo "control_rule: off"; \
	  echo "reset: {core_rst_n: 0, reg_rst_n: 0}"; \
	  echo "reset_cycles: 8"; \
	  $(if $(filter 1,$(EQUIV_SCAN)),echo "constants: {scan_en: 0}";) \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "threads: 2"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIVALENCE) --config job.yaml > equiv.log 2>&1 || { tail -n 30 equiv.log; exit 1; }
	@tail -n 5 $(EQUIV_DIR)/equiv.log

# router's own commands for the clock tree and routing stages, and for the
# functional ECO stage
ROUTER_HOOKS ?= tools/router_hooks.tcl
ECO_HOOKS ?= tools/eco_hooks.tcl
