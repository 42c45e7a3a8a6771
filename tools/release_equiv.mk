# equivalence of the top level with release 1.3
# As in equiv-timestamp, both texts are proved against one gatesyn netlist of
# the text under test, register by register from any state, registers paired
# by name. The reference of either RTL holds x (the read past the end of
# queue_entry in the beat buffer, choice cells with x as default), and eqcheck
# refuses golden_x: dont_care beside paired registers, so each text is first
# elaborated with those values made definite (gatesyn elab --defined). The rule
# is the same for both texts, and the files that hold these reads are the same
# in both releases.
RELEASE_BASE ?= 93d6fea
RELEASE_FOLDER ?= build/equiv_1.3
RELEASE_WALL ?= 600
RELEASE_THREADS ?= 4
RELEASE_SPARES := u_spare_[0-9]+\.(u_flop_[01]|reg_domain\.u_flop_reg_[01])
release_dir = $(shell mkdir -p $(RELEASE_FOLDER) && cd $(RELEASE_FOLDER) && pwd -P)
release_selftest_dir = $(shell mkdir -p $(RELEASE_FOLDER)_selftest && cd $(RELEASE_FOLDER)_selftest && pwd -P)
release_libs := $(addprefix --lib ,$(SLOW_LIBS))

# elaborated text: sources, output, log
release_elaborate = $(SYNTHESIS) elab --top $(TOP) -G LANES=$(LANES) --as-synthesis --defined $(release_libs) \
	-o $(2) $(1) > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }

