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
# z3 through smtbmc has not closed the output cycle of this proof within its
# 30-minute bound (PROVE_SECONDS), nor in a run of over two hours, and the
# stage 7 sums of the two trees compared alone did not close either, so
# prove-decimal ends in a time-out and fails. prove-decimal-split below proves
# the same equality and is the required check, in make checks;
# check-decimal-unit stays beside it. The self-test closes: its variant ends
# in a counterexample at the output cycle.
#
# prove-decimal-split proves the same equality stage by stage. The two units
# differ only in what stages 7 and 8 store as sum and carry, so each changed
# stage is proved against the value it stands for, and the rest through the
# registers:
#   correspondence  every other register, cut at the registers, has the same
#                   next value in both units (equiv_simple)
#   UNIT range      while an item is valid, stages 1 to 3 hold digits of at
#                   most 9 and stages 4 to 6 groups below 10^4, 10^8 and 10^16,
#                   and each stage was loaded in the cycle before (induction
#                   with smtbmc and yices, 3 steps)
#   UNIT stages     each register reads only the stage before it, and the
#                   stored sums and carries feed only the next sum and the
#                   result
#   UNIT low        s7_sum + s7_carry = low + high * 10^16 + OFFSET exactly,
#                   with the high group below 10^16
#   UNIT full       s8_sum + s8_carry = s7_sum + s7_carry + top * 10^32 - OFFSET
#                   modulo 2^128
#   UNIT round      out_value = (s8_sum + s8_carry + round_up), negated when
#                   s8_minus is set, modulo 2^128
# for UNIT the reference (1.2) and the design (1.3). OFFSET is the constant
# that the low lemma finds, 0 in 1.2, and the full lemma takes it. Both stored
# pairs of stage 8 therefore add up to low + high * 10^16 + top * 10^32, and
# the results are equal whenever out_valid is set.
#
# The arithmetic lemmas rewrite the gate netlist (extract_fa keeps full adders
# whole) backward from the stored words into a polynomial over the register
# bits, with integer coefficients, and compare it with the value
# (backward_rewrite.py). No SAT solver takes part, since the trees are linear
# once each full adder is rewritten as a whole. In the exact stage 7 lemma, a
# product whose coefficient is a multiple of 2^107 is held back, and the held
# products must never be positive, so that the range of the high group leaves
# them zero. The clock gates are modelled as in prove-decimal, and the clock
# gate cell itself is not covered. A time-out, a crash or an undecided part
# fails (SPLIT_SECONDS, 3600 s for the whole run).
FORMAL_DIR := build/formal

.PHONY: prove-decimal selftest-prove-decimal check-decimal-unit prove-decimal-split selftest-prove-decimal-split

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

prove-decimal-split:
	tests/formal/prove_decimal_split.sh $(FORMAL_DIR)/decimal_split

# each copy is broken in one place and must be disproved in the part named
selftest-prove-decimal-split:
	@mkdir -p $(FORMAL_DIR); status=0; \
	expect() { tests/formal/prove_decimal_split.sh $(FORMAL_DIR)/decimal_split_$$1 "$$3" > $(FORMAL_DIR)/decimal_split_$$1.log 2>&1; \
	  result=$$?; grep -h ': DISPROVED' $(FORMAL_DIR)/decimal_split_$$1/verdicts.txt 2>/dev/null | sed 's/^/  /'; \
	  if [ $$result -eq 2 ] && grep -q "^$$2: DISPROVED" $(FORMAL_DIR)/decimal_split_$$1/verdicts.txt; then \
	    echo "selftest-prove-decimal-split: $$1 is disproved in $$2 as it should be"; \
	  else echo "selftest-prove-decimal-split FAILED: $$1 ended with status $$result, not disproved in $$2"; status=1; fi; }; \
	expect ten_16 "design low" 's/\(localparam \[127:0\] TEN_16 = 128.d\)10000000000000000;/\110000000000000001;/'; \
	expect constant_row "design full" "s/- LOW_OFFSET;$$/- LOW_OFFSET + 128'd1;/"; \
	expect digit_range "design range" 's/field_byte <= "9"/field_byte <= ":"/'; \
	expect status_source "design stages" "s/s8_status <= s7_status;/s8_status <= s7_status ^ {3'd0, s7_sum[0]};/"; \
	exit $$status
