#!/bin/bash
# usage: tests/formal/prove_decimal.sh WORK_DIR [SED_EXPRESSION]
# proves the decimal converter equal at its outputs to the one of release 1.2;
# a sed expression, where given, is applied to the build copy of the new RTL
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:?usage: prove_decimal.sh WORK_DIR [SED_EXPRESSION]}
variant=${2:-}
reference=${DECIMAL_REFERENCE:-481594d}
seconds=${PROVE_SECONDS:-1800}
# reset cycle, entry cycle, nine pipeline cycles, one more
steps=12

for tool in yosys yosys-smtbmc z3 timeout git; do
  command -v "$tool" > /dev/null || { echo "prove-decimal: $tool not found"; exit 1; }
done

rm -rf "$work"
mkdir -p "$work/reference" "$work/design"
cd "$work" || exit 1

# release 1.2 from git, modules renamed
for name in decimal_converter decimal_csa_tree decimal_prefix_or; do
  git -C "$root" show "$reference:rtl/$name.v" > "reference/$name.v" \
    || { echo "prove-decimal: $name.v not found at $reference"; exit 1; }
  sed -i -e 's/\bdecimal_\(converter\|csa_tree\|prefix_or\)\b/decimal_\1_reference/g' "reference/$name.v"
  cp "$root/rtl/$name.v" "design/$name.v"
done

if [ -n "$variant" ]; then
  sed -i -e "$variant" design/decimal_converter.v
  if cmp -s design/decimal_converter.v "$root/rtl/decimal_converter.v"; then
    echo "prove-decimal: the variant changed nothing"
    exit 1
  fi
fi

# the stage registers load on clk while their gate is open, on both sides
for copy in reference design; do
  sed -i -e 's/always @(posedge stage_clk\[\([1-9]\)\])/always @(posedge clk) if (stage_clk[\1])/' "$copy/decimal_converter.v"
  count=$(grep -c 'always @(posedge clk) if (stage_clk\[' "$copy/decimal_converter.v")
  if [ "$count" -ne 9 ] || grep -q 'posedge stage_clk' "$copy/decimal_converter.v"; then
    echo "prove-decimal: $copy has $count gated stages where 9 are expected"
    exit 1
  fi
done
cp "$root"/tests/formal/{decimal_miter.sv,clock_gate_model.v,decimal_miter.ys} .

start=$(date +%s)
yosys -q -l yosys.log decimal_miter.ys > /dev/null 2>&1 || { tail -n 20 yosys.log; echo "prove-decimal: yosys failed"; exit 1; }
timeout "$seconds" yosys-smtbmc -s z3 --unroll --noincr --logic QF_BV --noprogress -t "$steps" --dump-vcd trace.vcd miter.smt2 > smtbmc.log 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
verdict=$(grep -o 'Status: [A-Z]*' smtbmc.log | tail -n 1)
echo "prove-decimal: ${verdict:-no status} in $elapsed s, $steps steps, log $work/smtbmc.log"
if [ $status -eq 124 ]; then
  echo "prove-decimal: timed out after $seconds s"
  exit 1
fi
case "$status:$verdict" in
  "0:Status: PASSED") echo "prove-decimal PROVED"; exit 0 ;;
  *":Status: FAILED") tail -n 12 smtbmc.log; echo "prove-decimal FAILED"; exit 2 ;;
  *) tail -n 12 smtbmc.log; echo "prove-decimal: no verdict (exit $status)"; exit 1 ;;
esac
