#!/bin/bash
# usage: tests/formal/prove_decimal_split.sh WORK_DIR [SED_EXPRESSION]
# proves the decimal converter equal at its outputs to the one of release 1.2,
# stage by stage; exit 0 proved, 2 a part disproved, 1 a part not decided
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:?usage: prove_decimal_split.sh WORK_DIR [SED_EXPRESSION]}
variant=${2:-}
reference=${DECIMAL_REFERENCE:-481594d}
python=${PYTHON:-python3}
deadline=$(( $(date +%s) + ${SPLIT_SECONDS:-3600} ))

for tool in yosys yosys-smtbmc yices-smt2 timeout git "$python"; do
  command -v "$tool" > /dev/null || { echo "prove-decimal-split: $tool not found"; exit 1; }
done

# a command with what is left of the time bound
bounded() {
  local left=$(( deadline - $(date +%s) ))
  if [ "$left" -le 0 ]; then
    echo "time bound reached before: $*"
    return 124
  fi
  timeout "$left" "$@"
}

rm -rf "$work"
mkdir -p "$work/reference" "$work/design"
cd "$work" || exit 1

# release 1.2 from git, modules renamed
for name in decimal_converter decimal_csa_tree decimal_prefix_or; do
  git -C "$root" show "$reference:rtl/$name.v" > "reference/$name.v" \
    || { echo "prove-decimal-split: $name.v not found at $reference"; exit 1; }
  sed -i -e 's/\bdecimal_\(converter\|csa_tree\|prefix_or\)\b/decimal_\1_reference/g' "reference/$name.v"
  cp "$root/rtl/$name.v" "design/$name.v"
done

if [ -n "$variant" ]; then
  sed -i -e "$variant" design/decimal_converter.v
  if cmp -s design/decimal_converter.v "$root/rtl/decimal_converter.v"; then
    echo "prove-decimal-split: the variant changed nothing"
    exit 1
  fi
fi

# the stage registers load on clk while their gate is open, on both sides
for copy in reference design; do
  sed -i -e 's/always @(posedge stage_clk\[\([1-9]\)\])/always @(posedge clk) if (stage_clk[\1])/' "$copy/decimal_converter.v"
  count=$(grep -c 'always @(posedge clk) if (stage_clk\[' "$copy/decimal_converter.v")
  if [ "$count" -ne 9 ] || grep -q 'posedge stage_clk' "$copy/decimal_converter.v"; then
    echo "prove-decimal-split: $copy has $count gated stages where 9 are expected"
    exit 1
  fi
done
cp "$root"/tests/formal/{clock_gate_model.v,decimal_correspondence.ys} .

