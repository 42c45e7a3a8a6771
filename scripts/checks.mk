PYTHON ?= python3
OPENROAD ?= openroad
VERILATOR ?= verilator
FLOW_BUILD ?= build/flow
CHECKS_BUILD ?= build/checks

# layouts under check
# The kit has one set of extraction rules, so the slow corner's parasitics also serve the typical one.
CHECK_VIEWS ?= $(FLOW_BUILD)/views
LAYOUT_DEF ?= $(CHECK_VIEWS)/galeforce_pce.def
LAYOUT_SPEF ?= $(CHECK_VIEWS)/galeforce_pce_SS.spef
LAYOUT_SPEF_FF ?= $(CHECK_VIEWS)/galeforce_pce_FF.spef
SCAN_NETLIST ?= $(CHECK_VIEWS)/galeforce_pce.v
CHECK_CORNERS ?= SS FF TT
CHECK_MODES ?= func shift

.PHONY: checks check-held-enable check-discard-cut check-discard-cut-lanes1 check-reset-edge-write check-reset-edge-write-lanes1 check-latency-empty-fifos selftest-latency-empty-fifos check-clock-gating-final check-clock-slew check-clock-layers check-m7 check-vt check-scan-verilator check-selftest \
	selftest-layout selftest-clock-slew selftest-scan-verilator selftest-abstract selftest-floorplan \
	check-abstract-1.0 selftest-abstract-1.0 check-spares selftest-spares selftest-spares-edit

checks: check-clock-slew check-clock-layers check-m7 check-vt check-reset-x check-scan check-clock-gating-final \
	check-abstract-drc check-abstract-1.0 check-liberty clock-figures check-held-enable check-latency-empty-fifos check-scan-enable \
	equiv-timestamp check-decimal-unit prove-decimal-split check-unit-benches check-spares \
	check-discard-cut check-discard-cut-lanes1 check-reset-edge-write check-reset-edge-write-lanes1

