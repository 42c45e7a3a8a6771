#!/bin/sh
# lints the decimal and timestamp lanes and runs their testbenches in Verilator,
# once for each seed of SEEDS; arguments pick the units (decimal_converter, timestamp_parser)
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/lanes}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"

run() {
  top=$1
  shift
  bench=${top}_tb
  verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ps/1ps --top-module "$top" \
    "$root/tests/unit/lanes.vlt" "$@" "$root/rtl/clock_gate.v" "$cells" || {
      echo "$top: lint failed"
      return 1
    }
  verilator --binary --timing -Wno-SPECIFYIGN --timescale 1ps/1ps -j 2 \
    --top-module "$bench" -Mdir "$build/$bench" -o "$bench" \
    "$root/tests/unit/lanes.vlt" "$@" "$root/rtl/clock_gate.v" "$cells" \
    "$root/tests/unit/$bench.sv" > "$build/$bench.build.log" 2>&1 || {
      cat "$build/$bench.build.log"
      echo "$bench: build failed"
      return 1
    }
  for seed in ${SEEDS:-${SEED:-1}}; do
    log=$build/$bench.seed$seed.log
    "$build/$bench/$bench" +verilator+seed+$seed > "$log" 2>&1
    cat "$log"
    grep -q "^$bench PASSED" "$log" || {
      echo "$bench: seed $seed failed"
      return 1
    }
  done
}

units=${*:-decimal_converter timestamp_parser}

status=0
for unit in $units; do
  case $unit in
    decimal_converter)
      run decimal_converter "$root/rtl/decimal_converter.v" "$root/rtl/decimal_prefix_or.v" \
        "$root/rtl/decimal_csa_tree.v" || status=1 ;;
    timestamp_parser)
      run timestamp_parser "$root/rtl/timestamp_parser.v" "$root/rtl/timestamp_count_scan.v" || status=1 ;;
    *)
      echo "no lane unit $unit"
      status=1 ;;
  esac
done
if [ $status -ne 0 ]; then
  echo "lane tests FAILED"
fi
exit $status
