#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell
out="$root/build/lane/sim"
mkdir -p "$out"
cd "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 -CFLAGS -O1 --Mdir obj \
    -I"$root/rtl/common" \
    -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
    -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$root"/rtl/common/*.v "$root"/rtl/lane/*.v "$root/tests/lane/lane_tb.sv" \
    --top-module lane_tb > build.log 2>&1
./obj/Vlane_tb "$@" | tee run.log
grep -q "^LANE TEST PASS" run.log
