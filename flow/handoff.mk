PYTHON_EXE ?= python3
HANDOFF_VIEWS ?= $(FLOW_BUILD)/views
HANDOFF_DIR ?= $(FLOW_BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 2
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS FF
HANDOFF_KIT := $(FLOW_HOME)/platforms/asap7

.PHONY: handoff handoff-files check-abstract-drc selftest-abstract-drc check-liberty selftest-liberty \
	clock-figures selftest-clock-figures

# hand-off to the chip
# The views are copied as written, and what they lack is made here: the
# constraints of each mode resolved at each corner, and the clock layer report.
handoff_copied := $(TOP).gds $(TOP).lef $(TOP)_SS.lib $(TOP)_FF.lib $(TOP).v $(TOP)_SS.spef $(TOP)_FF.spef \
	$(TOP).pins
handoff_made := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(mode)_$(corner).sdc)) \
	$(TOP).clock_layers.txt $(TOP).scan_chains.txt $(TOP).spares.txt
handoff_files := $(addprefix $(HANDOFF_DIR)/,$(handoff_copied) $(handoff_made))

handoff: views handoff-files

handoff-files: $(HANDOFF_DIR)/SHA256SUMS
	@cat $<

$(HANDOFF_DIR)/SHA256SUMS: $(handoff_files)
	cd $(HANDOFF_DIR) && sha256sum $(handoff_copied) $(handoff_made) > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS

# The abstract, netlist, pin order and parasitics come out of the sessions
# that write the DEF and the Liberty, so those stand for them.
$(addprefix $(HANDOFF_DIR)/$(TOP),.lef .v .pins): $(HANDOFF_VIEWS)/$(TOP).def
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_VIEWS)/$(TOP).gds
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(addprefix $(HANDOFF_DIR)/$(TOP)_$(corner),.lib .spef): \
	$(HANDOFF_VIEWS)/$(TOP)_$(corner).lib))
$(addprefix $(HANDOFF_DIR)/,$(handoff_copied)):
	@mkdir -p $(@D)
	test -s $(HANDOFF_VIEWS)/$(@F) && install -m 0644 $(HANDOFF_VIEWS)/$(@F) $@.new && mv $@.new $@

define handoff_sdc
$(HANDOFF_DIR)/$(TOP)_$(1)_$(2).sdc: constraints/$(1).sdc design.json scripts/handoff_sdc.tcl flow/settings.tcl \
		$(HANDOFF_VIEWS)/$(TOP).def $(HANDOFF_VIEWS)/$(TOP)_$(2).lib
	@mkdir -p $(HANDOFF_WORK)
	rm -f $$@
	HANDOFF_CORNER=$(2) HANDOFF_SDC=constraints/$(1).sdc HANDOFF_ODB=$(HANDOFF_VIEWS)/$(TOP).odb \
		HANDOFF_SPEF=$(HANDOFF_VIEWS)/$(TOP)_$(2).spef HANDOFF_OUT=$$@ HANDOFF_THREADS=$(HANDOFF_THREADS) \
		$(ROUTER) -exit scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$(1)_$(2).log 2>&1 \
		|| { tail -n 20 $(HANDOFF_WORK)/sdc_$(1)_$(2).log; rm -f $$@; exit 1; }
	@tail -n 1 $(HANDOFF_WORK)/sdc_$(1)_$(2).log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

# The report goes to the chip with its verdict, pass or fail, since the trunk
# item may be open at a release; the check itself fails in make checks.
$(HANDOFF_DIR)/$(TOP).clock_layers.txt: $(HANDOFF_VIEWS)/$(TOP).def scripts/clock_layers.py scripts/lefdef.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/clock_layers.py $< > $@.new 2>&1; status=$$?; \
		grep -q -E '^(PASS|FAIL): ' $@.new || { cat $@.new; echo "handoff: the clock layer report has no verdict"; exit 1; }; \
		[ $$status -le 1 ] || { cat $@.new; exit 1; }
	mv $@.new $@
	@tail -n 1 $@

# scan chain order for the tester, traced from the hand-off netlist itself
$(HANDOFF_DIR)/$(TOP).scan_chains.txt: $(HANDOFF_VIEWS)/$(TOP).def scripts/scan_chains.py scripts/lefdef.py
	@mkdir -p $(@D) $(HANDOFF_WORK)
	rm -f $@.new
	$(PYTHON) scripts/scan_chains.py $(HANDOFF_VIEWS)/$(TOP).v --order $@.new > $(HANDOFF_WORK)/scan_chains.log 2>&1; \
		test -s $@.new || { cat $(HANDOFF_WORK)/scan_chains.log; echo "handoff: the scan chains could not be traced"; exit 1; }
	mv $@.new $@
	@tail -n 2 $(HANDOFF_WORK)/scan_chains.log