# both resets across a held CONTROL write at each of 60 offsets, a run that
# the sign-off bench does not hold
check-held-enable:
	@mkdir -p $(CHECKS_BUILD)
	BENCH_BUILD=$(CHECKS_BUILD)/held_enable BENCH_PLUSARGS="+test=reset_held_enable +max_errors=100000" \
		tests/run_bench.sh > $(CHECKS_BUILD)/held_enable.log 2>&1; status=$$?; \
	grep -E '^test=' $(CHECKS_BUILD)/held_enable.log; \
	grep -h -A6 '^sweep result' $(CHECKS_BUILD)/held_enable/logs/*.log; \
	exit $$status

# the discard after a cut record, a directed test that the sign-off bench
# does not hold, at LANES = 2 and 1 (tests/run_bench.sh, BENCH_DIRECTED)
define discard_cut
	@mkdir -p $(CHECKS_BUILD)
	BENCH_BUILD=$(CHECKS_BUILD)/directed_lanes$(1) BENCH_DIRECTED=1 BENCH_LANES=$(1) BENCH_PLUSARGS="+test=discard_cut" \
		tests/run_bench.sh > $(CHECKS_BUILD)/discard_cut_lanes$(1).log 2>&1; status=$$?; \
	cat $(CHECKS_BUILD)/discard_cut_lanes$(1).log; \
	grep -h '^cut case' $(CHECKS_BUILD)/directed_lanes$(1)/logs/*.log; \
	exit $$status
endef

check-discard-cut:
	$(call discard_cut,2)

check-discard-cut-lanes1:
	$(call discard_cut,1)

# CHARACTERS and CONTROL writes raised in the reg_clk cycle before edge 1 of
# reg_rst_n by a host that the reset holds, read back after it, and CHARACTERS
# requests raised while reg_ack is still high, with and without that reset, a
# directed test of the same bench at LANES = 2 and 1; every case is reported,
# failed or not. It shares its build with the discard test.
define reset_edge_write
	@mkdir -p $(CHECKS_BUILD)
	BENCH_BUILD=$(CHECKS_BUILD)/directed_lanes$(1) BENCH_DIRECTED=1 BENCH_LANES=$(1) \
		BENCH_PLUSARGS="+test=reset_edge_write +max_errors=1000" \
		tests/run_bench.sh > $(CHECKS_BUILD)/reset_edge_write_lanes$(1).log 2>&1; status=$$?; \
	cat $(CHECKS_BUILD)/reset_edge_write_lanes$(1).log; \
	grep -h '^edge case' $(CHECKS_BUILD)/directed_lanes$(1)/logs/*.log; \
	exit $$status
endef

check-reset-edge-write:
	$(call reset_edge_write,2)

check-reset-edge-write-lanes1:
	$(call reset_edge_write,1)

# latency with the FIFOs empty, every field of a beat of 32 empty fields and of
# records of 2, 4 and 8 such beats, a run that the sign-off bench does not hold
# (LATENCY_PLUSARGS=+beat_fields=N sends beats of N fields instead)
check-latency-empty-fifos:
	@mkdir -p $(CHECKS_BUILD)
	BENCH_BUILD=$(CHECKS_BUILD)/latency_empty_fifos BENCH_DIRECTED=1 BENCH_PLUSARGS="$(strip +test=latency_worst $(LATENCY_PLUSARGS))" \
		tests/run_bench.sh > $(CHECKS_BUILD)/latency_empty_fifos.log 2>&1; status=$$?; \
	cat $(CHECKS_BUILD)/latency_empty_fifos.log; \
	grep -h -e '^record ' -e '^latency account' $(CHECKS_BUILD)/latency_empty_fifos/logs/*.log; \
	exit $$status

# The check must pass on beats of four fields, which one group a cycle takes
# within 23 cycles, and fail on beats of five.
latency_bench = BENCH_BUILD=$(1) BENCH_DIRECTED=1 BENCH_PLUSARGS="+test=latency_worst $(2)" tests/run_bench.sh

selftest-latency-empty-fifos:
	@mkdir -p $(selftest_build)
	$(call latency_bench,$(selftest_build)/latency_4,+beat_fields=4) > $(selftest_build)/latency_4.log 2>&1 \
		|| { tail -n 12 $(selftest_build)/latency_4.log; echo "selftest: beats of four fields failed"; exit 1; }
	@grep -h 'FIGURE latency_empty_fifos_cycles' $(selftest_build)/latency_4.log
	@$(call expect_failure,$(call latency_bench,$(selftest_build)/latency_5,+beat_fields=5),$(selftest_build)/latency_5.log,beats of five fields)
	@grep -q 'latency 24 cycles with the FIFOs empty is over 23' $(selftest_build)/latency_5.log \
		|| { echo "selftest: beats of five fields failed for another reason"; exit 1; }

check-clock-slew:
	@mkdir -p $(CHECKS_BUILD)
	$(call clock_slew,$(LAYOUT_DEF),$(LAYOUT_SPEF),$(LAYOUT_SPEF_FF),,$(CHECK_CORNERS),$(CHECK_MODES),$(CHECKS_BUILD)/clock_slew.log)

check-clock-layers:
	$(PYTHON) scripts/clock_layers.py $(LAYOUT_DEF)

LAYOUT_LEF ?= $(CHECK_VIEWS)/galeforce_pce.lef

check-m7:
	$(PYTHON) scripts/m7_reservation.py $(LAYOUT_DEF) --abstract $(LAYOUT_LEF)

# abstract and pin order against release 1.0
# Later releases keep the outline and pins of 1.0, so their LEF and pin order
# must be byte for byte those of the 1.0 hand-off, whose checksums the record lists.
ABSTRACT_RECORD ?= runs/release-1.0.rst
abstract_files := galeforce_pce.lef galeforce_pce.pins
abstract_compare = $(PYTHON) scripts/check_eco_base.py --record $(ABSTRACT_RECORD) --require $(abstract_files) \
	--only --views $(1)

check-abstract-1.0:
	$(call abstract_compare,$(CHECK_VIEWS))

# copies with one pin moved by a track, or one band closed in the abstract, must fail
abstract_selftest = $(selftest_build)/abstract_1.0

selftest-abstract-1.0:
	rm -rf $(abstract_selftest)
	mkdir -p $(abstract_selftest)/pin_moved $(abstract_selftest)/band_closed
	cp $(CHECK_VIEWS)/galeforce_pce.lef $(abstract_selftest)/pin_moved/
	awk 'NR == 1 { sub(/[0-9.]+$$/, sprintf("%.3f", $$NF + 0.048)) } { print }' $(CHECK_VIEWS)/galeforce_pce.pins \
		> $(abstract_selftest)/pin_moved/galeforce_pce.pins
	cp $(CHECK_VIEWS)/galeforce_pce.pins $(abstract_selftest)/band_closed/
	awk '{ print } /^    LAYER M7 ;/ { print "     RECT  4.0320 0.0000 8.1600 180.3600 ;" }' $(CHECK_VIEWS)/galeforce_pce.lef \
		> $(abstract_selftest)/band_closed/galeforce_pce.lef
	@! cmp -s $(CHECK_VIEWS)/galeforce_pce.pins $(abstract_selftest)/pin_moved/galeforce_pce.pins || { echo "selftest: no pin was moved"; exit 1; }
	@! cmp -s $(CHECK_VIEWS)/galeforce_pce.lef $(abstract_selftest)/band_closed/galeforce_pce.lef || { echo "selftest: no band was closed"; exit 1; }
	@$(call expect_failure,$(call abstract_compare,$(abstract_selftest)/pin_moved),$(abstract_selftest)/pin_moved.log,pin moved by one track)
	@$(call expect_failure,$(call abstract_compare,$(abstract_selftest)/band_closed),$(abstract_selftest)/band_closed.log,band closed in the abstract)

# the hand-off abstract with one reserved band closed must fail
selftest-abstract:
	@mkdir -p $(selftest_build)
	awk '{ print } /^    LAYER M7 ;/ { print "     RECT  4.0320 0.0000 8.1600 180.3600 ;" }' $(LAYOUT_LEF) \
		> $(selftest_build)/band_closed.lef
	@$(call expect_failure,$(PYTHON) scripts/m7_reservation.py $(LAYOUT_DEF) --abstract $(selftest_build)/band_closed.lef,$(selftest_build)/band_closed.log,band closed in the abstract)

check-vt:
	$(PYTHON) scripts/vt_mix.py $(LAYOUT_DEF)

# Verilator took 12 minutes over the 96,000-cell netlist and had not compiled its C++ 30 minutes later, where
# the simulator runs it in seconds, so check-scan runs there and this target serves where it is missing.
check-scan-verilator: $(CHECKS_BUILD)/cells/asap7_cells.v
	$(call scan_shift,$(SCAN_NETLIST),$(CHECKS_BUILD)/scan_verilator)

# clock slew: DEF, SPEF, fast corner SPEF, SDC in place of the mode's, corners, modes, log
define clock_slew
CLOCK_SLEW_DEF=$(1) CLOCK_SLEW_SPEF=$(2) CLOCK_SLEW_SPEF_FF=$(3) $(if $(4),CLOCK_SLEW_SDC_func=$(4)) \
	CORNERS="$(5)" MODES="$(6)" $(OPENROAD) -no_init -exit scripts/clock_slew.tcl > $(7) 2>&1; \
	status=$$?; grep -E '^(clock_slew|  |PASS|FAIL)' $(7); exit $$status
endef

# cell models for netlist runs, all three flavours
$(CHECKS_BUILD)/cells/asap7_cells.v: scripts/cell_models.sh
	scripts/cell_models.sh $@

# scan shift: netlist, work folder
define scan_shift
mkdir -p $(2) && $(PYTHON) scripts/scan_chains.py $(1) --hex $(2)/chains.hex || exit 1; \
	$(VERILATOR) --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb \
	--Mdir $(2)/obj -o scan_shift_tb tests/scan_shift_tb.sv $(1) tb/models/*.v $(CHECKS_BUILD)/cells/asap7_cells.v \
	> $(2)/build.log 2>&1 || { tail -n 20 $(2)/build.log; exit 2; }; \
	$(2)/obj/scan_shift_tb +chains=$(2)/chains.hex > $(2)/run.log 2>&1; \
	status=$$?; grep -v '^- ' $(2)/run.log; exit $$status
endef

# bad inputs
# Each check must pass its hand-written case and fail, with status 1, on a copy broken in one place.
selftest_build := $(CHECKS_BUILD)/selftest
selftest_def := tests/cases/layout_small.def
expect_failure = $(1) > $(2) 2>&1; status=$$?; grep -E 'FAIL|MISMATCH|[1-9][0-9]* over' $(2) | head -n 4; \
	if [ $$status -ne 1 ] || ! grep -q FAIL $(2); then echo "selftest: $(3) gave status $$status, not a failure"; exit 1; fi; \
	echo "selftest: $(3) fails as it should"

check-selftest: selftest-layout selftest-clock-slew selftest-scan selftest-scan-verilator selftest-reset-x selftest-clock-gating \
	selftest-floorplan selftest-abstract-drc selftest-abstract-1.0 selftest-liberty selftest-clock-figures \
	selftest-inserted-cells selftest-scan-enable selftest-endpoint-kinds selftest-equiv-timestamp \
	selftest-prove-decimal selftest-prove-decimal-split selftest-unit-back selftest-spares \
	selftest-spares-edit selftest-trunk-account selftest-latency-empty-fifos

selftest-layout:
	@mkdir -p $(selftest_build)
	$(PYTHON) scripts/vt_mix.py $(selftest_def)
	$(PYTHON) scripts/clock_layers.py $(selftest_def)
	$(PYTHON) scripts/m7_reservation.py $(selftest_def)
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(selftest_def) > $(selftest_build)/slvt_heavy.def
	@$(call expect_failure,$(PYTHON) scripts/vt_mix.py $(selftest_build)/slvt_heavy.def,$(selftest_build)/slvt_heavy.log,SLVT-heavy cells)
	sed 's/NEW M7 ( 6432 1215 ) ( 6432 5535 )/NEW M5 ( 6432 1215 ) ( 6432 5535 )/' $(selftest_def) > $(selftest_build)/trunk_on_m5.def
	@$(call expect_failure,$(PYTHON) scripts/clock_layers.py $(selftest_build)/trunk_on_m5.def,$(selftest_build)/trunk_on_m5.log,trunk on M5)
	awk '/^NETS/ { nets = 1 } /^END NETS/ { nets = 0 } nets && /^ *(\+ ROUTED|NEW) / { if (/;$$/) print "      ;"; next } { print }' \
		$(selftest_def) > $(selftest_build)/unrouted.def
	@$(call expect_failure,$(PYTHON) scripts/clock_layers.py $(selftest_build)/unrouted.def,$(selftest_build)/unrouted.log,unrouted trunks)
	sed 's/17600/16000/g' $(selftest_def) > $(selftest_build)/wire_in_band.def
	@$(call expect_failure,$(PYTHON) scripts/m7_reservation.py $(selftest_build)/wire_in_band.def,$(selftest_build)/wire_in_band.log,M7 wire in a band)
	sed '/LAYER M7 RECT ( 14912 0 )/d' $(selftest_def) > $(selftest_build)/two_bands.def
	@$(call expect_failure,$(PYTHON) scripts/m7_reservation.py $(selftest_build)/two_bands.def,$(selftest_build)/two_bands.log,two bands)

selftest-clock-slew:
	@mkdir -p $(selftest_build)
	$(call clock_slew,$(selftest_def),,,tests/cases/layout_small.sdc,SS FF,func,$(selftest_build)/clock_slew.log)
	sed 's/- clk_root BUFx4_ASAP7_75t_L/- clk_root HB1xp67_ASAP7_75t_R/' $(selftest_def) > $(selftest_build)/weak_root.def
	@$(call expect_failure,($(call clock_slew,$(selftest_build)/weak_root.def,,,tests/cases/layout_small.sdc,SS,func,$(selftest_build)/weak_root_detail.log)),$(selftest_build)/weak_root.log,weak clock root)

$(selftest_build)/scan_enable_tied.v: tests/cases/scan_small.v
	@mkdir -p $(@D)
	sed 's/\(chain5_b .*\)\.SE(scan_en)/\1.SE(1'"'"'b0)/' $< > $@

$(selftest_build)/scan_crossed.v: tests/cases/scan_small.v
	@mkdir -p $(@D)
	sed 's/\(chain5_c .*\)\.SI(q\[12\])/\1.SI(q[13])/' $< > $@

selftest-scan-verilator: $(CHECKS_BUILD)/cells/asap7_cells.v $(selftest_build)/scan_enable_tied.v
	$(call scan_shift,tests/cases/scan_small.v,$(selftest_build)/scan_verilator)
	@$(call expect_failure,($(call scan_shift,$(selftest_build)/scan_enable_tied.v,$(selftest_build)/scan_tied_verilator)),$(selftest_build)/scan_tied_verilator.log,scan enable tied low)

# the placed design with the mask macro turned to face the wrong way must fail
floorplan_check = $(PYTHON) scripts/check_floorplan.py --settings $(FLOW_SETTINGS) \
	--pin-order flow/pin_order.cfg --sized $(FLOW_BUILD)/3_scan_swap.def \
	--chains $(FLOW_BUILD)/scan_chains.txt --known-miss $(FLOORPLAN_KNOWN_MISSES)

# a turned macro, a band moved over the first VDD strap's M7 stripes, and a
# known miss listed for a check that passes must each fail, and so must an
# over-full core, above the utilization band, even with the miss listed
selftest-floorplan: $(FLOW_BUILD)/6_detail_place.odb
	@mkdir -p $(selftest_build)
	sed 's/\(u_mask_ram\.u_macro fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\) FN ;/\1 N ;/' \
		$(FLOW_BUILD)/6_detail_place.def > $(selftest_build)/mask_turned.def
	@$(call expect_failure,$(floorplan_check) $(selftest_build)/mask_turned.def,$(selftest_build)/mask_turned.log,mask macro turned)
	sed 's/- LAYER M7 RECT ( 4032 0 ) ( 8160 /- LAYER M7 RECT ( 8000 0 ) ( 12128 /' \
		$(FLOW_BUILD)/6_detail_place.def > $(selftest_build)/band_on_strap.def
	@$(call expect_failure,$(floorplan_check) $(selftest_build)/band_on_strap.def,$(selftest_build)/band_on_strap.log,band over a supply stripe)
	@grep -q 'M7 inside a reserved band' $(selftest_build)/band_on_strap.log
	$(PYTHON) tests/cases/utilization_copy.py --settings $(FLOW_SETTINGS) --percent 48.0 \
		$(FLOW_BUILD)/3_scan_swap.def $(selftest_build)/in_band.def
	@$(call expect_failure,$(PYTHON) scripts/check_floorplan.py --settings $(FLOW_SETTINGS) \
		--pin-order flow/pin_order.cfg --sized $(selftest_build)/in_band.def \
		--chains $(FLOW_BUILD)/scan_chains.txt --known-miss $(FLOORPLAN_KNOWN_MISSES) \
		$(FLOW_BUILD)/6_detail_place.def,$(selftest_build)/miss_passes.log,known miss that passes)
	@grep -q 'listed as a known miss but passes' $(selftest_build)/miss_passes.log
	$(PYTHON) tests/cases/utilization_copy.py --settings $(FLOW_SETTINGS) --percent 49.5 \
		$(FLOW_BUILD)/3_scan_swap.def $(selftest_build)/over_full.def
	@$(call expect_failure,$(PYTHON) scripts/check_floorplan.py --settings $(FLOW_SETTINGS) \
		--pin-order flow/pin_order.cfg --sized $(selftest_build)/over_full.def \
		--chains $(FLOW_BUILD)/scan_chains.txt --known-miss $(FLOORPLAN_KNOWN_MISSES) \
		$(FLOW_BUILD)/6_detail_place.def,$(selftest_build)/over_full.log,over-full core with the miss listed)
	@grep -q 'which the listed miss does not cover' $(selftest_build)/over_full.log

# spare cell groups
# The groups of the RTL, their reach over the rows, their ties and open
# outputs, and their flip-flops on the clocks, scan_en and the chains, on the
# placed design in check-floorplan and on the final layout here.
SPARE_REACH_UM := 25.0
SPARE_MIN_GROUPS := 40
SPARE_KNOWN_MISSES :=
spare_check = $(PYTHON) scripts/check_spares.py --settings $(FLOW_SETTINGS) --group-rtl rtl/spare_group.v \
	--top-rtl rtl/galeforce_pce.v --reach $(SPARE_REACH_UM) --min-groups $(SPARE_MIN_GROUPS) \
	$(if $(SPARE_KNOWN_MISSES),--known-miss $(SPARE_KNOWN_MISSES))

# used spares of a metal-only change
# With an edit list the final layout's used spares must be on the listed nets
# and every other spare as inserted. The placed design comes before the
# change, so check-floorplan and selftest-spares keep to the groups as inserted.
SPARE_EDIT_LIST ?=
SPARE_BASE_DEF ?=
spare_check_edit = $(spare_check) $(if $(SPARE_EDIT_LIST),--edit $(SPARE_EDIT_LIST)) \
	$(if $(SPARE_BASE_DEF),--base $(SPARE_BASE_DEF))

check-spares:
	$(spare_check_edit) $(LAYOUT_DEF)

# the placed design must pass, and copies without one group, or with one
# spare gate input moved onto a design net, must fail
spare_placed := $(FLOW_BUILD)/6_detail_place.def

selftest-spares: $(FLOW_BUILD)/6_detail_place.odb
	@mkdir -p $(selftest_build)
	$(spare_check) $(spare_placed) > $(selftest_build)/spares_placed.log 2>&1 \
		|| { cat $(selftest_build)/spares_placed.log; echo "selftest: the placed design fails the spare check"; exit 1; }
	@tail -n 1 $(selftest_build)/spares_placed.log
	perl -0pe 's/^    - u_spare_12\.\S+ .*\n//mg; s/\( u_spare_12\.\S+ \S+ \) ?//g; s/\n    - \S+\s*\+ USE SIGNAL ;(?=\n)//g' \
		$(spare_placed) > $(selftest_build)/spare_group_gone.def
	@! grep -q 'u_spare_12\.' $(selftest_build)/spare_group_gone.def || { echo "selftest: the group was not removed"; exit 1; }
	@$(call expect_failure,$(spare_check) $(selftest_build)/spare_group_gone.def,$(selftest_build)/spare_group_gone.log,group removed)
	@grep -q '^FAIL  groups: .* (1 missing, first u_spare_12)' $(selftest_build)/spare_group_gone.log \
		|| { echo "selftest: the removed group was not named"; exit 1; }
	perl -0pe 's/\( u_spare_5\.u_nand2 A \) ?//; s/^(    - \S+ \( PIN reg_addr\[0\] \))/$$1 ( u_spare_5.u_nand2 A )/m' \
		$(spare_placed) > $(selftest_build)/spare_input_moved.def
	@grep -q 'PIN reg_addr\[0\] ) ( u_spare_5.u_nand2 A )' $(selftest_build)/spare_input_moved.def \
		|| { echo "selftest: the input was not moved"; exit 1; }
	@$(call expect_failure,$(spare_check) $(selftest_build)/spare_input_moved.def,$(selftest_build)/spare_input_moved.log,spare input on a design net)
	@grep -q '^FAIL  ties: .*u_spare_5.u_nand2 A is on reg_addr\[0\]' $(selftest_build)/spare_input_moved.log

# The test edit list takes the AOI22 and an inverter of u_spare_2 into use on
# nets of the control registers. It names the base layout's nets in braces,
# which tests/cases/spare_edit_resolve.py fills in from SPARE_EDIT_LAYOUT. Its
# copy rewired by the list must pass with the list against the base layout
# and mark the two cells used. It must fail with the inverter left out of the
# list, with the inverter listed but left on its ties, with a line of three
# fields and a pin the cell lacks, and with a wrong base net.
SPARE_EDIT_LAYOUT ?= $(LAYOUT_DEF)
spare_edit_template := tests/cases/spare_edit_list.txt
spare_edit_selftest := $(selftest_build)/spare_edit
spare_edit_list := $(spare_edit_selftest)/list.txt
spare_edit_def = $(PYTHON) tests/cases/spare_edit_def.py $(SPARE_EDIT_LAYOUT) $(1) $(spare_edit_selftest)/$(2)
# a base net of the filled list, by its name in braces
spare_edit_net = $$(sed -n 's/^\# $(1) //p' $(spare_edit_list))

selftest-spares-edit: $(SPARE_EDIT_LAYOUT) $(spare_edit_template) tests/cases/spare_edit_def.py tests/cases/spare_edit_resolve.py
	rm -rf $(spare_edit_selftest)
	mkdir -p $(spare_edit_selftest)
	$(PYTHON) tests/cases/spare_edit_resolve.py $(SPARE_EDIT_LAYOUT) $(spare_edit_template) $(spare_edit_list)
	$(call spare_edit_def,$(spare_edit_list),edited.def)
	$(spare_check) $(spare_edit_selftest)/edited.def --edit $(spare_edit_list) --base $(SPARE_EDIT_LAYOUT) \
		--list $(spare_edit_selftest)/spares.txt > $(spare_edit_selftest)/edited.log 2>&1 \
		|| { cat $(spare_edit_selftest)/edited.log; echo "selftest: the edited copy fails the spare check with its list"; exit 1; }
	@grep '^PASS  edit list' $(spare_edit_selftest)/edited.log
	@tail -n 1 $(spare_edit_selftest)/edited.log
	@test "$$(grep -c ' used$$' $(spare_edit_selftest)/spares.txt)" = 2 \
		&& grep -q '^u_spare_2\.u_inv_1 .* used$$' $(spare_edit_selftest)/spares.txt \
		|| { echo "selftest: the spare list does not mark the two used cells"; exit 1; }
	grep -v '^u_spare_2\.u_inv_1 ' $(spare_edit_list) > $(spare_edit_selftest)/inverter_unlisted.txt
	@$(call expect_failure,$(spare_check) $(spare_edit_selftest)/edited.def --edit $(spare_edit_selftest)/inverter_unlisted.txt,$(spare_edit_selftest)/inverter_unlisted.log,used spare left out of the list)
	@grep -q '^FAIL  ties: .*u_spare_2\.u_inv_1 A is on eco_read_data_0_next_n, not on a tie net, and the edit list does not name it' \
		$(spare_edit_selftest)/inverter_unlisted.log || { echo "selftest: the unlisted inverter was not named"; exit 1; }
	$(call spare_edit_def,$(spare_edit_selftest)/inverter_unlisted.txt,inverter_tied.def)
	@$(call expect_failure,$(spare_check) $(spare_edit_selftest)/inverter_tied.def --edit $(spare_edit_list),$(spare_edit_selftest)/inverter_tied.log,listed spare left on its ties)
	@grep -q "^FAIL  edit list: .*u_spare_2\.u_inv_1 A (line [0-9]*) is still on its tie net $(call spare_edit_net,tie_lo)" \
		$(spare_edit_selftest)/inverter_tied.log || { echo "selftest: the tied inverter was not named"; exit 1; }
	{ sed 's/^\(u_spare_2\.u_inv_1 Y\) - /\1 /' $(spare_edit_list); echo "u_spare_2.u_nand2 C $(call spare_edit_net,tie_hi) eco_read_data_0_next_n"; } \
		> $(spare_edit_selftest)/bad_lines.txt
	@$(call expect_failure,$(spare_check) $(spare_edit_selftest)/edited.def --edit $(spare_edit_selftest)/bad_lines.txt,$(spare_edit_selftest)/bad_lines.log,edit list with bad lines)
	@grep -q '^FAIL  edit list: 6 of 8 lines read, .*(2 wrong: line [0-9]* has 3 fields, not 4; line [0-9]*: u_spare_2\.u_nand2 .* has no signal pin C)' \
		$(spare_edit_selftest)/bad_lines.log || { echo "selftest: the bad lines were not named"; exit 1; }
	sed "s/ $(call spare_edit_net,next_value) eco_read_data_0_next$$/ $(call spare_edit_net,other) eco_read_data_0_next/" $(spare_edit_list) \
		> $(spare_edit_selftest)/wrong_base.txt
	@! cmp -s $(spare_edit_list) $(spare_edit_selftest)/wrong_base.txt || { echo "selftest: no base net was changed"; exit 1; }
	@$(call expect_failure,$(spare_check) $(spare_edit_selftest)/edited.def --edit $(spare_edit_selftest)/wrong_base.txt --base $(SPARE_EDIT_LAYOUT),$(spare_edit_selftest)/wrong_base.log,wrong base net in the list)
	@grep -q "^FAIL  edit list: .* is on $(call spare_edit_net,next_value), not on $(call spare_edit_net,other) as listed" $(spare_edit_selftest)/wrong_base.log \
		|| { echo "selftest: the wrong base net was not named"; exit 1; }

# clock gating
# share of flip-flops behind a clock gate, by unit, on a synthesized or routed netlist
.PHONY: check-clock-gating selftest-clock-gating

check-clock-gating: NETLIST ?= $(SYNTH_NETLIST)
check-clock-gating:
	$(PYTHON) scripts/clock_gate_share.py $(NETLIST)

# the same share on the final netlist, with the tree's buffers and the scan cells
check-clock-gating-final:
	@mkdir -p $(CHECKS_BUILD)
	$(PYTHON) scripts/clock_gate_share.py $(VIEW_DIR)/$(TOP).v | tee $(CHECKS_BUILD)/clock_gating.txt

# a small netlist with a gate, a buffer and an inverter must pass, and a copy whose gated flop has an undriven clock must fail
clock_gating_small := $(selftest_build)/clock_gating_small.v

$(clock_gating_small): scripts/checks.mk
	@mkdir -p $(@D)
	printf '%s\n' 'module gating_small (clk, en, scan_en, d, q);' \
		'  input clk;' '  input en;' '  input scan_en;' '  input [2:0] d;' '  output [2:0] q;' \
		'  wire clk_buf;' '  wire clk_n;' '  wire gated;' '  wire [2:0] qn;' \
		'  BUFx4_ASAP7_75t_L clkbuf_0 (.A(clk), .Y(clk_buf));' \
		'  INVx2_ASAP7_75t_L clkinv_0 (.A(clk_buf), .Y(clk_n));' \
		'  ICGx1_ASAP7_75t_R \u_unit.u_gate.u_cell  (.CLK(clk_buf), .ENA(en), .SE(scan_en), .GCLK(gated));' \
		'  DFFHQNx1_ASAP7_75t_L \u_unit.first$$_DFF_P_  (.CLK(gated), .D(d[0]), .QN(qn[0]));' \
		'  SDFHx1_ASAP7_75t_L \u_unit.second$$_DFF_P_  (.CLK(clk_buf), .D(d[1]), .SE(scan_en), .SI(qn[0]), .QN(qn[1]));' \
		'  DFFLQNx1_ASAP7_75t_L \u_other.third$$_DFF_N_  (.CLK(clk_n), .D(d[2]), .QN(qn[2]));' \
		'  INVx1_ASAP7_75t_L out_0 (.A(qn[0]), .Y(q[0]));' \
		'  INVx1_ASAP7_75t_L out_1 (.A(qn[1]), .Y(q[1]));' \
		'  INVx1_ASAP7_75t_L out_2 (.A(qn[2]), .Y(q[2]));' \
		'endmodule' > $@

selftest-clock-gating: $(clock_gating_small)
	$(PYTHON) scripts/clock_gate_share.py --clock clk $(clock_gating_small)
	sed 's/\.CLK(gated)/.CLK(gated_open)/' $(clock_gating_small) > $(selftest_build)/clock_gating_undriven.v
	@$(call expect_failure,$(PYTHON) scripts/clock_gate_share.py --clock clk $(selftest_build)/clock_gating_undriven.v,$(selftest_build)/clock_gating_undriven.log,flip-flop clock undriven)

# flow-inserted cells
# counts by kind on a final layout: hold cells by their loads, slew buffers and
# rebuffers by their root driver, and the scan_en tree
INSERTED_DEF ?= $(FLOW_BUILD)/9_eco.def
inserted_cells = $(PYTHON) scripts/inserted_cells.py $(addprefix --lef ,$(CELL_LEFS))
inserted_small := tests/cases/inserted_small.def

.PHONY: inserted-cells selftest-inserted-cells

inserted-cells:
	@mkdir -p $(CHECKS_BUILD)
	$(inserted_cells) $(INSERTED_DEF) --csv $(CHECKS_BUILD)/inserted_cells.csv > $(CHECKS_BUILD)/inserted_cells.txt; \
		status=$$?; cat $(CHECKS_BUILD)/inserted_cells.txt; exit $$status

# the small case must give one hold cell with both kinds of load, and a copy with
# a cell of unknown name or a slew buffer on an undriven net must fail
selftest-inserted-cells:
	@mkdir -p $(selftest_build)
	$(inserted_cells) $(inserted_small) > $(selftest_build)/inserted_small.log
	grep '^hold, shift and functional loads  *1$$' $(selftest_build)/inserted_small.log
	sed '/^COMPONENTS/a\    - mystery_cell_1 BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;' $(inserted_small) \
		> $(selftest_build)/mystery_cell.def
	@$(call expect_failure,$(inserted_cells) $(selftest_build)/mystery_cell.def,$(selftest_build)/mystery_cell.log,cell of unknown name)
	sed 's/( _13_ Y ) //' $(inserted_small) > $(selftest_build)/undriven_slew.def
	@$(call expect_failure,$(inserted_cells) $(selftest_build)/undriven_slew.def,$(selftest_build)/undriven_slew.log,slew buffer on an undriven net)

# scan enable in shift mode
# From its input budget, scan_en must reach every SE pin of the flip-flops and
# clock gates within the shift period at SS, and after the capture edge at FF.
.PHONY: check-scan-enable selftest-scan-enable
SCAN_ENABLE_SDC ?= constraints/shift.sdc
scan_enable_timing = VIEW=$(1) SCAN_ENABLE_SDC=$(2) SCAN_ENABLE_REPORT=$(3) \
	$(ROUTER) -exit flow/scan_enable_timing.tcl > $(3:.txt=.log) 2>&1

check-scan-enable: $(CHECK_VIEWS)/galeforce_pce_SS.spef $(CHECK_VIEWS)/galeforce_pce_FF.spef
	@mkdir -p $(CHECKS_BUILD)
	status=0; \
	$(call scan_enable_timing,slow,$(SCAN_ENABLE_SDC),$(CHECKS_BUILD)/scan_enable_SS.txt) || status=1; \
	$(call scan_enable_timing,fast,$(SCAN_ENABLE_SDC),$(CHECKS_BUILD)/scan_enable_FF.txt) || status=1; \
	cat $(CHECKS_BUILD)/scan_enable_SS.txt $(CHECKS_BUILD)/scan_enable_FF.txt; \
	grep -h -e '^PASS' -e '^FAIL' -e '^Error' $(CHECKS_BUILD)/scan_enable_SS.log $(CHECKS_BUILD)/scan_enable_FF.log; \
	exit $$status

# a shift period of 200 ps leaves scan_en 140 ps from its budget to the pins, which it cannot meet
selftest-scan-enable: $(CHECK_VIEWS)/galeforce_pce_SS.spef
	@mkdir -p $(selftest_build)
	sed 's/^set shift_period .*/set shift_period 200.0/' $(SCAN_ENABLE_SDC) > $(selftest_build)/shift_short.sdc
	@$(call expect_failure,($(call scan_enable_timing,slow,$(selftest_build)/shift_short.sdc,$(selftest_build)/scan_enable_short.txt); \
		status=$$?; cat $(selftest_build)/scan_enable_short.log; exit $$status),$(selftest_build)/scan_enable_short.out,shift period of 200 ps)

