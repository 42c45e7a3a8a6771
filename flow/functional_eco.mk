# ECO on the routed database of a release
# ECO_KIND is function for a change that adds cells (release 1.1), or metal
# for a metal-only change on the spare cells (flow/metal_eco.mk).
# Off unless ECO_PATCH_DIR names a folder with rtl.patch, and a patch for each
# other folder that changes (the bench, the tests and vectors, the model), all
# written against the text that built the base. Every *.patch of the folder is
# applied to copies under $(ECO_DIR), which are synthesized into a folder of
# their own, so that the base build is never touched.
ifneq ($(ECO_PATCH_DIR),)

ifeq ($(ECO_BASE_RECORD),)
$(error ECO_BASE_RECORD must name the run record of the base release, whose hand-off checksums the base must match)
endif

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_PATCHES := $(ECO_PATCH_DIR)/rtl.patch $(filter-out $(ECO_PATCH_DIR)/rtl.patch,$(sort $(wildcard $(ECO_PATCH_DIR)/*.patch)))
ECO_SIGNOFF_CONFIG ?= signoff/$(TOP)_eco.toml
ECO_KIND ?= function
ifeq ($(filter function metal,$(ECO_KIND)),)
$(error ECO_KIND must be function or metal)
endif

.PHONY: eco-sources eco-synth

# patched copies
# The copy holds the RTL, the benches, the tests with their vectors and the
# model, and the design file, from which the unit benches take the period. A
# copied file is rewritten only when its content changes, so that the
# synthesis and the ECO stage behind it are not redone for a new date alone.
ECO_SOURCE_FOLDERS := rtl tb tests model
ECO_SOURCE_FILES := $(shell find $(ECO_SOURCE_FOLDERS) -type f -not -name '*.pyc') design.json

# patches must apply exactly, with no fuzz
$(ECO_SRC)/stamp: $(ECO_PATCHES) $(ECO_SOURCE_FILES)
	rm -rf $(ECO_SRC)/next
	mkdir -p $(ECO_SRC)/next
	cp -r $(ECO_SOURCE_FOLDERS) design.json $(ECO_SRC)/next/
	for patch in $(ECO_PATCHES); do \
		patch -s -p1 -F 0 --no-backup-if-mismatch -d $(ECO_SRC)/next < $$patch || exit 1; \
	done
	sed 's#^rtl/#$(ECO_SRC)/rtl/#' $(ECO_SRC)/next/rtl/files.f > $(ECO_SRC)/next/rtl/files.f.new
	mv $(ECO_SRC)/next/rtl/files.f.new $(ECO_SRC)/next/rtl/files.f
	cd $(ECO_SRC)/next && find $(ECO_SOURCE_FOLDERS) design.json -type f -not -path '*/__pycache__/*' | while read file; do \
		mkdir -p ../$$(dirname $$file); \
		cmp -s $$file ../$$file || cp $$file ../$$file; \
	done
	rm -rf $(ECO_SRC)/next
	touch $@

eco-sources: $(ECO_SRC)/stamp

# checks of the patched sources
# The copy's model test, its generator against its vectors, and the register
# port's unit bench on the copy's RTL, each by the copy's own script. Only the
# cases of ECO_VECTOR_CASES may differ from the base's vectors.
ECO_VECTOR_CASES ?= registers
ECO_SOURCE_CHECKS := eco-model-test eco-vectors eco-unit-bench
ECO_DESIGN ?= $(ECO_PATCH_DIR)/design.json
ECO_BENCH_TESTS ?= registers

.PHONY: eco-source-checks eco-model-test eco-vectors eco-unit-bench eco-bench eco-vectors-patch eco-sources-selftest
eco-source-checks: $(ECO_SOURCE_CHECKS)

# model test: source folder
eco_model_test = $(PYTHON) $(1)/model/test_model.py

# vectors: source folder of the generator, case folder
define eco_vectors
status=0; \
	$(PYTHON) $(1)/model/gen_cases.py --check --output $(2) \
		|| { echo "FAIL vectors: the generator of $(1) does not give $(2)"; status=1; }; \
	outside=$$(diff -rq tests/cases $(2) | grep -v $(foreach case,$(ECO_VECTOR_CASES),-e '^Files tests/cases/$(case)/')); \
	if [ -n "$$outside" ]; then echo "$$outside"; \
		echo "FAIL vectors: $(2) differs from the base outside the cases $(ECO_VECTOR_CASES)"; status=1; fi; \
	exit $$status
endef

# back unit benches: source folder, work folder
eco_unit_bench = $(call unit_benches,BUILD_DIR=$(CURDIR)/$(2) $(1)/tests/unit/run_back.sh,$(2).log,^PASS back_,4)

eco-model-test: $(ECO_SRC)/stamp
	$(call eco_model_test,$(ECO_SRC))

eco-vectors: $(ECO_SRC)/stamp
	@$(call eco_vectors,$(ECO_SRC),$(ECO_SRC)/tests/cases)

eco-unit-bench: $(ECO_SRC)/stamp
	@mkdir -p $(ECO_DIR)
	@$(call eco_unit_bench,$(ECO_SRC),$(ECO_DIR)/unit_back)

# the top-level bench on the copy, the registers run unless ECO_BENCH_TESTS
# names others (empty for every run of the design file)
eco-bench: $(ECO_SRC)/stamp
	BENCH_BUILD=$(ECO_DIR)/bench BENCH_DESIGN=$(ECO_DESIGN) tests/run_bench.sh $(ECO_BENCH_TESTS)

# The vector patch is written by the copy's generator, and is rewritten only
# when its content changes.
eco_vectors_build := $(ECO_DIR)/vectors

eco-vectors-patch: $(ECO_SRC)/stamp
	rm -rf $(eco_vectors_build) && mkdir -p $(eco_vectors_build)
	cp -r tests/cases $(eco_vectors_build)/cases
	$(PYTHON) $(ECO_SRC)/model/gen_cases.py --output $(eco_vectors_build)/cases
	@$(call eco_vectors,$(ECO_SRC),$(eco_vectors_build)/cases)
	for file in $$(cd tests/cases && find $(ECO_VECTOR_CASES) -type f | sort); do \
		diff -u --label a/tests/cases/$$file --label b/tests/cases/$$file tests/cases/$$file $(eco_vectors_build)/cases/$$file; \
		[ $$? -le 1 ] || exit 1; \
	done > $(eco_vectors_build)/vectors.patch
	cmp -s $(eco_vectors_build)/vectors.patch $(ECO_PATCH_DIR)/vectors.patch \
		|| cp $(eco_vectors_build)/vectors.patch $(ECO_PATCH_DIR)/vectors.patch

# bad inputs
# A copy of the patched sources with REVISION at 2 in the RTL must fail the
# register port bench, with the other back benches passing, and the top-level
# bench's registers run; with REVISION at 2 in the model it must fail the model
# test. The vectors must fail with the base's setup of the registers case, and
# with one line changed in another case.
eco_selftest := $(ECO_DIR)/selftest
eco_broken := $(eco_selftest)/revision_2

eco-sources-selftest: $(ECO_SRC)/stamp
	rm -rf $(eco_selftest) && mkdir -p $(eco_selftest)
	cp -r $(ECO_SRC) $(eco_broken)
	rm -rf $(eco_broken)/model/__pycache__
	sed "s/REVISION_VALUE = 32'd1;/REVISION_VALUE = 32'd2;/" $(ECO_SRC)/rtl/control_registers.v > $(eco_broken)/rtl/control_registers.v
	sed 's/^REVISION_VALUE = 1$$/REVISION_VALUE = 2/' $(ECO_SRC)/model/galeforce_model.py > $(eco_broken)/model/galeforce_model.py
	@test "$$(diff $(ECO_SRC)/rtl/control_registers.v $(eco_broken)/rtl/control_registers.v | grep -c '^>')" = 1 \
		|| { echo "selftest: REVISION was not changed in exactly one line of the RTL"; exit 1; }
	@test "$$(diff $(ECO_SRC)/model/galeforce_model.py $(eco_broken)/model/galeforce_model.py | grep -c '^>')" = 1 \
		|| { echo "selftest: REVISION was not changed in exactly one line of the model"; exit 1; }
	@$(call expect_failure,($(call eco_unit_bench,$(eco_broken),$(eco_selftest)/unit_back)),$(eco_selftest)/unit_back.out,unit benches with REVISION at 2)
	@grep -q '^FAIL back_register_port_tb: [0-9]* errors' $(eco_selftest)/unit_back.log \
		|| { echo "selftest: the register port bench did not report the errors"; exit 1; }
	@test "$$(grep -c -E '^PASS back_(clock_gate|result_fifo|output_merger)_tb' $(eco_selftest)/unit_back.log)" = 3 \
		|| { echo "selftest: a back bench that the change does not reach failed"; exit 1; }
	@$(call expect_failure,BENCH_BUILD=$(eco_selftest)/bench BENCH_DESIGN=$(ECO_DESIGN) \
		RTL_FILES="$$(sed 's#^$(ECO_SRC)/#$(eco_broken)/#' $(ECO_SRC)/rtl/files.f) $(eco_selftest)/bench/cells/asap7_cells.v" \
		tests/run_bench.sh registers,$(eco_selftest)/bench.log,registers run with REVISION at 2)
	@grep -q 'REVISION' $(eco_selftest)/bench/logs/test=registers,case=registers.log \
		|| { echo "selftest: the registers run did not name REVISION"; exit 1; }
	@$(call expect_failure,$(call eco_model_test,$(eco_broken)),$(eco_selftest)/model_test.log,model test with REVISION at 2)
	cp -r $(ECO_SRC)/tests/cases $(eco_selftest)/base_setup
	cp tests/cases/registers/setup.hex $(eco_selftest)/base_setup/registers/setup.hex
	@$(call expect_failure,($(call eco_vectors,$(ECO_SRC),$(eco_selftest)/base_setup)),$(eco_selftest)/base_setup.log,registers setup of the base)
	cp -r $(ECO_SRC)/tests/cases $(eco_selftest)/other_case
	sed '1s/^2/1/' $(ECO_SRC)/tests/cases/reset/check.hex > $(eco_selftest)/other_case/reset/check.hex
	@$(call expect_failure,($(call eco_vectors,$(ECO_SRC),$(eco_selftest)/other_case)),$(eco_selftest)/other_case.log,line changed in the reset case)
	@grep -q 'differs from the base outside the cases' $(eco_selftest)/other_case.log \
		|| { echo "selftest: the change outside the registers case was not named"; exit 1; }

# synthesis of the patched copy, with the script and settings of the base
# (the inner make builds the same file by the synthesis rule)
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_NETLIST): $(ECO_SRC)/stamp tools/synth.tcl constraints/func.sdc
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_LIST=$(ECO_SRC)/rtl/files.f
endif

eco-synth: $(ECO_SYNTH_NETLIST)

ECO_FLOW := $(ECO_DIR)/flow

# A metal-only change keeps the base's chains, takes its used spares from the
# edit list in the spare check, and runs the checks of the patched sources.
ifeq ($(ECO_KIND),metal)
METAL_ECO_STAGE := 10_metal_eco
METAL_ECO_EDIT ?= $(ECO_PATCH_DIR)/edit_list.txt
ECO_CHAINS = $(ECO_BASE_FLOW)/scan_chains.txt
ECO_PICTURE := $(ECO_FLOW)/views/$(TOP)_eco.png
ECO_KIND_CHECKS := check-spares check-abstract-1.0 check-scan-enable
ECO_KIND_SOURCE_CHECKS := $(ECO_SOURCE_CHECKS) check-eco-except
ECO_KIND_CHECK_SETTINGS = SPARE_EDIT_LIST=$(METAL_ECO_EDIT) SPARE_BASE_DEF=$(ECO_BASE_VIEWS)/$(TOP).def
endif

# base check
# The ECO starts from the base database as this checkout builds it, and its
# views must equal those handed off with the base release.
ECO_BASE_FLOW := build/flow
ECO_BASE_STAGE ?= $(VIEW_STAGE)
ECO_BASE_CHAINS ?= $(ECO_BASE_FLOW)/scan_chains.txt
ECO_BASE_VIEWS := $(ECO_BASE_FLOW)/views
eco_base_files := $(TOP).v $(TOP).lef $(TOP).pins $(TOP)_SS.lib $(TOP)_FF.lib $(TOP)_SS.spef $(TOP)_FF.spef $(TOP).gds
eco_base_check = $(PYTHON) scripts/check_eco_base.py --record $(ECO_BASE_RECORD) --require $(eco_base_files) \
	--only --views $(1)

.PHONY: check-eco-base selftest-eco-base
check-eco-base: views
	@mkdir -p $(ECO_DIR)
	$(call eco_base_check,$(ECO_BASE_VIEWS)) > $(ECO_DIR)/base_check.txt; status=$$?; cat $(ECO_DIR)/base_check.txt; exit $$status

# a copy of the views with one byte of the netlist changed must fail, and
# must fail on the netlist alone
selftest-eco-base: views
	rm -rf $(ECO_DIR)/selftest_base && mkdir -p $(ECO_DIR)/selftest_base
	cp $(addprefix $(ECO_BASE_VIEWS)/,$(eco_base_files)) $(ECO_DIR)/selftest_base/
	printf '\n' >> $(ECO_DIR)/selftest_base/$(TOP).v
	@$(call expect_failure,$(call eco_base_check,$(ECO_DIR)/selftest_base),$(ECO_DIR)/selftest_base.log,netlist changed by one byte)
	@grep -q '^FAIL: $(TOP).v differs' $(ECO_DIR)/selftest_base.log && grep -q ', 1 differ or are missing' $(ECO_DIR)/selftest_base.log \
		|| { echo "selftest: the changed base failed for another reason"; exit 1; }

ifeq ($(ECO_KIND),function)

# cones
# Registers whose next state the patch changes, and the patched netlist's
# fan-in cones of them, found by comparing the two synthesized netlists.
ECO_CONES := $(ECO_DIR)/cones.txt
ECO_CONE_LEFS := $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
$(ECO_CONES): $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST) scripts/eco_cones.py
	$(PYTHON) scripts/eco_cones.py --base $(SYNTH_NETLIST) --patched $(ECO_SYNTH_NETLIST) \
		$(addprefix --lef ,$(ECO_CONE_LEFS)) $(addprefix --lib ,$(SLOW_LIBS)) --patch $@.new > $(ECO_DIR)/cones.log \
		|| { cat $(ECO_DIR)/cones.log; exit 1; }
	@sed -n '1,/^cone cells/p' $(ECO_DIR)/cones.log
	mv $@.new $@

.PHONY: eco-cones
eco-cones: $(ECO_CONES)

# ECO stage on the routed base
# Its stamp hashes the scripts, the cone list and the base's own stamp, as
# the flow's stages do, so that it runs again only when one of them changes.
ECO_STAGE := 10_function_eco
eco_stage_inputs := flow/functional_eco.tcl flow/backend.tcl $(FLOW_SDC) $(ROUTER_HOOKS) $(ECO_HOOKS) $(ECO_CONES) \
	$(ECO_BASE_CHAINS) $(ECO_BASE_FLOW)/$(ECO_BASE_STAGE).sha

$(ECO_FLOW)/$(ECO_STAGE).sha: $(ECO_BASE_FLOW)/$(ECO_BASE_STAGE).odb $(ECO_CONES) FORCE
	@mkdir -p $(ECO_FLOW)
	@cat $(FLOW_SETTINGS) $(eco_stage_inputs) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_FLOW)/$(ECO_STAGE).odb: $(ECO_FLOW)/$(ECO_STAGE).sha
	$(MAKE) --no-print-directory check-eco-base
	@rm -f $@
	FLOW_BUILD=$(ECO_FLOW) ECO_BASE=$(ECO_BASE_FLOW)/$(ECO_BASE_STAGE).odb ECO_BASE_CHAINS=$(ECO_BASE_CHAINS) \
		ECO_PATCH=$(ECO_CONES) ECO_HOOKS=$(ECO_HOOKS) $(ROUTER) -exit flow/functional_eco.tcl > $(ECO_FLOW)/$(ECO_STAGE).log 2>&1 \
		|| { tail -n 30 $(ECO_FLOW)/$(ECO_STAGE).log; exit 1; }
	@grep -E "^(base|patch|gates removed|scan chain|ECO)" $(ECO_FLOW)/$(ECO_STAGE).log

.PHONY: function-eco eco-views
function-eco: $(ECO_FLOW)/$(ECO_STAGE).odb

# layout picture with the cells that the ECO added ringed
ECO_PICTURE := $(ECO_FLOW)/views/$(TOP)_eco.png
$(ECO_PICTURE): $(ECO_FLOW)/views/$(TOP).gds $(ECO_FLOW)/views/$(TOP).def scripts/eco_picture.py
	$(PYTHON_EXE) scripts/eco_picture.py --gds $(ECO_FLOW)/views/$(TOP).gds --def $(ECO_FLOW)/views/$(TOP).def \
		--changes $(ECO_FLOW)/$(ECO_STAGE).changes.txt --png $@

ECO_CHAINS := $(ECO_FLOW)/scan_chains.txt

endif

# views of the ECO, by the same rules from the ECO database
# The inner make gets the base stage by name, because it sets VIEW_STAGE to the ECO's.
ECO_VIEW_DIR := $(ECO_FLOW)/views
ECO_VIEW_STAGE = $(if $(filter metal,$(ECO_KIND)),$(METAL_ECO_STAGE),$(ECO_STAGE))
ECO_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) VIEW_STAGE=$(ECO_VIEW_STAGE) ECO_BASE_STAGE=$(ECO_BASE_STAGE)
eco-views: $(ECO_FLOW)/$(ECO_VIEW_STAGE).odb
	$(ECO_MAKE) views picture worst-paths

.PHONY: eco-picture
eco-picture: eco-views
	$(MAKE) --no-print-directory $(ECO_PICTURE)

# sign-off of the ECO
# The sign-off command on the ECO's configuration, then the project's own
# checks on the ECO layout: those that read a layout or a netlist, the
# floorplan and scan check on the final layout with the ECO's chain list, and
# the abstract and pin order, which must equal the base's.
ECO_CHECKS_BUILD := $(ECO_DIR)/checks
ECO_CHECKS := check-clock-slew check-clock-layers check-m7 check-vt check-reset-x check-scan \
	check-clock-gating-final check-abstract-drc check-liberty clock-figures $(ECO_KIND_CHECKS)

.PHONY: eco-signoff eco-checks eco-selftest check-eco-floorplan check-eco-abstract selftest-eco-abstract
eco-signoff: eco-views eco-picture eco-paths
	status=0; \
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -D views=$(ECO_VIEW_DIR) -D synth_dir=$(ECO_SYNTH_DIR) \
		-j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k eco-checks || status=1; \
	exit $$status

eco-checks: eco-views check-eco-floorplan check-eco-abstract $(ECO_KIND_SOURCE_CHECKS)
	$(ECO_MAKE) -k CHECKS_BUILD=$(ECO_CHECKS_BUILD) RESET_X_RTL=$(ECO_SRC)/rtl/files.f \
		RESET_X_MODELS="$(ECO_SRC)/tb/models/*.v" $(ECO_KIND_CHECK_SETTINGS) $(ECO_CHECKS)

check-eco-floorplan: $(ECO_FLOW)/$(ECO_VIEW_STAGE).odb
	$(PYTHON) scripts/check_floorplan.py --settings $(FLOW_SETTINGS) --pin-order flow/pin_order.cfg \
		--sized $(ECO_BASE_FLOW)/3_scan_swap.def --chains $(ECO_CHAINS) \
		--known-miss $(FLOORPLAN_KNOWN_MISSES) $(ECO_FLOW)/$(ECO_VIEW_STAGE).def

eco_abstract_files := $(TOP).lef $(TOP).pins
define compare_abstract
status=0; for file in $(eco_abstract_files); do \
	if cmp -s $(1)/$$file $(2)/$$file; then echo "same as the base: $$file"; \
	else echo "FAIL: $$file differs from the base"; status=1; fi; \
	done; exit $$status
endef

check-eco-abstract: eco-views
	@$(call compare_abstract,$(ECO_BASE_VIEWS),$(ECO_VIEW_DIR))

# a pin order with one pin moved must fail
selftest-eco-abstract: eco-views
	rm -rf $(ECO_DIR)/selftest_abstract && mkdir -p $(ECO_DIR)/selftest_abstract
	cp $(addprefix $(ECO_VIEW_DIR)/,$(eco_abstract_files)) $(ECO_DIR)/selftest_abstract/
	awk 'NR == 1 { sub(/[0-9.]+$$/, sprintf("%.3f", $$NF + 0.048)) } { print }' $(ECO_VIEW_DIR)/$(TOP).pins \
		> $(ECO_DIR)/selftest_abstract/$(TOP).pins
	@$(call expect_failure,($(call compare_abstract,$(ECO_BASE_VIEWS),$(ECO_DIR)/selftest_abstract)),$(ECO_DIR)/selftest_abstract.log,pin moved by one track)

eco-selftest: selftest-eco-base selftest-eco-abstract

# hand-off set of the ECO, by the same rules from the ECO database
.PHONY: eco-handoff
eco-handoff: eco-views
	$(ECO_MAKE) $(ECO_KIND_CHECK_SETTINGS) handoff-files

endif