# spare cells for metal-only changes, with their places, clocks and chain
# places, traced from the hand-off layout by the spare check, which must pass;
# with an edit list the cells it uses are marked
$(HANDOFF_DIR)/$(TOP).spares.txt: $(HANDOFF_VIEWS)/$(TOP).def scripts/check_spares.py scripts/lefdef.py \
		rtl/spare_group.v rtl/galeforce_pce.v flow/settings.tcl $(SPARE_EDIT_LIST)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	rm -f $@.new
	$(spare_check_edit) $< --list $@.new > $(HANDOFF_WORK)/spares.log 2>&1 \
		|| { cat $(HANDOFF_WORK)/spares.log; rm -f $@.new; echo "handoff: the spare cells fail their check"; exit 1; }
	mv $@.new $@
	@tail -n 1 $(HANDOFF_WORK)/spares.log

# chip wires in the reserved M7 bands against the block's own layout
# The kit's deck selects no rules, so it runs on the M6 to M8 shapes within
# a micron of the test wires.
ABSTRACT_DRC_BANDS ?= all
ABSTRACT_DRC_CPUS ?= 0-3
abstract_drc = $(PYTHON_EXE) scripts/abstract_drc.py --abstract $(HANDOFF_VIEWS)/$(TOP).lef \
	--gds $(HANDOFF_VIEWS)/$(TOP).gds --def $(HANDOFF_VIEWS)/$(TOP).def --tech $(HANDOFF_KIT)/KLayout/asap7.lyt \
	--tech-lef $(HANDOFF_KIT)/lef/asap7_tech_1x_201209.lef --deck $(HANDOFF_KIT)/drc/asap7.lydrc \
	--cpus $(ABSTRACT_DRC_CPUS)

check-abstract-drc: $(HANDOFF_VIEWS)/$(TOP).gds $(HANDOFF_VIEWS)/$(TOP).def scripts/abstract_drc.py
	@mkdir -p $(HANDOFF_WORK)/abstract_drc
	$(abstract_drc) --work $(HANDOFF_WORK)/abstract_drc --bands $(ABSTRACT_DRC_BANDS) \
		> $(HANDOFF_DIR)/abstract_drc.txt 2>&1; status=$$?; grep -v '^Warning' $(HANDOFF_DIR)/abstract_drc.txt; exit $$status

# one wire midway between two bands, over the block's own M7, must fail
selftest-abstract-drc: $(HANDOFF_VIEWS)/$(TOP).gds $(HANDOFF_VIEWS)/$(TOP).def scripts/abstract_drc.py
	@mkdir -p $(HANDOFF_WORK)/selftest/abstract_drc
	@$(call expect_failure,$(abstract_drc) --work $(HANDOFF_WORK)/selftest/abstract_drc --bands 3$(comma)4 --stray,$(HANDOFF_WORK)/selftest/abstract_drc.log,chip wire outside the bands)

# timing models against the layout's own timing, one corner a session
LIBERTY_SDC ?= constraints/func.sdc

define liberty_corner
$(HANDOFF_WORK)/liberty/layout_$(1).tsv: $(HANDOFF_VIEWS)/$(TOP).def $(HANDOFF_VIEWS)/$(TOP)_$(1).lib $(LIBERTY_SDC) design.json \
		scripts/liberty_compare.tcl
	@mkdir -p $$(@D)
	LIBERTY_CORNER=$(1) LIBERTY_ODB=$(HANDOFF_VIEWS)/$(TOP).odb LIBERTY_SPEF=$(HANDOFF_VIEWS)/$(TOP)_$(1).spef \
		LIBERTY_SDC=$(LIBERTY_SDC) LIBERTY_OUT=$$@.new LIBERTY_THREADS=$(HANDOFF_THREADS) \
		$(ROUTER) -exit scripts/liberty_compare.tcl > $$(@D)/layout_$(1).log 2>&1 \
		|| { tail -n 20 $$(@D)/layout_$(1).log; echo "FAIL: the $(1) timing session stopped"; exit 1; }
	mv $$@.new $$@
	@tail -n 1 $$(@D)/layout_$(1).log
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call liberty_corner,$(corner))))

liberty_compare = $(PYTHON) scripts/liberty_compare.py \
	$(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(if $(filter $(corner),$(1)),$(2),$(HANDOFF_VIEWS)/$(TOP)_$(corner).lib) \
		$(HANDOFF_WORK)/liberty/layout_$(corner).tsv)
liberty_tables := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/liberty/layout_$(corner).tsv)

check-liberty: $(liberty_tables) scripts/liberty_compare.py
	@mkdir -p $(HANDOFF_DIR)
	$(call liberty_compare) --table $(HANDOFF_DIR)/liberty_compare.txt