# range properties inside a copy of each unit
for unit in reference design; do
  mkdir "range_$unit"
  cp "$unit"/*.v "$root/tests/formal/decimal_range.vh" "range_$unit/"
  if [ "$(tail -n 1 "range_$unit/decimal_converter.v")" != "endmodule" ]; then
    echo "prove-decimal-split: the $unit unit does not end in endmodule"
    exit 1
  fi
  sed -i -e '$ d' "range_$unit/decimal_converter.v"
  printf '`include "decimal_range.vh"\n\nendmodule\n' >> "range_$unit/decimal_converter.v"
done

start=$(date +%s)
: > verdicts.txt
verdict() {
  echo "$1: $2" >> verdicts.txt
  echo "prove-decimal-split: $1: $2"
}

# gate netlists of both units, the correspondence and the range models, side by side
netlist() {
  bounded yosys -q -l "$1_netlist.log" -p "read_verilog clock_gate_model.v;
    read_verilog $1/decimal_prefix_or.v $1/decimal_csa_tree.v $1/decimal_converter.v;
    hierarchy -check -top $2; proc; flatten; opt -nosdff; simplemap; opt -nosdff;
    extract_fa; opt_clean; stat; write_json $1.json" > /dev/null 2>&1
}
range_model() {
  bounded yosys -q -l "range_$1.log" -p "read_verilog clock_gate_model.v;
    read_verilog range_$1/decimal_prefix_or.v range_$1/decimal_csa_tree.v;
    read_verilog -formal -I range_$1 range_$1/decimal_converter.v;
    hierarchy -check -top $2; proc; flatten; delete -output o:*; opt_clean; opt -full;
    async2sync; dffunmap; opt_clean; stat; write_smt2 -wires range_$1.smt2" > /dev/null 2>&1
}
netlist reference decimal_converter_reference & reference_job=$!
netlist design decimal_converter & design_job=$!
bounded yosys -q -l correspondence.log decimal_correspondence.ys > /dev/null 2>&1 & correspondence_job=$!
{ range_model reference decimal_converter_reference && range_model design decimal_converter; } & range_job=$!

# registers other than the changed sums and carries: the same next value in both units
wait $correspondence_job
status=$?
proven=$(grep -o 'Of those cells [0-9]* are proven and [0-9]* are unproven' correspondence.log | tail -n 1)
if [ $status -eq 0 ] && grep -q 'Equivalence successfully proven' correspondence.log; then
  verdict correspondence "PROVED ($proven)"
elif grep -q 'unproven \$equiv cells' correspondence.log; then
  verdict correspondence "DISPROVED ($proven)"
  grep 'Unproven \$equiv' correspondence.log | head -n 5
else
  verdict correspondence "UNDECIDED (yosys exit $status)"
  tail -n 5 correspondence.log
fi

# digit and group ranges of stages 1 to 6, and every stage loaded while its item is valid
wait $range_job
status=$?
for unit in reference design; do
  if [ $status -ne 0 ]; then
    verdict "$unit range" "UNDECIDED (yosys exit $status)"
    tail -n 5 "range_$unit.log"
    continue
  fi
  bounded yosys-smtbmc -s yices --presat --noprogress -t 3 "range_$unit.smt2" > "range_${unit}_base.log" 2>&1
  base=$?
  bounded yosys-smtbmc -s yices -i --noprogress -t 3 "range_$unit.smt2" > "range_${unit}_step.log" 2>&1
  step=$?
  if [ $base -eq 0 ] && [ $step -eq 0 ] && grep -q 'Status: PASSED' "range_${unit}_base.log" \
      && grep -q 'Temporal induction successful' "range_${unit}_step.log"; then
    verdict "$unit range" "PROVED (base case and induction step, 3 steps)"
  elif grep -q 'Status: FAILED' "range_${unit}_base.log" "range_${unit}_step.log"; then
    verdict "$unit range" "DISPROVED ($(grep -l 'Status: FAILED' "range_${unit}_base.log" "range_${unit}_step.log" | tr '\n' ' '))"
    grep -h 'Assert failed' "range_${unit}_base.log" "range_${unit}_step.log" | head -n 5
  else
    verdict "$unit range" "UNDECIDED (smtbmc exit $base and $step)"
  fi
done

# stage structure and the arithmetic of stages 7, 8 and 9 in each unit
for unit in reference design; do
  if [ "$unit" = reference ]; then
    wait $reference_job
    status=$?
    module=decimal_converter_reference
  else
    wait $design_job
    status=$?
    module=decimal_converter
  fi
  if [ $status -ne 0 ]; then
    verdict "$unit netlist" "UNDECIDED (yosys exit $status)"
    tail -n 5 "${unit}_netlist.log"
    continue
  fi
  offset=
  for lemma in stages low full round; do
    arguments=()
    if [ "$lemma" = full ]; then
      if [ -z "$offset" ]; then
        verdict "$unit $lemma" "UNDECIDED (no offset from stage 7)"
        continue
      fi
      arguments=(--offset "$offset")
    fi
    bounded "$python" "$root/tests/formal/backward_rewrite.py" "$unit.json" "$module" "$lemma" "${arguments[@]}" \
      > "${unit}_$lemma.log" 2>&1
    status=$?
    grep -v '^offset=' "${unit}_$lemma.log"
    if [ "$lemma" = low ]; then
      offset=$(sed -n 's/^offset=//p' "${unit}_$lemma.log")
    fi
    case $status in
      0) verdict "$unit $lemma" PROVED ;;
      2) verdict "$unit $lemma" DISPROVED ;;
      *) verdict "$unit $lemma" "UNDECIDED (exit $status)" ;;
    esac
  done
done

elapsed=$(( $(date +%s) - start ))
parts=$(wc -l < verdicts.txt)
echo "prove-decimal-split: $parts parts in $elapsed s, verdicts in $work/verdicts.txt"
if [ "$parts" -ne 11 ]; then
  echo "prove-decimal-split: $parts parts ran where 11 are expected"
  exit 1
fi
if grep -q DISPROVED verdicts.txt; then
  echo "prove-decimal-split FAILED"
  exit 2
fi
if grep -q -v ': PROVED' verdicts.txt; then
  echo "prove-decimal-split: not decided"
  exit 1
fi
echo "prove-decimal-split PROVED"
exit 0