# endpoint table: the small case is grouped, and an endpoint of no known kind fails
.PHONY: selftest-endpoint-kinds
selftest-endpoint-kinds:
	@mkdir -p $(selftest_build)
	$(PYTHON) scripts/endpoint_kinds.py --below 30 tests/cases/endpoints_small.tsv
	sed 's/u_timestamp\.mask_length\[4\]/u_ingress.beat_count[4]/; s/u_timestamp\.s1_error/u_result_fifo.depth[0]/' \
		tests/cases/endpoints_small.tsv > $(selftest_build)/endpoints_unknown.tsv
	@$(call expect_failure,$(PYTHON) scripts/endpoint_kinds.py --below 30 $(selftest_build)/endpoints_unknown.tsv,$(selftest_build)/endpoints_unknown.log,endpoint of no known kind)

# unit testbenches
# The front and back units and the timestamp lane run here, and the decimal
# lane in check-decimal-unit, taken as a prerequisite so that a make that asks
# for both runs it once. Every script builds with two threads. A run still
# going after UNIT_TIMEOUT seconds is stopped and fails.
.PHONY: check-unit-benches check-unit-front check-unit-back check-unit-timestamp selftest-unit-back
UNIT_BUILD := $(CURDIR)/build/unit
UNIT_TIMEOUT ?= 900

