#!/bin/sh
# builds the flood unit bench for one lane count: build.sh LANES OUTDIR
set -e
lanes=$1
out=$2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
root=$(cd "$(dirname "$0")/../.." && pwd)
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --timescale 1ns/1ps --top-module flood_tb -GLANES="$lanes" -Mdir "$out" -o flood_tb \
    "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$kit/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
    "$kit/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
    "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$cells/sg13g2_stdcell.v" \
    "$cells/sg13g2_udp.v" \
    "$root/rtl/clock_gate.sv" \
    "$root/rtl/sram_1p.sv" \
    "$root/rtl/sram_2p.sv" \
    "$root/rtl/label_xbar.sv" \
    "$root/rtl/level_queue.sv" \
    "$root/rtl/pending_nodes.sv" \
    "$root/rtl/flood_ctrl.sv" \
    "$root/tests/flood/flood_tb.sv" > "$out.log" 2>&1 || { tail -40 "$out.log"; exit 1; }