# one setup arc of the slow model moved by 20 ps must fail
selftest-liberty: $(liberty_tables) scripts/liberty_compare.py
	@mkdir -p $(HANDOFF_WORK)/selftest
	perl -0pe 's/(pin\("s_axis_tvalid"\) \{.*?timing_type : setup_rising;\s*rise_constraint\(\w+\) \{\s*values\(")([-0-9.]+)/$$1 . ($$2 + 20)/se' \
		$(HANDOFF_VIEWS)/$(TOP)_SS.lib > $(HANDOFF_WORK)/selftest/arc_moved_SS.lib
	@! cmp -s $(HANDOFF_VIEWS)/$(TOP)_SS.lib $(HANDOFF_WORK)/selftest/arc_moved_SS.lib || { echo "selftest: no arc was moved"; exit 1; }
	@$(call expect_failure,$(call liberty_compare,SS,$(HANDOFF_WORK)/selftest/arc_moved_SS.lib) --table $(HANDOFF_WORK)/selftest/arc_moved.txt,$(HANDOFF_WORK)/selftest/arc_moved.log,setup arc moved by 20 ps)

# insertion delay and skew for the chip, one corner a session
CLOCK_FIGURES_SDC ?= constraints/func.sdc

define clock_corner
$(HANDOFF_WORK)/clock/figures_$(1).txt: $(HANDOFF_VIEWS)/$(TOP).def $(HANDOFF_VIEWS)/$(TOP)_$(1).lib \
		$(CLOCK_FIGURES_SDC) design.json scripts/clock_figures.tcl
	@mkdir -p $$(@D)
	CLOCK_CORNER=$(1) CLOCK_ODB=$(HANDOFF_VIEWS)/$(TOP).odb CLOCK_SPEF=$(HANDOFF_VIEWS)/$(TOP)_$(1).spef \
		CLOCK_SDC=$(CLOCK_FIGURES_SDC) CLOCK_OUT=$$@.new CLOCK_THREADS=$(HANDOFF_THREADS) \
		$(ROUTER) -exit scripts/clock_figures.tcl > $$(@D)/figures_$(1).log 2>&1 \
		|| { tail -n 20 $$(@D)/figures_$(1).log; echo "FAIL: the $(1) clock session stopped"; exit 1; }
	mv $$@.new $$@
	@grep '^clock_figures' $$(@D)/figures_$(1).log
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call clock_corner,$(corner))))

clock-figures: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/clock/figures_$(corner).txt)
	@mkdir -p $(HANDOFF_DIR)
	{ echo "Clock latency from the clock port at the rising edge, in ps, from the routed layout and its SPEF;"; \
	  echo "'with' counts the derates of $(CLOCK_FIGURES_SDC), 'without' none; skew is the latest late less the earliest early."; \
	  echo; \
	  printf "%-6s %-8s %-9s %-8s %6s %9s %9s %7s  %s\n" corner clock sinks derates count min max skew "earliest .. latest"; \
	  cat $^; } > $(HANDOFF_DIR)/clock_figures.txt
	@cat $(HANDOFF_DIR)/clock_figures.txt

# a clock that reaches no register must stop the figures
selftest-clock-figures: $(HANDOFF_VIEWS)/$(TOP).def $(HANDOFF_VIEWS)/$(TOP)_SS.lib scripts/clock_figures.tcl
	@mkdir -p $(HANDOFF_WORK)/selftest
	sed 's/^\(create_clock -name reg_clk -period [^ ]*\) .*/\1/' $(CLOCK_FIGURES_SDC) > $(HANDOFF_WORK)/selftest/virtual_reg_clk.sdc
	@! cmp -s $(CLOCK_FIGURES_SDC) $(HANDOFF_WORK)/selftest/virtual_reg_clk.sdc || { echo "selftest: reg_clk kept its port"; exit 1; }
	@$(call expect_failure,(CLOCK_CORNER=SS CLOCK_ODB=$(HANDOFF_VIEWS)/$(TOP).odb CLOCK_SPEF=$(HANDOFF_VIEWS)/$(TOP)_SS.spef \
		CLOCK_SDC=$(HANDOFF_WORK)/selftest/virtual_reg_clk.sdc CLOCK_OUT=$(HANDOFF_WORK)/selftest/virtual_reg_clk.txt \
		CLOCK_THREADS=$(HANDOFF_THREADS) $(ROUTER) -exit scripts/clock_figures.tcl \
		> $(HANDOFF_WORK)/selftest/virtual_reg_clk_detail.log 2>&1 || { grep -m 1 Error $(HANDOFF_WORK)/selftest/virtual_reg_clk_detail.log; echo FAIL; exit 1; }),$(HANDOFF_WORK)/selftest/virtual_reg_clk.log,reg_clk without its port)
