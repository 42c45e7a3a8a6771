SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/galeforce_pce.toml
CI_CHECKS ?= lock,design,bench,coverage,mutants
PLACED_DEF ?= build/flow/6_detail_place.def
PLACED_NETLIST ?= build/flow/6_detail_place.v

.PHONY: ci ci-signoff ci-equiv ci-early ci-eco
ci: ci-signoff place ci-equiv ci-early check-floorplan check-decimal-unit check-unit-benches ci-eco
	@echo "ci: 8 passed, 0 failed"

ci-signoff:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_CHECKS)

# the placed netlist holds the stitched chains
ci-equiv: place
	$(MAKE) equiv EQUIV_NETLIST=$(PLACED_NETLIST) EQUIV_SCAN=1

ci-early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# release 1.4.1: the patched sources' own checks, and the sign-off bench on
# the patched RTL and testbench
ci-eco:
	$(MAKE) eco-source-checks
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only design,bench --out build/signoff/ci_eco
