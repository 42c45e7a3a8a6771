#!/bin/bash
# usage: tests/run_bench.sh [test ...], for example tests/run_bench.sh workload latency
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
design_json=${BENCH_DESIGN:-design.json}
# the core_clk period is the design file's, as the sign-off bench runs take it
period_ns=$(python3 -c 'import json, sys; print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "core_clk"))' "$design_json") || { echo "no core_clk period in $design_json"; exit 1; }
# the kit cells of the RTL: clock gates and the spare groups
cell_model=$build/cells/asap7_cells.v
scripts/cell_models.sh "$cell_model" || exit 1

# the runs are the bench plusargs of the design file, or BENCH_PLUSARGS for one other run
if [ -n "${BENCH_PLUSARGS:-}" ]; then
  runs=("$BENCH_PLUSARGS")
else
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("'"$design_json"'"))["bench"]["plusargs"]))')
fi
if [ ${#runs[@]} -eq 0 ]; then
  echo "no bench runs found in $design_json"
  exit 1
fi

# design sources: those of the design file, or RTL_FILES to try the bench on other sources
mapfile -t bench < <(python3 -c 'import json; b = json.load(open("'"$design_json"'"))["bench"]; print("\n".join(["-I" + d for d in b["inc"]] + b["files"]))')
if [ -n "${RTL_FILES:-}" ]; then
  design=($RTL_FILES)
else
  mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("'"$design_json"'"))["files"]))')
  design+=("$cell_model")
fi

# BENCH_DIRECTED builds the directed tests that the sign-off bench does not hold, the discard
# after a cut record (tb/tb_discard_cut.svh), latency with the FIFOs empty
# (tb/tb_latency_worst.svh) and requests raised just before a register-port reset or while
# reg_ack is still high (tb/tb_reset_edge_write.svh), into a copy of the bench's top, which
# stays as it is, with LANES a parameter of the copy
if [ -n "${BENCH_DIRECTED:-}" ]; then
  bench_copy=$build/directed/galeforce_pce_tb.sv
  mkdir -p "$build/directed"
  perl -0pe '
    $n += s/module galeforce_pce_tb;\n\n  localparam int LANES = 2;\n/module galeforce_pce_tb #(\n  parameter int LANES = 2\n);\n\n/;
    $n += s/(  `include "tb_tests.svh"\n)/  `include "tb_discard_cut.svh"\n  `include "tb_latency_worst.svh"\n  `include "tb_reset_edge_write.svh"\n$1/;
    $n += s/test_name != "reset_held_enable"\)/test_name != "reset_held_enable" \&\& test_name != "discard_cut" \&\& test_name != "latency_worst" \&\& test_name != "reset_edge_write")/;
    $n += s/(      default: fatal\()/      "discard_cut": test_discard_cut();\n      "latency_worst": test_latency_worst();\n      "reset_edge_write": test_reset_edge_write();\n$1/;
    END { exit($n == 4 ? 0 : 1) }
  ' tb/galeforce_pce_tb.sv > "$bench_copy" || { echo "the bench's top does not take the directed tests"; exit 1; }
  for i in "${!bench[@]}"; do
    [ "${bench[$i]}" = tb/galeforce_pce_tb.sv ] && bench[$i]=$bench_copy
  done
  grep -qx -- "$bench_copy" <(printf '%s\n' "${bench[@]}") || { echo "no tb/galeforce_pce_tb.sv among the bench files"; exit 1; }
fi

# BENCH_LANES builds the directed bench, and a copy of the block's top whose LANES defaults to it,
# because the bench instantiates the block without parameters as it does a netlist
lanes=""
if [ -n "${BENCH_LANES:-}" ]; then
  [ -n "${BENCH_DIRECTED:-}" ] || { echo "BENCH_LANES needs BENCH_DIRECTED, since the bench's top fixes LANES"; exit 1; }
  top_copy=$build/lanes/galeforce_pce.v
  mkdir -p "$build/lanes"
  rm -f "$top_copy"
  for i in "${!design[@]}"; do
    if [ "$(basename "${design[$i]}")" = galeforce_pce.v ]; then
      sed "s/^    parameter LANES = 2\$/    parameter LANES = $BENCH_LANES/" "${design[$i]}" > "$top_copy"
      design[$i]=$top_copy
    fi
  done
  if ! grep -qs "^    parameter LANES = $BENCH_LANES\$" "$top_copy"; then
    echo "no LANES default of galeforce_pce.v among the design sources to set to $BENCH_LANES"
    exit 1
  fi
  lanes=-GLANES=$BENCH_LANES
fi

mkdir -p "$build/logs"
rm -f "$build"/logs/*.log

# A build is kept while the content of its sources, include folders and options is unchanged,
# so that the directed tests share one build for each LANES value.
sources=()
for entry in "${bench[@]}" "${design[@]}"; do
  case $entry in
    -I*) mapfile -t -O ${#sources[@]} sources < <(find "${entry#-I}" -maxdepth 1 -type f | sort) ;;
    *) sources+=("$entry") ;;
  esac
done
stamp=$( { verilator --version; echo "$lanes" "${bench[@]}" "${design[@]}"; cat "${sources[@]}"; } | sha256sum ) \
  || { echo "bench sources not readable"; exit 1; }
if [ -x "$build/obj/galeforce_pce_tb" ] && [ "$(cat "$build/build.sha" 2>/dev/null)" = "$stamp" ]; then
  echo "bench build kept, its sources unchanged" > "$build/build.log"
else
  rm -f "$build/build.sha"
  verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module galeforce_pce_tb --Mdir "$build/obj" -o galeforce_pce_tb $lanes \
    "${bench[@]}" "${design[@]}" > "$build/build.log" 2>&1
  if [ $? -ne 0 ]; then
    tail -n 30 "$build/build.log"
    echo "bench build failed, see $build/build.log"
    exit 1
  fi
  echo "$stamp" > "$build/build.sha"
fi

failed=0
total_start=$(date +%s%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  test_name=$(echo "$plusargs" | sed -e 's/.*+test=\([^ ]*\).*/\1/')
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$test_name"; then
    continue
  fi
  log="$build/logs/$name.log"
  start=$(date +%s%N)
  "$build/obj/galeforce_pce_tb" $plusargs "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failed=1
  fi
  printf '%-40s %s  %d.%03d s\n' "$name" "$verdict" $((milliseconds / 1000)) $((milliseconds % 1000))
  grep '^FIGURE' "$log" | sed 's/^/    /'
  if [ "$verdict" = FAIL ]; then
    grep -m 3 -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log" | sed 's/^/    /'
    [ "$last" = "BENCH PASS" ] || echo "    last line: $last"
  fi
done
milliseconds=$(( ($(date +%s%N) - total_start) / 1000000 ))
printf 'all runs: %d.%03d s\n' $((milliseconds / 1000)) $((milliseconds % 1000))
exit $failed
