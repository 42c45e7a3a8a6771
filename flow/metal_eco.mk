# metal-only change on the routed database of a release
# The edit list names the pins that move to other nets: inputs of spare gates
# taken off their ties, the spares' open outputs and the register inputs they
# now drive. The stage applies it to the routed base, routes the edited nets
# on the signal layers with every other wire and via held as the base has it,
# and adds, removes, resizes and moves no cell.
ifneq ($(ECO_PATCH_DIR),)
ifeq ($(ECO_KIND),metal)

metal_eco_stage_inputs := flow/metal_eco.tcl flow/metal_eco_route.tcl flow/metal_eco_finish.tcl \
	scripts/held_wiring.py scripts/edit_registers.py $(METAL_ECO_EDIT) $(ECO_BASE_FLOW)/$(ECO_BASE_STAGE).sha
metal_eco_base_def = $(ECO_BASE_FLOW)/$(ECO_BASE_STAGE).def

$(ECO_FLOW)/$(METAL_ECO_STAGE).sha: $(ECO_BASE_FLOW)/$(ECO_BASE_STAGE).odb $(ECO_REGISTERS) FORCE
	@mkdir -p $(ECO_FLOW)
	@cat $(FLOW_SETTINGS) $(metal_eco_stage_inputs) $(ECO_REGISTERS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The base must equal the release's hand-off, and the registers that the edit
# list changes must be those whose next state the RTL patch changes. The
# stamp hashes the register list, which is rewritten whenever a netlist is.
$(ECO_FLOW)/$(METAL_ECO_STAGE).odb: $(ECO_FLOW)/$(METAL_ECO_STAGE).sha
	$(MAKE) --no-print-directory check-eco-base
	$(PYTHON) scripts/edit_registers.py --edit $(METAL_ECO_EDIT) --changed $(ECO_REGISTERS)
	@rm -f $@
	FLOW_BUILD=$(ECO_FLOW) ECO_BASE=$(ECO_BASE_FLOW)/$(ECO_BASE_STAGE).odb ECO_EDIT_LIST=$(METAL_ECO_EDIT) \
		$(ROUTER) -exit flow/metal_eco.tcl > $(ECO_FLOW)/$(METAL_ECO_STAGE)_patch.log 2>&1 \
		|| { tail -n 20 $(ECO_FLOW)/$(METAL_ECO_STAGE)_patch.log; exit 1; }
	@grep -E "^(edited net|removed net|edit applied)" $(ECO_FLOW)/$(METAL_ECO_STAGE)_patch.log
	$(PYTHON) scripts/held_wiring.py hold --patched $(ECO_FLOW)/$(METAL_ECO_STAGE)_patched.def \
		--nets $(ECO_FLOW)/edited_nets.txt --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		--output $(ECO_FLOW)/$(METAL_ECO_STAGE)_scratch.def
	FLOW_BUILD=$(ECO_FLOW) ECO_SCRATCH_DEF=$(ECO_FLOW)/$(METAL_ECO_STAGE)_scratch.def \
		$(ROUTER) -exit flow/metal_eco_route.tcl > $(ECO_FLOW)/$(METAL_ECO_STAGE)_route.log 2>&1 \
		|| { tail -n 20 $(ECO_FLOW)/$(METAL_ECO_STAGE)_route.log; exit 1; }
	@grep -E "^Total wire length =|^Total number of vias|Number of violations" $(ECO_FLOW)/$(METAL_ECO_STAGE)_route.log | tail -n 3
	$(PYTHON) scripts/held_wiring.py route-check --held $(ECO_FLOW)/$(METAL_ECO_STAGE)_held.def \
		--routed $(ECO_FLOW)/$(METAL_ECO_STAGE)_routed.def --nets $(ECO_FLOW)/edited_nets.txt \
		--output $(ECO_FLOW)/$(METAL_ECO_STAGE)_routing.txt
	FLOW_BUILD=$(ECO_FLOW) ECO_ROUTING=$(ECO_FLOW)/$(METAL_ECO_STAGE)_routing.txt \
		$(ROUTER) -exit flow/metal_eco_finish.tcl > $(ECO_FLOW)/$(METAL_ECO_STAGE).log 2>&1 \
		|| { tail -n 20 $(ECO_FLOW)/$(METAL_ECO_STAGE).log; exit 1; }
	$(PYTHON) scripts/held_wiring.py compare --base $(metal_eco_base_def) --final $(ECO_FLOW)/$(METAL_ECO_STAGE).def \
		--routing $(ECO_FLOW)/$(METAL_ECO_STAGE)_routing.txt --nets $(ECO_FLOW)/edited_nets.txt
	@grep -E "^router markers" $(ECO_FLOW)/$(METAL_ECO_STAGE).log

# the sign-off configuration's frozen exceptions must be exactly the nets that
# the change routed; a copy without one of them must fail
.PHONY: check-eco-except selftest-eco-except
eco_except_check = $(PYTHON) scripts/check_frozen_except.py --config $(1) --nets $(ECO_FLOW)/edited_nets.txt

check-eco-except: $(ECO_FLOW)/$(METAL_ECO_STAGE).odb
	$(call eco_except_check,$(ECO_SIGNOFF_CONFIG))

selftest-eco-except: $(ECO_FLOW)/$(METAL_ECO_STAGE).odb
	@mkdir -p $(ECO_DIR)/selftest_except
	first=$$(head -n 1 $(ECO_FLOW)/edited_nets.txt); \
		sed "s/\"$$first\", //" $(ECO_SIGNOFF_CONFIG) > $(ECO_DIR)/selftest_except/config.toml; \
		! cmp -s $(ECO_SIGNOFF_CONFIG) $(ECO_DIR)/selftest_except/config.toml
	@$(call expect_failure,$(call eco_except_check,$(ECO_DIR)/selftest_except/config.toml),$(ECO_DIR)/selftest_except/check.log,excepted net left out)

eco-selftest: selftest-eco-except

# the edit list checked against a register list that names another register
# must fail, and the held-wiring checks must fail when the routed scratch
# design, or the final layout, has one wire of a held net moved
.PHONY: selftest-edit-registers selftest-held-wiring
selftest-edit-registers: $(ECO_REGISTERS)
	@mkdir -p $(ECO_DIR)/selftest_edit_registers
	sed 's/read_data\[0\]/read_data[1]/' $(ECO_REGISTERS) > $(ECO_DIR)/selftest_edit_registers/changed.txt
	! cmp -s $(ECO_REGISTERS) $(ECO_DIR)/selftest_edit_registers/changed.txt
	@$(call expect_failure,$(PYTHON) scripts/edit_registers.py --edit $(METAL_ECO_EDIT) \
		--changed $(ECO_DIR)/selftest_edit_registers/changed.txt,$(ECO_DIR)/selftest_edit_registers/check.log,other register changed)

selftest-held-wiring: $(ECO_FLOW)/$(METAL_ECO_STAGE).odb
	@mkdir -p $(ECO_DIR)/selftest_held
	awk '/^SPECIALNETS/ { inside = 1 } inside && !done && /^ *\+ ROUTED M2 / { sub(/\( [0-9]+ /, "( 1 "); done = 1 } { print }' \
		$(ECO_FLOW)/$(METAL_ECO_STAGE)_routed.def > $(ECO_DIR)/selftest_held/routed.def
	! cmp -s $(ECO_FLOW)/$(METAL_ECO_STAGE)_routed.def $(ECO_DIR)/selftest_held/routed.def
	@$(call expect_failure,$(PYTHON) scripts/held_wiring.py route-check --held $(ECO_FLOW)/$(METAL_ECO_STAGE)_held.def \
		--routed $(ECO_DIR)/selftest_held/routed.def --nets $(ECO_FLOW)/edited_nets.txt \
		--output $(ECO_DIR)/selftest_held/routing.txt,$(ECO_DIR)/selftest_held/route_check.log,held wire moved in routing)
	@grep -q 'held nets changed in routing' $(ECO_DIR)/selftest_held/route_check.log \
		|| { echo "selftest: the moved wire failed for another reason"; exit 1; }
	awk '/^NETS/ { inside = 1 } inside && !done && /^ *\+ ROUTED M2 \( [0-9]+ / { sub(/\( [0-9]+ /, "( 1 "); done = 1 } { print }' \
		$(ECO_FLOW)/$(METAL_ECO_STAGE).def > $(ECO_DIR)/selftest_held/final.def
	! cmp -s $(ECO_FLOW)/$(METAL_ECO_STAGE).def $(ECO_DIR)/selftest_held/final.def
	@$(call expect_failure,$(PYTHON) scripts/held_wiring.py compare --base $(metal_eco_base_def) \
		--final $(ECO_DIR)/selftest_held/final.def --routing $(ECO_FLOW)/$(METAL_ECO_STAGE)_routing.txt \
		--nets $(ECO_FLOW)/edited_nets.txt,$(ECO_DIR)/selftest_held/compare.log,wire of a held net moved in the final layout)
	@grep -q 'differs from the base' $(ECO_DIR)/selftest_held/compare.log \
		|| { echo "selftest: the moved final wire failed for another reason"; exit 1; }

eco-selftest: selftest-edit-registers selftest-held-wiring

.PHONY: metal-eco eco-paths
metal-eco: $(ECO_FLOW)/$(METAL_ECO_STAGE).odb

# the layout around the used spares, with the edited nets' wiring drawn over it
$(ECO_PICTURE): $(ECO_FLOW)/views/$(TOP).gds $(ECO_FLOW)/views/$(TOP).def scripts/edit_picture.py $(METAL_ECO_EDIT)
	$(PYTHON_EXE) scripts/edit_picture.py --gds $(ECO_FLOW)/views/$(TOP).gds --def $(ECO_FLOW)/views/$(TOP).def \
		--edit $(METAL_ECO_EDIT) --nets $(ECO_FLOW)/edited_nets.txt --png $@

# worst setup at SS and hold at FF through each edited net, on the base's
# views and on the change's, by the router's timer
eco_paths = VIEW=$(2) PATHS_VIEWS=$(1) PATHS_NETS=$(ECO_FLOW)/edited_nets.txt PATHS_OUT=$(3) \
	$(ROUTER) -exit flow/edited_paths.tcl > $(3:.txt=.log) 2>&1 || { tail -n 20 $(3:.txt=.log); exit 1; }

eco-paths: eco-views
	$(call eco_paths,$(ECO_BASE_VIEWS),slow,$(ECO_FLOW)/views/edited_paths_base_SS.txt)
	$(call eco_paths,$(ECO_BASE_VIEWS),fast,$(ECO_FLOW)/views/edited_paths_base_FF.txt)
	$(call eco_paths,$(ECO_FLOW)/views,slow,$(ECO_FLOW)/views/edited_paths_SS.txt)
	$(call eco_paths,$(ECO_FLOW)/views,fast,$(ECO_FLOW)/views/edited_paths_FF.txt)
	@cat $(addprefix $(ECO_FLOW)/views/edited_paths,_base_SS.txt _SS.txt _base_FF.txt _FF.txt)

endif
endif
