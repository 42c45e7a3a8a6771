PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KLAYOUT ?= klayout
VIEW_DIR := $(FLOW_BUILD)/views
VIEW_STAGE ?= 9_eco
export VIEW_STAGE
ROUTE_SLACK_FLOOR ?=
ROUTER_HOOKS ?=
export ROUTE_SLACK_FLOOR ROUTER_HOOKS

backend_inputs := flow/backend.tcl $(FLOW_SDC_INPUTS) $(ROUTER_HOOKS)
cts_inputs := flow/cts.tcl flow/scan_order.tcl flow/trunk_access.tcl $(backend_inputs)
route_inputs := flow/route.tcl flow/trunk_access.tcl $(backend_inputs)
eco_inputs := flow/eco.tcl flow/trunk_access.tcl $(backend_inputs)

$(eval $(call flow_stage,7_cts,flow/cts.tcl,6_detail_place,$(cts_inputs)))
$(eval $(call flow_stage,8_route,flow/route.tcl,7_cts,$(route_inputs)))
$(eval $(call flow_stage,9_eco,flow/eco.tcl,8_route,$(eco_inputs)))

# routed layout checks
# Trunk layers and the reserved M7 bands are read from the DEF of each
# routed stage, and a failure stops the stage's target.
define routed_checks
	$(PYTHON) scripts/clock_layers.py $(FLOW_BUILD)/$(1).def
	$(PYTHON) scripts/m7_reservation.py $(FLOW_BUILD)/$(1).def
endef

.PHONY: cts route eco gds views picture
cts: $(FLOW_BUILD)/7_cts.odb

route: $(FLOW_BUILD)/8_route.odb
	$(call routed_checks,8_route)

eco: $(FLOW_BUILD)/9_eco.odb
	$(call routed_checks,9_eco)

# layout views
# One session writes the database, DEF, netlist, abstract and pin order, and
# one session for each corner writes its parasitics and timing model.
$(VIEW_DIR)/$(TOP).def: $(FLOW_BUILD)/$(VIEW_STAGE).odb flow/views.tcl $(FLOW_SETTINGS) flow/backend.tcl
	@mkdir -p $(VIEW_DIR)
	VIEW=final $(ROUTER) -exit flow/views.tcl > $(VIEW_DIR)/final.log 2>&1 \
		|| { tail -n 30 $(VIEW_DIR)/final.log; exit 1; }

$(VIEW_DIR)/$(TOP)_SS.lib: $(FLOW_BUILD)/$(VIEW_STAGE).odb flow/views.tcl $(FLOW_SETTINGS) flow/backend.tcl $(FLOW_SDC_INPUTS)
	@mkdir -p $(VIEW_DIR)
	VIEW=slow $(ROUTER) -exit flow/views.tcl > $(VIEW_DIR)/slow.log 2>&1 \
		|| { tail -n 30 $(VIEW_DIR)/slow.log; exit 1; }

$(VIEW_DIR)/$(TOP)_FF.lib: $(FLOW_BUILD)/$(VIEW_STAGE).odb flow/views.tcl $(FLOW_SETTINGS) flow/backend.tcl $(FLOW_SDC_INPUTS)
	@mkdir -p $(VIEW_DIR)
	VIEW=fast $(ROUTER) -exit flow/views.tcl > $(VIEW_DIR)/fast.log 2>&1 \
		|| { tail -n 30 $(VIEW_DIR)/fast.log; exit 1; }

# constraints by mode, as the layout was timed with them
$(VIEW_DIR)/$(TOP)_%.sdc: constraints/%.sdc
	@mkdir -p $(VIEW_DIR)
	cp $< $@

# The memories have no layout in the kit and stay black boxes.
CELL_GDS := $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
CELL_LEFS := $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(foreach macro,fakeram7_64x256 fakeram_256x64 fakeram_256x128 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
$(VIEW_DIR)/$(TOP).gds: $(VIEW_DIR)/$(TOP).def flow/gds.py flow/backend.mk
	$(KLAYOUT) -zz -rd def_file=$(VIEW_DIR)/$(TOP).def -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd tech_lef=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef -rd cell_lefs="$(CELL_LEFS)" -rd cell_gds="$(CELL_GDS)" \
		-rd allow_empty='fake(ram|regfile).*' -rd out_file=$@ -r flow/gds.py > $(VIEW_DIR)/gds.log 2>&1 \
		|| { tail -n 20 $(VIEW_DIR)/gds.log; exit 1; }
	@tail -n 1 $(VIEW_DIR)/gds.log

gds: $(VIEW_DIR)/$(TOP).gds

views: $(VIEW_DIR)/$(TOP).gds $(VIEW_DIR)/$(TOP)_SS.lib $(VIEW_DIR)/$(TOP)_FF.lib \
	$(VIEW_DIR)/$(TOP)_func.sdc $(VIEW_DIR)/$(TOP)_shift.sdc

# layout picture for the README
$(VIEW_DIR)/$(TOP).png: $(VIEW_DIR)/$(TOP).def flow/layout_picture.tcl
	PICTURE_DEF=$(VIEW_DIR)/$(TOP).def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -exit flow/layout_picture.tcl > $(VIEW_DIR)/picture.log 2>&1 \
		|| { tail -n 20 $(VIEW_DIR)/picture.log; exit 1; }

picture: $(VIEW_DIR)/$(TOP).png

# ten worst endpoints of the functional mode, setup at SS and hold at FF
$(VIEW_DIR)/worst_setup_SS.txt $(VIEW_DIR)/worst_hold_FF.txt: $(VIEW_DIR)/worst_%.txt: \
		$(VIEW_DIR)/$(TOP)_SS.lib $(VIEW_DIR)/$(TOP)_FF.lib flow/worst_paths.tcl
	VIEW=$(if $(findstring SS,$*),slow,fast) WORST_MODE=func WORST_PATHS=$@ \
		$(ROUTER) -exit flow/worst_paths.tcl > $(@:.txt=.log) 2>&1 || { tail -n 20 $(@:.txt=.log); exit 1; }
	@cat $@

.PHONY: worst-paths
worst-paths: $(VIEW_DIR)/worst_setup_SS.txt $(VIEW_DIR)/worst_hold_FF.txt

# setup endpoints of the functional mode at SS below a slack, by unit and kind
ENDPOINT_SLACK_PS ?= 0
.PHONY: endpoint-table
endpoint-table: $(VIEW_DIR)/$(TOP).def $(VIEW_DIR)/$(TOP)_SS.lib scripts/failing_endpoints.tcl scripts/endpoint_kinds.py
	ENDPOINT_OUT=$(VIEW_DIR)/endpoints_SS.tsv ENDPOINT_SLACK_PS=$(ENDPOINT_SLACK_PS) \
		$(ROUTER) -exit scripts/failing_endpoints.tcl > $(VIEW_DIR)/endpoints_SS.log 2>&1 \
		|| { tail -n 20 $(VIEW_DIR)/endpoints_SS.log; exit 1; }
	$(PYTHON) scripts/endpoint_kinds.py --below $(ENDPOINT_SLACK_PS) $(VIEW_DIR)/endpoints_SS.tsv \
		> $(VIEW_DIR)/endpoint_kinds.txt; status=$$?; cat $(VIEW_DIR)/endpoint_kinds.txt; exit $$status
