#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${FRONT_BUILD:-$root/build/front}
# cell and macro models, a space-separated list of folders
models=${FRONT_MODELS:-$root/tb/models}
search=""
for dir in $models; do
  search="$search -y $dir"
done
mkdir -p "$work"
# The clock gates need the kit's cell model. It is left out of the lint, and its specify
# blocks are ignored.
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
printf '`verilator_config\nlint_off -file "%s"\n' "$cells" > "$work/cells.vlt"

rtl="$root/rtl/stream_ingress.v $root/rtl/beat_buffer.v $root/rtl/byte_classifier.v
  $root/rtl/classifier_prefix_parity.v $root/rtl/classifier_popcount.v
  $root/rtl/field_scheduler.v $root/rtl/scheduler_end_finder.v $root/rtl/field_aligner.v
  $root/rtl/clock_gate.v $root/rtl/sram_64x256.v"

lint() {
  verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --default-language 1364-2005 \
    --top-module "$1" -y "$root/rtl" $search "$root/tests/unit/front.vlt" "$work/cells.vlt" -v "$cells" $2
}

lint stream_ingress "$root/rtl/stream_ingress.v"
lint beat_buffer "$root/rtl/beat_buffer.v"
lint byte_classifier "$root/rtl/byte_classifier.v"
lint field_scheduler "$root/rtl/field_scheduler.v"
lint field_aligner "$root/rtl/field_aligner.v"

run() {
  name=$1
  lanes=$2
  shift 2
  build="$work/${name}_lanes$lanes"
  verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$name" -GLANES="$lanes" -Mdir "$build" -o "$name" \
    $search -v "$cells" $rtl "$root/tests/unit/front_chain.sv" "$root/tests/unit/$name.sv" >"$build.log" 2>&1 || {
    tail -20 "$build.log"
    echo "run_front: $name did not build"
    exit 1
  }
  "$build/$name" +seed="${SEED:-1}" "$@"
}

run front_slice_tb 2
run front_chain_tb 2
run front_chain_tb 1 +alternate
run front_rate_tb 2
run front_rate_tb 1
