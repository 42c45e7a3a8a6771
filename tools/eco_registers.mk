# registers whose next state a functional ECO changes
# eqcheck compares the base netlist with the patched one, both from the
# synthesis script, registers paired by name and every point swept once from
# any state (search: points). A point that differs or is left open ends the
# job with exit code 2, and the report lists each as "differs" or "open".
ifneq ($(ECO_PATCH_DIR),)

ECO_REGISTERS := $(ECO_DIR)/changed_registers.txt
ECO_REGISTERS_WALL ?= 600
ECO_REGISTERS_THREADS ?= 4
ECO_REGISTERS_EXPECTED ?=
eco_registers_real = $(shell mkdir -p $(1) && cd $(1) && pwd -P)

# sweep: folder, base netlist, patched netlist, RTL copy, list, further job keys, further checks
define eco_registers
{ rm -rf $(1)/in $(1)/job.yaml $(1)/report.json $(1)/sweep.log $(5) && mkdir -p $(1)/in \
	  && cp $(2) $(1)/in/base.v && cp $(3) $(1)/in/patched.v; } || exit 1; \
	{ echo "input_paths: ['in/base.v', 'in/patched.v']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst ' ','$(comma) ',$(foreach lib,$(SLOW_LIBS),'$(lib)'))]"; \
	  echo "registers: paired"; \
	  echo "mode: strict"; \
	  echo "search: points"; \
	  echo "clock: ['core_clk', 'reg_clk']"; \
	  echo "control_rule: off"; \
	  echo "report_json: 'report.json'"; \
	  echo "budget_wall_s: $(ECO_REGISTERS_WALL)"; \
	  $(6) \
	  echo "threads: $(ECO_REGISTERS_THREADS)"; } > $(1)/job.yaml; \
	(cd $(1) && timeout $$(( $(ECO_REGISTERS_WALL) + 120 )) $(EQUIVALENCE) --config job.yaml > sweep.log 2>&1); \
	status=$$?; grep -h -e 'Verdict' $(1)/sweep.log | cut -c 1-240; \
	$(PYTHON) tools/eco_registers.py --status $$status --report $(1)/report.json --base $(2) --patched $(3) \
	  --rtl rtl --copy $(4) --list $(5) $(7)
endef

.PHONY: eco-registers selftest-eco-registers

# The copy's stamp is order-only: it is touched at every copy, and the list
# follows the two netlists, which change only with the content of their RTL.
$(ECO_REGISTERS): $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) tools/eco_registers.py | $(ECO_SRC)/stamp
	@$(call eco_registers,$(call eco_registers_real,$(ECO_DIR)/registers),$(SYNTH_NETLIST),$(ECO_SYNTH_NETLIST),$(ECO_SRC)/rtl,$@)

eco-registers: $(ECO_REGISTERS)

# Three copies have to fail: a patch that changes only a comment, which the
# synthesis script turns into the base netlist again; the patched netlist
# with one register renamed, which the sweep pairs by its behaviour without a
# word; and the sweep cut off after one step, which leaves points open.
eco_registers_selftest := $(ECO_DIR)/selftest_registers
eco_registers_comment := $(eco_registers_selftest)/comment
eco_registers_renamed := $(eco_registers_selftest)/renamed
eco_registers_cut := $(eco_registers_selftest)/cut
eco_registers_patch := $(eco_registers_selftest)/real

selftest-eco-registers: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_SRC)/stamp
	rm -rf $(eco_registers_selftest)
	mkdir -p $(eco_registers_selftest)/patch
	perl -pe 's{// read data, held for the register port}{// read data, kept for the register port}' \
		rtl/control_registers.v > $(eco_registers_selftest)/control_registers.v
	diff -u --label a/rtl/control_registers.v --label b/rtl/control_registers.v rtl/control_registers.v \
		$(eco_registers_selftest)/control_registers.v > $(eco_registers_selftest)/patch/rtl.patch; test $$? -eq 1
	$(MAKE) --no-print-directory eco-synth ECO_PATCH_DIR=$(eco_registers_selftest)/patch ECO_DIR=$(eco_registers_comment)
	@$(call expect_failure,($(call eco_registers,$(call eco_registers_real,$(eco_registers_comment)/registers),$(SYNTH_NETLIST),$(eco_registers_comment)/synth/$(TOP).v,$(eco_registers_comment)/src/rtl,$(eco_registers_comment)/changed_registers.txt)),$(eco_registers_selftest)/comment.log,comment-only patch)
	@grep -q -F "but no register's next state differs" $(eco_registers_selftest)/comment.log \
		|| { echo "selftest: the comment-only patch failed for another reason"; exit 1; }
	mkdir -p $(eco_registers_renamed)
	perl -pe 's/\\u_control\.access_we\$$_DFFE_PP_ /\\u_control.access_we_renamed\$$_DFFE_PP_ /' \
		$(ECO_SYNTH_NETLIST) > $(eco_registers_renamed)/$(TOP).v
	! cmp -s $(ECO_SYNTH_NETLIST) $(eco_registers_renamed)/$(TOP).v
	@$(call expect_failure,($(call eco_registers,$(call eco_registers_real,$(eco_registers_renamed)/registers),$(SYNTH_NETLIST),$(eco_registers_renamed)/$(TOP).v,$(ECO_SRC)/rtl,$(eco_registers_renamed)/changed_registers.txt)),$(eco_registers_selftest)/renamed.log,register renamed in the patched netlist)
	@grep -q -F 'register u_control.access_we$$_DFFE_PP_ of the base has no partner' $(eco_registers_selftest)/renamed.log \
		|| { echo "selftest: the renamed register failed for another reason"; exit 1; }
	@$(call expect_failure,($(call eco_registers,$(call eco_registers_real,$(eco_registers_cut)/registers),$(SYNTH_NETLIST),$(ECO_SYNTH_NETLIST),$(ECO_SRC)/rtl,$(eco_registers_cut)/changed_registers.txt,echo "budget_steps: 1";)),$(eco_registers_selftest)/cut.log,sweep cut off after one step)
	@grep -q -F 'points not decided:' $(eco_registers_selftest)/cut.log \
		|| { echo "selftest: the cut sweep failed for another reason"; exit 1; }
	@$(call eco_registers,$(call eco_registers_real,$(eco_registers_patch)/registers),$(SYNTH_NETLIST),$(ECO_SYNTH_NETLIST),$(ECO_SRC)/rtl,$(eco_registers_patch)/changed_registers.txt,,$(if $(ECO_REGISTERS_EXPECTED),--expect $(foreach name,$(ECO_REGISTERS_EXPECTED),'$(name)')))
	@$(if $(ECO_REGISTERS_EXPECTED),echo "selftest: $(ECO_PATCH_DIR) changes exactly $(ECO_REGISTERS_EXPECTED)",echo "selftest: ECO_REGISTERS_EXPECTED not given, so the list of $(ECO_PATCH_DIR) was not compared")

eco-selftest: selftest-eco-registers

else

eco-registers selftest-eco-registers:
	@echo "$@: ECO_PATCH_DIR must name the patch folder (and ECO_BASE_RECORD the base's run record)"; exit 1

endif
