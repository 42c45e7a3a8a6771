# decimal converter against release 1.2
# Bounded equivalence of the two units in one miter, reset in the first cycle
# and every input free after it, with the outputs compared whenever out_valid
# is set. The unit is a feed-forward pipeline without back-pressure, and every
# stage register is loaded by the valid chain when an item passes, so an
# output depends only on the item that entered nine cycles before (its
# descriptor one cycle earlier). Twelve cycles therefore cover an item that
# enters after reset, and so any later one. The clock gates are modelled as
# their open condition, enable or test_enable, on the stage registers, which
# holds for a glitch-free gate whose enable settles before the rising edge.
#
# Listed miss: z3 through smtbmc has not closed the output cycle of this proof
# within its 30-minute bound (PROVE_SECONDS), and the stage 7 sums of the two
# trees compared alone did not close either, so prove-decimal ends in a
# time-out and fails. Until it closes, check-decimal-unit is the required
# check of the value path. The self-test closes: its variant ends in a
# counterexample at the output cycle.
FORMAL_DIR := build/formal

.PHONY: prove-decimal selftest-prove-decimal check-decimal-unit

prove-decimal:
	tests/formal/prove_decimal.sh $(FORMAL_DIR)/decimal

# bit 0 of 10^16 set in a copy of the new unit must end in a counterexample
selftest-prove-decimal:
	@status=0; tests/formal/prove_decimal.sh $(FORMAL_DIR)/decimal_variant \
		's/\(localparam \[127:0\] TEN_16 = 128.d\)10000000000000000;/\110000000000000001;/' || status=$$?; \
	if [ $$status -eq 2 ]; then echo "selftest-prove-decimal passed: the variant failed the proof"; \
	else echo "selftest-prove-decimal FAILED: the variant ended with status $$status, not a counterexample"; exit 1; fi

check-decimal-unit:
	BUILD_DIR=$(CURDIR)/build/lanes SEEDS="1 2 3" tests/unit/run_lanes.sh decimal_converter