# script with its settings, log, pattern of a passed bench, number of benches
unit_benches = mkdir -p $(UNIT_BUILD) && timeout $(UNIT_TIMEOUT) env $(1) > $(2) 2>&1; status=$$?; \
	grep -v '^- ' $(2); passed=$$(grep -c -E '$(3)' $(2)); \
	if [ $$status -ne 0 ] || [ $$passed -ne $(4) ]; then \
		echo "FAIL $(notdir $(2:.log=)) benches: status $$status, $$passed of $(4) passed, see $(2)"; exit 1; fi

check-unit-benches: check-unit-front check-unit-back check-unit-timestamp check-decimal-unit
	@echo "unit benches: front, back, timestamp and decimal passed"

check-unit-front:
	@$(call unit_benches,FRONT_BUILD=$(UNIT_BUILD)/front tests/unit/run_front.sh,$(UNIT_BUILD)/front.log, PASSED$$,5)

check-unit-back:
	@$(call unit_benches,BUILD_DIR=$(UNIT_BUILD)/back tests/unit/run_back.sh,$(UNIT_BUILD)/back.log,^PASS back_,4)

check-unit-timestamp:
	@$(call unit_benches,BUILD_DIR=$(UNIT_BUILD)/lanes tests/unit/run_lanes.sh timestamp_parser,$(UNIT_BUILD)/timestamp.log,^timestamp_parser_tb PASSED,1)

