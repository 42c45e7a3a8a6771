# equivalence of the timestamp unit with its release 1.2 text
# Both texts are proved against one gatesyn netlist of the text under test,
# register by register: the release text as the golden, then the text under
# test itself, so that the two texts are equal at every register and output.
# eqcheck reads a gate netlist alone as the candidate, hence the netlist.
TIMESTAMP_BASE ?= 481594d
TIMESTAMP_FILES := rtl/timestamp_parser.v rtl/timestamp_count_scan.v rtl/clock_gate.v
TIMESTAMP_FOLDER ?= build/equiv_timestamp
TIMESTAMP_WALL ?= 1200
timestamp_dir = $(shell mkdir -p $(TIMESTAMP_FOLDER) && cd $(TIMESTAMP_FOLDER) && pwd -P)
timestamp_selftest_dir = $(shell mkdir -p $(TIMESTAMP_FOLDER)_selftest && cd $(TIMESTAMP_FOLDER)_selftest && pwd -P)

# references and netlist: folder, sources under test
define timestamp_prepare
rm -rf $(1)/in $(1)/*.yaml $(1)/*.log $(1)/*.json
mkdir -p $(1)/in/base
for file in $(TIMESTAMP_FILES); do git show $(TIMESTAMP_BASE):$$file > $(1)/in/base/$$(basename $$file) || exit 1; done
$(SYNTHESIS) ref --top timestamp_parser $(addprefix --lib ,$(SLOW_LIBS)) --findings $(1)/in/base.findings \
	-o $(1)/in/base.v $(addprefix $(1)/in/base/,$(notdir $(TIMESTAMP_FILES))) \
	> $(1)/base_ref.log 2>&1 || { tail -n 20 $(1)/base_ref.log; exit 1; }
$(SYNTHESIS) ref --top timestamp_parser $(addprefix --lib ,$(SLOW_LIBS)) --findings $(1)/in/revised.findings \
	-o $(1)/in/revised.v $(2) > $(1)/revised_ref.log 2>&1 || { tail -n 20 $(1)/revised_ref.log; exit 1; }
$(SYNTHESIS) tools/unit_netlist.tcl $(1)/in timestamp_parser 2 $(SLOW_LIBS) -- $(2) \
	> $(1)/netlist.log 2>&1 || { tail -n 20 $(1)/netlist.log; exit 1; }
$(call timestamp_job,$(1),base)
$(call timestamp_job,$(1),revised)
endef

# register by register from power-up, the clock gates as library cells on both sides
define timestamp_job
{ echo "input_paths:"; \
	  echo "  - ['in/$(2).v', 'in/$(2).v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/$(2).v.boxes']"; \
	  echo "verilog_design1_top: 'timestamp_parser'"; \
	  echo "verilog_design2_top: 'timestamp_parser'"; \
	  echo "liberty_files: [$(subst ' ','$(comma) ',$(foreach lib,$(SLOW_LIBS),'$(lib)'))]"; \
	  echo "registers: paired"; \
	  echo "mode: strict"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: '$(2).json'"; \
	  echo "budget_wall_s: $(TIMESTAMP_WALL)"; \
	  echo "threads: 2"; } > $(1)/job_$(2).yaml
endef

# one proof: folder, golden; only exit code 0 passes
timestamp_prove = cd $(1) && $(EQUIVALENCE) --config job_$(2).yaml > $(2).log 2>&1; status=$$?; \
	grep -h -e 'Verdict' $(2).log || tail -n 20 $(2).log; exit $$status

.PHONY: equiv-timestamp selftest-equiv-timestamp

equiv-timestamp:
	$(call timestamp_prepare,$(timestamp_dir),$(TIMESTAMP_FILES))
	$(call timestamp_prove,$(timestamp_dir),base)
	$(call timestamp_prove,$(timestamp_dir),revised)

# A copy that reads "t" for the "T" separator has to be refused against the
# release text. eqcheck gives exit code 2 for a register whose data differs
# when registers are paired by name, so the verdict must name s1_error there.
selftest-equiv-timestamp:
	rm -rf $(timestamp_selftest_dir)/wrong
	mkdir -p $(timestamp_selftest_dir)/wrong
	sed -e 's/content_byte == "T"/content_byte == "t"/' rtl/timestamp_parser.v > $(timestamp_selftest_dir)/wrong/timestamp_parser.v
	! cmp -s rtl/timestamp_parser.v $(timestamp_selftest_dir)/wrong/timestamp_parser.v
	$(call timestamp_prepare,$(timestamp_selftest_dir),$(timestamp_selftest_dir)/wrong/timestamp_parser.v rtl/timestamp_count_scan.v rtl/clock_gate.v)
	($(call timestamp_prove,$(timestamp_selftest_dir),base)); status=$$?; \
	cell=$$(perl -0ne 'print $$1 if /\)\s+(\S+)\s+\(\s*\.CLK\([^()]*\),\s*\.D\([^()]*\),\s*\.Q\(s1_error\)/' $(timestamp_selftest_dir)/in/base.v); \
	if [ -z "$$cell" ]; then echo "selftest: no s1_error register in the reference"; exit 1; fi; \
	if [ $$status -eq 1 ] || { [ $$status -eq 2 ] && grep -q -F "Verdict: INCONCLUSIVE (exit 2): unmatched-registers $$cell[0]:data differs" $(timestamp_selftest_dir)/base.log; }; then \
	  echo "selftest: the wrong copy is refused as it should be (exit code $$status)"; \
	else \
	  echo "selftest: the wrong copy gave exit code $$status, not a difference at s1_error"; exit 1; \
	fi
