#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_back}
# a self-test points RTL_DIR at a broken copy
rtl=${RTL_DIR:-$root/rtl}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
models="$root/tb/models/fakeram7_64x256.v $root/tb/models/fakeram_256x64.v $root/tb/models/fakeram_256x128.v $root/tb/models/fakeregfile_128x64.v"
common="$rtl/clock_gate.v $rtl/synchronizer.v $rtl/reset_synchronizer.v $rtl/sram_64x256.v $rtl/sram_256x64.v $rtl/sram_256x128.v $rtl/fifo_ram_128x64.v"
seed=${SEED:-1}
# the core_clk period is the design file's
period_ns=$(python3 -c 'import json, sys; print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "core_clk"))' "$root/design.json") \
    || { echo "FAIL no core_clk period in $root/design.json"; exit 1; }

if [ ! -f "$cells" ]; then
    echo "FAIL cell models not found: $cells"
    exit 1
fi

run_bench() {
    name=$1
    shift
    mkdir -p "$build/$name"
    verilator --binary --timing -j 2 --threads 1 --x-assign unique --x-initial unique -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
        --top-module "$name" --Mdir "$build/$name" -o "$name" \
        "$root/tests/unit/$name.sv" "$@" $common $models "$cells" > "$build/$name/build.log" 2>&1 \
        || { echo "FAIL $name does not build, see $build/$name/build.log"; return 1; }
    "$build/$name/$name" +verilator+seed+"$seed" +verilator+rand+reset+2 "+period_ns=$period_ns" > "$build/$name/run.log" 2>&1 || true
    grep -E "^(PASS|FAIL)" "$build/$name/run.log" || true
    grep -q "^PASS $name" "$build/$name/run.log" && ! grep -q "^FAIL" "$build/$name/run.log"
}

status=0
run_bench back_clock_gate_tb || status=1
run_bench back_register_port_tb "$rtl/register_port.v" "$rtl/control_registers.v" "$rtl/table_loader.v" || status=1
run_bench back_result_fifo_tb "$rtl/result_fifo.v" || status=1
run_bench back_output_merger_tb "$rtl/output_merger.v" || status=1
exit $status
