#!/bin/sh
# builds the flood unit bench for one lane count: build.sh LANES OUTDIR [RTL [VERILATOR_OPTION...]]
set -e
lanes=$1
out=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${3:-$root/rtl}
shift $(($# < 3 ? $# : 3))
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --timescale 1ns/1ps --top-module flood_tb -GLANES="$lanes" -Mdir "$out" -o flood_tb "$@" \
    "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$kit/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
    "$kit/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
    "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$cells/sg13g2_stdcell.v" \
    "$cells/sg13g2_udp.v" \
    "$rtl/clock_gate.sv" \
    "$rtl/sram_1p.sv" \
    "$rtl/sram_2p.sv" \
    "$rtl/label_xbar.sv" \
    "$rtl/level_queue.sv" \
    "$rtl/pending_nodes.sv" \
    "$rtl/flood_ctrl.sv" \
    "$root/tests/flood/flood_tb.sv" > "$out.log" 2>&1 || { tail -40 "$out.log"; exit 1; }