# references and netlist: folder, sources under test
define release_prepare
rm -rf $(1)/in $(1)/*.yaml $(1)/*.log $(1)/*.json $(1)/*.txt
mkdir -p $(1)/in/base
git show $(RELEASE_BASE):$(RTL_LIST) > $(1)/in/base/files.f
for file in $$(grep -v '^\s*#' $(1)/in/base/files.f); do \
	  git show $(RELEASE_BASE):$$file > $(1)/in/base/$$(basename $$file) || exit 1; \
	  echo $(1)/in/base/$$(basename $$file) >> $(1)/in/base/sources.txt; \
	done
$(call release_elaborate,$$(cat $(1)/in/base/sources.txt),$(1)/in/base.elab.v,$(1)/base_elab.log)
$(call release_elaborate,$(2),$(1)/in/revised.elab.v,$(1)/revised_elab.log)
$(SYNTHESIS) ref --all-boxes --top $(TOP) $(release_libs) --findings $(1)/in/base.findings \
	-o $(1)/in/base.v $(1)/in/base.elab.v > $(1)/base_ref.log 2>&1 || { tail -n 20 $(1)/base_ref.log; exit 1; }
$(SYNTHESIS) ref --all-boxes --top $(TOP) $(release_libs) --findings $(1)/in/revised.findings \
	-o $(1)/in/revised.v $(1)/in/revised.elab.v > $(1)/revised_ref.log 2>&1 || { tail -n 20 $(1)/revised_ref.log; exit 1; }
$(SYNTHESIS) tools/release_netlist.tcl $(1)/in $(1)/in/revised.elab.v $(RELEASE_THREADS) $(SLOW_LIBS) \
	> $(1)/netlist.log 2>&1 || { tail -n 20 $(1)/netlist.log; exit 1; }
$(call release_job,$(1),base,base)
$(call release_job,$(1),revised,revised)
$(call release_job,$(1),base,list,echo "budget_steps: 1";)
endef

# job: folder, golden, name, further keys
define release_job
{ echo "input_paths:"; \
	  echo "  - ['in/$(2).v', 'in/$(2).v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/$(2).v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst ' ','$(comma) ',$(foreach lib,$(SLOW_LIBS),'$(lib)'))]"; \
	  echo "registers: paired"; \
	  echo "mode: strict"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'reg_clk']"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: '$(3).json'"; \
	  echo "budget_wall_s: $(RELEASE_WALL)"; \
	  $(4) \
	  echo "threads: $(RELEASE_THREADS)"; } > $(1)/job_$(3).yaml
endef

# one proof: folder, job; only exit code 0 passes, and the wall budget is backed by a time-out
release_prove = cd $(1) && timeout $$(( $(RELEASE_WALL) + 120 )) $(EQUIVALENCE) --config job_$(2).yaml > $(2).log 2>&1; \
	status=$$?; grep -h -e 'Verdict' $(1)/$(2).log || tail -n 20 $(1)/$(2).log; exit $$status

# eqcheck names the registers without a partner only when a job ends without
# a proof, and a pass gives their number alone. The listing job is the base
# job stopped after one step, and its diagnosis names them.
release_list = cd $(1) && timeout $$(( $(RELEASE_WALL) + 120 )) $(EQUIVALENCE) --config job_list.yaml > list.log 2>&1; \
	grep -h -e 'registers without partner' $(1)/list.log | cut -c 1-240

release_report = $(PYTHON) tools/release_equiv.py --netlist $(1)/in/netlist.v --spares '$(RELEASE_SPARES)' \
	--list $(1)/unmatched.txt $(1)/base.json $(1)/revised.json $(1)/list.json

.PHONY: equiv-1.3 selftest-equiv-1.3

equiv-1.3:
	$(call release_prepare,$(release_dir),$(RTL_FILES))
	$(call release_prove,$(release_dir),base)
	$(call release_prove,$(release_dir),revised)
	$(call release_list,$(release_dir))
	$(call release_report,$(release_dir))

# copies of the 1.4 text: folder, file, name of the edit
define release_copy
rm -rf $(1)
mkdir -p $(1)/rtl
cp $(RTL_FILES) $(1)/rtl/
perl -pe '$($(3))' rtl/$(2) > $(1)/rtl/$(2)
! cmp -s rtl/$(2) $(1)/rtl/$(2)
endef

# Each copy has to fail. A credit counter that starts at 127 must differ at
# the data pin of u_scheduler.credit, and a spare flip-flop that drives
# scan_out[0] must differ at that output. A spare group renamed u_spare_extra
# passes both proofs, and its two flip-flops must fail the list of unmatched
# registers, because they are not spare flip-flops by name.
release_credit = $(release_selftest_dir)/credit
release_credit_edit = s/credit <= 8\x27d128;/credit <= 8\x27d127;/
release_spare = $(release_selftest_dir)/spare_used
release_spare_edit = s/^( *)assign scan_out = 16\x27d0;/$$1DFFHQNx1_ASAP7_75t_L \\u_spare_49.u_flop_2  \
	(.CLK(core_clk), .D(1\x27b0), .QN(scan_out[0]));\n$$1assign scan_out[15:1] = 15\x27d0;/
release_renamed = $(release_selftest_dir)/renamed
release_renamed_edit = s/spare_group u_spare_49 \(/spare_group u_spare_extra (/

selftest-equiv-1.3:
	$(call release_copy,$(release_credit),field_scheduler.v,release_credit_edit)
	$(call release_prepare,$(release_credit),$(addprefix $(release_credit)/rtl/,$(notdir $(RTL_FILES))))
	($(call release_prove,$(release_credit),base)); status=$$?; \
	cell=$$(perl -0ne 'print $$1 if /\)\s+(\S+)\s+\(\s*\.CLK\([^()]*\),\s*\.D\([^()]*\),\s*\.Q\(\\u_scheduler\.credit\s*\)/' $(release_credit)/in/base.v); \
	if [ -z "$$cell" ]; then echo "selftest: no u_scheduler.credit register in the reference"; exit 1; fi; \
	if [ $$status -eq 1 ] || { [ $$status -eq 2 ] && grep -q -F "Verdict: INCONCLUSIVE (exit 2): unmatched-registers $$cell[0]:data differs" $(release_credit)/base.log; }; then \
	  echo "selftest: the credit copy is refused as it should be (exit code $$status)"; \
	else \
	  echo "selftest: the credit copy gave exit code $$status, not a difference at u_scheduler.credit"; exit 1; \
	fi
	$(call release_copy,$(release_spare),galeforce_pce.v,release_spare_edit)
	$(call release_prepare,$(release_spare),$(addprefix $(release_spare)/rtl/,$(notdir $(RTL_FILES))))
	($(call release_prove,$(release_spare),base)); status=$$?; \
	if [ $$status -eq 1 ] && grep -q -F 'diagnosis: suspect: u_spare_49.u_flop_2' $(release_spare)/base.log; then \
	  echo "selftest: the copy with a spare flip-flop on scan_out[0] is refused as it should be (exit code 1)"; \
	else \
	  echo "selftest: the copy with a spare flip-flop on scan_out[0] gave exit code $$status, not a difference there"; exit 1; \
	fi
	$(call release_copy,$(release_renamed),galeforce_pce.v,release_renamed_edit)
	$(call release_prepare,$(release_renamed),$(addprefix $(release_renamed)/rtl/,$(notdir $(RTL_FILES))))
	$(call release_prove,$(release_renamed),base)
	$(call release_prove,$(release_renamed),revised)
	$(call release_list,$(release_renamed))
	$(call release_report,$(release_renamed)) > $(release_renamed)/report.txt; status=$$?; \
	grep -e '^FAIL' $(release_renamed)/report.txt; \
	if [ $$status -eq 1 ] && grep -q -F 'FAIL listing: candidate register u_spare_extra.u_flop_0 without partner' $(release_renamed)/report.txt; then \
	  echo "selftest: the renamed spare group fails the list of unmatched registers as it should"; \
	else \
	  echo "selftest: the renamed spare group gave status $$status, not a failure of the list"; exit 1; \
	fi
