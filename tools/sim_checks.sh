#!/bin/sh
# Simulator command line for the gate-level checks in checks/.
# Usage: tools/sim_checks.sh LOG TOP WORD... (sources, defines and plusargs)
# Four-state run of a netlist with the kit's cell and SRAM models, no specify
# blocks, functional SRAM models and registers starting at X.
set -u
log=$1
top=$2
shift 2
ref=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$ref/sg13g2_stdcell/verilog
srams=$ref/sg13g2_sram/verilog
exec poppy sim --top "$top" --threads "${CHECK_SIM_THREADS:-2}" -nospecify -DFUNCTIONAL \
    --timescale 1ns/1ps \
    -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
    -v "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    -v "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    -v "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    -v "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$@" >"$log" 2>&1