# the control registers taking the request mark inverted must fail the
# register port bench, while the other three back benches still pass
unit_selftest := $(selftest_build)/unit_back

selftest-unit-back:
	rm -rf $(unit_selftest)
	mkdir -p $(unit_selftest)
	cp -r rtl $(unit_selftest)/rtl
	sed 's/~(request_fresh & request_dropped)/~(request_fresh \& ~request_dropped)/' rtl/control_registers.v \
		> $(unit_selftest)/rtl/control_registers.v
	@test "$$(diff rtl/control_registers.v $(unit_selftest)/rtl/control_registers.v | grep -c '^>')" = 1 \
		|| { echo "selftest: the mark was not inverted in exactly one line"; exit 1; }
	@$(call expect_failure,timeout $(UNIT_TIMEOUT) env RTL_DIR=$(CURDIR)/$(unit_selftest)/rtl BUILD_DIR=$(CURDIR)/$(unit_selftest)/obj \
		tests/unit/run_back.sh,$(unit_selftest)/run.log,request mark inverted)
	@grep -q '^FAIL back_register_port_tb: [0-9]* errors' $(unit_selftest)/run.log \
		|| { echo "selftest: the register port bench did not report the errors"; exit 1; }
	@test "$$(grep -c -E '^PASS back_(clock_gate|result_fifo|output_merger)_tb' $(unit_selftest)/run.log)" = 3 \
		|| { echo "selftest: a back bench that the change does not reach failed"; exit 1; }

