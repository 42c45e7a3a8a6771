SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/galeforce_pce.toml
CI_CHECKS ?= lock,design,bench,coverage,mutants
PLACED_DEF ?= build/flow/6_detail_place.def
PLACED_NETLIST ?= build/flow/6_detail_place.v

.PHONY: ci ci-signoff ci-equiv ci-early
ci: ci-signoff place ci-equiv ci-early check-floorplan check-decimal-unit check-unit-benches check-discard-cut \
	check-discard-cut-lanes1 check-reset-edge-write check-reset-edge-write-lanes1
	@echo "ci: 11 passed, 0 failed"

ci-signoff:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_CHECKS)

# the placed netlist holds the stitched chains
ci-equiv: place
	$(MAKE) equiv EQUIV_NETLIST=$(PLACED_NETLIST) EQUIV_SCAN=1

ci-early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)
