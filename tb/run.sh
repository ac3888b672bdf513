#!/usr/bin/env bash
# Builds the testbench on an open simulator, as sign-off does, and runs its
# runs from the project root. Usage: tb/run.sh [FILE_LIST [BUILD_DIR [RUN...]]],
# where a RUN is one run's plusargs (default: all twelve). BENCH_DEFINES adds
# defines, such as +define+PIC_REPLICA_LANES=6.
set -u
cd "$(dirname "$0")/.."
files=${1:-rtl/files.f}
build=${2:-build/bench}
shift $(($# < 2 ? $# : 2))
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
    runs=("+test=workload" "+test=stalls" "+test=lanes" "+test=codes" "+test=saturation"
          "+test=window" "+test=sets" "+test=reset_clk" "+test=reset_cfg" "+test=reset_both"
          "+test=random +seed=1" "+test=random +seed=2")
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module pic_tb \
    -Mdir "$build/obj" -o pic_tb_sim +define+FUNCTIONAL ${BENCH_DEFINES:-} \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    tb/models/sg13g2_slgcp_1.sv -f "$files" tb/pic_tb.sv > "$build/build.log" 2>&1
if [ ! -x "$build/obj/pic_tb_sim" ]; then
    grep -m 20 '%Error' "$build/build.log"
    echo "bench: build failed"
    exit 1
fi

passed=0
failed=0
for run in "${runs[@]}"; do
    log=$build/$(echo "$run" | tr -d '+' | tr ' =' '_-').log
    # shellcheck disable=SC2086
    timeout 300 "$build/obj/pic_tb_sim" $run +period_ns=8.6957 > "$log" 2>&1
    if grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
        passed=$((passed + 1))
        echo "pass $run $(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
    else
        failed=$((failed + 1))
        echo "FAIL $run (see $log)"
    fi
done
echo "bench: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