# trunk account
# Every clock trunk wire off M6 and M7 in the routed layout, with the least
# wire that the tracks and pin shapes force at each trunk pin and the rest by
# cause, and pictures of two pins' wiring. It reads the trunk nets as the
# trunk check does and fails nothing; it runs outside CI (about three
# minutes).
TRUNK_ACCOUNT_DEF ?= $(VIEW_DIR)/galeforce_pce.def
TRUNK_ACCOUNT_DIR ?= build/trunk_account
TRUNK_ACCOUNT_PREREQ ?= views
TRUNK_ACCOUNT_WORKED ?= clkbuf_leaf_4_reg_clk/A clkbuf_leaf_20_core_clk/A \
	u_beat_buffer.g_side\[15\].u_gate_side.u_cell/CLK clkbuf_leaf_48_core_clk/A
TRUNK_ACCOUNT_GDS ?= $(TRUNK_ACCOUNT_DEF:.def=.gds)
TRUNK_PICTURE_PINS ?= clkbuf_leaf_48_core_clk/A u_beat_buffer.g_side\[15\].u_gate_side.u_cell/CLK
trunk_account = $(PYTHON) scripts/trunk_account.py

.PHONY: trunk-account selftest-trunk-account
trunk-account: $(TRUNK_ACCOUNT_PREREQ)
	@mkdir -p $(TRUNK_ACCOUNT_DIR)
	$(trunk_account) $(TRUNK_ACCOUNT_DEF) --segments $(TRUNK_ACCOUNT_DIR)/segments.csv \
		--pins $(TRUNK_ACCOUNT_DIR)/pins.csv --pieces $(TRUNK_ACCOUNT_DIR)/pieces.csv \
		$(foreach pin,$(TRUNK_ACCOUNT_WORKED),--worked '$(pin)') > $(TRUNK_ACCOUNT_DIR)/account.txt 2>&1; \
		status=$$?; cat $(TRUNK_ACCOUNT_DIR)/account.txt; exit $$status
	$(PYTHON_EXE) scripts/trunk_picture.py --gds $(TRUNK_ACCOUNT_GDS) --segments $(TRUNK_ACCOUNT_DIR)/segments.csv \
		--pieces $(TRUNK_ACCOUNT_DIR)/pieces.csv \
		$(foreach pin,$(TRUNK_PICTURE_PINS),--pin '$(pin)' --png $(TRUNK_ACCOUNT_DIR)/$(firstword $(subst /, ,$(subst \,,$(subst [,,$(subst ],,$(pin)))))).png)

