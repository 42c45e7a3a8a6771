# the core_clk period in ns, set once in the design file; every run takes it from there
CORE_PERIOD_NS := $(shell python3 scripts/design_period.py design.json core_clk)
ifeq ($(CORE_PERIOD_NS),)
$(error the design file gives no core_clk period)
endif
export CORE_PERIOD_NS

include tools/tools.mk
-include ci.mk

OPENROAD ?= openroad
PYTHON ?= python3

FLOW_BUILD := build/flow
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= constraints/func.sdc
# the constraints read the core_clk period from the design file
FLOW_SDC_INPUTS := $(FLOW_SDC) design.json
export FLOW_BUILD FLOW_NETLIST FLOW_SDC

# stage stamps
# a stage is redone when the content of its inputs changes: its stamp hashes
# its scripts, its data and the stamp of the stage before, and is rewritten
# only when that hash differs
FLOW_SETTINGS := flow/settings.tcl
floorplan_inputs := $(FLOW_NETLIST) flow/floorplan.tcl flow/macros.tcl flow/reservation.tcl \
	flow/tapcells.tcl flow/pins.tcl flow/pin_order.cfg
pdn_inputs := flow/pdn.tcl
scan_swap_inputs := flow/scan_swap.tcl
global_place_inputs := flow/global_place.tcl flow/spare_place.tcl $(FLOW_SDC_INPUTS)
scan_stitch_inputs := flow/scan_stitch.tcl
detail_place_inputs := flow/detail_place.tcl flow/scan_enable_tree.tcl $(FLOW_SDC_INPUTS) $(ROUTER_HOOKS)

define flow_stage
$(FLOW_BUILD)/$(1).sha: $(if $(3),$(FLOW_BUILD)/$(3).odb) $(4) FORCE
	@mkdir -p $(FLOW_BUILD)
	@cat $(FLOW_SETTINGS) $(4) $(if $(3),$(FLOW_BUILD)/$(3).sha) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).sha
	@rm -f $$@
	$(ROUTER) -exit $(2) > $(FLOW_BUILD)/$(1).log 2>&1 || { tail -n 30 $(FLOW_BUILD)/$(1).log; exit 1; }
endef

$(eval $(call flow_stage,1_floorplan,flow/floorplan.tcl,,$(floorplan_inputs)))
$(eval $(call flow_stage,2_pdn,flow/pdn.tcl,1_floorplan,$(pdn_inputs)))
$(eval $(call flow_stage,3_scan_swap,flow/scan_swap.tcl,2_pdn,$(scan_swap_inputs)))
$(eval $(call flow_stage,4_global_place,flow/global_place.tcl,3_scan_swap,$(global_place_inputs)))
$(eval $(call flow_stage,5_scan_stitch,flow/scan_stitch.tcl,4_global_place,$(scan_stitch_inputs)))
$(eval $(call flow_stage,6_detail_place,flow/detail_place.tcl,5_scan_stitch,$(detail_place_inputs)))

.PHONY: floorplan place check-floorplan place-picture unit-picture congestion FORCE
FORCE:

floorplan: $(FLOW_BUILD)/3_scan_swap.odb

place: $(FLOW_BUILD)/6_detail_place.odb

# The outline was fixed at RTL freeze at 47.85%; the clock gates that came
# after the freeze took the cell area below it, and the outline was kept.
FLOORPLAN_KNOWN_MISSES := "utilization=outline fixed at RTL freeze (47.85%), the clock-gated netlist that followed is smaller"

check-floorplan: $(FLOW_BUILD)/6_detail_place.odb
	$(PYTHON) scripts/check_floorplan.py --settings $(FLOW_SETTINGS) --pin-order flow/pin_order.cfg \
		--sized $(FLOW_BUILD)/3_scan_swap.def --chains $(FLOW_BUILD)/scan_chains_placed.txt \
		--known-miss $(FLOORPLAN_KNOWN_MISSES) $(FLOW_BUILD)/6_detail_place.def
	$(spare_check) $(FLOW_BUILD)/6_detail_place.def

place-picture: $(FLOW_BUILD)/6_detail_place.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/place_picture.tcl > $(FLOW_BUILD)/place_picture.log 2>&1 \
		|| { tail -n 20 $(FLOW_BUILD)/place_picture.log; exit 1; }

# one colour for each unit, to judge the floorplan against the data flow
PICTURE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

unit-picture: $(FLOW_BUILD)/6_detail_place.odb
	$(PYTHON) scripts/unit_picture.py $(FLOW_BUILD)/6_detail_place.def $(addprefix --lef ,$(PICTURE_LEFS)) \
		--png $(FLOW_BUILD)/units.png --legend $(FLOW_BUILD)/units.txt

congestion: $(FLOW_BUILD)/6_detail_place.odb
	$(ROUTER) -exit flow/congestion.tcl > $(FLOW_BUILD)/congestion.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/congestion.log; exit 1; }
	@grep -E "Total|overflow|worst slack|tns" $(FLOW_BUILD)/congestion.log | tail -n 12

# density and worst setup slack beside each spare group, from a trial global route
.PHONY: spare-surroundings
spare-surroundings: $(FLOW_BUILD)/6_detail_place.odb
	$(ROUTER) -exit scripts/spare_surroundings.tcl > $(FLOW_BUILD)/spare_surroundings.log 2>&1 \
		|| { tail -n 30 $(FLOW_BUILD)/spare_surroundings.log; exit 1; }
	@sed -n '/^group /,$$p' $(FLOW_BUILD)/spare_surroundings.log

# Releases 1.5 and 1.6 are layouts of their own. The ECO stages of earlier releases
# (flow/functional_eco.mk, flow/metal_eco.mk, tools/eco_registers.mk, eco/)
# and the proof of 1.4 against 1.3 (tools/release_equiv.mk) are not part of
# this build; the commits of those releases run them.
ECO_PATCH_DIR :=

-include flow/backend.mk flow/handoff.mk scripts/checks.mk tools/checks.mk tools/unit_equiv.mk
-include tests/formal/formal.mk

# sign-off
# The whole chain from the checkout to GDS and the views, the sign-off command
# on them with its figures recorded in runs/signoff.csv, then the project's
# own checks. The checks run even when the command fails, so that every miss
# is known in one pass. Thread counts are pinned: 8 in the flow, 4 here.
SIGNOFF_THREADS := 4
SIGNOFF_FLAGS ?= --record

.PHONY: signoff
signoff: views picture unit-picture worst-paths
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D views=$(VIEW_DIR) -D synth_dir=$(SYNTH_DIR) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status