# the account stops on a layout that it cannot read whole
expect_stop = $(1) > $(2) 2>&1; status=$$?; grep -E 'FAIL' $(2) | head -n 2; \
	if [ $$status -ne 2 ] || ! grep -q 'cannot account' $(2); then echo "selftest: $(3) gave status $$status, not a stop"; exit 1; fi; \
	echo "selftest: $(3) stops as it should"

selftest-trunk-account: $(TRUNK_ACCOUNT_PREREQ)
	@mkdir -p $(selftest_build)
	sed '/^TRACKS .* LAYER M3 ;$$/d' $(TRUNK_ACCOUNT_DEF) > $(selftest_build)/account_no_tracks.def
	@$(call expect_stop,$(trunk_account) $(selftest_build)/account_no_tracks.def,$(selftest_build)/account_no_tracks.log,DEF without M3 tracks)
	sed 's/^\(    - clkbuf_leaf_20_core_clk [A-Za-z0-9]*_ASAP7_75t_\)[A-Z]* /\1Q /' $(TRUNK_ACCOUNT_DEF) \
		> $(selftest_build)/account_unknown_cell.def
	@! cmp -s $(TRUNK_ACCOUNT_DEF) $(selftest_build)/account_unknown_cell.def || { echo "selftest: no cell was renamed"; exit 1; }
	@$(call expect_stop,$(trunk_account) $(selftest_build)/account_unknown_cell.def,$(selftest_build)/account_unknown_cell.log,cell missing from the LEF)
	awk '/^NETS/ { nets = 1 } /^END NETS/ { nets = 0 } \
		nets && /^    - / { cut = ($$2 == "clknet_leaf_4_core_clk") } \
		nets && cut && /^ *(\+ ROUTED|NEW) / { if (/;$$/) print "      ;"; next } { print }' \
		$(TRUNK_ACCOUNT_DEF) > $(selftest_build)/account_unrouted.def
	@$(call expect_stop,$(trunk_account) $(selftest_build)/account_unrouted.def,$(selftest_build)/account_unrouted.log,trunk net without wiring)
