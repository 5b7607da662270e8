#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell
lib=/opt/orfs/flow/platforms/asap7/lib/NLDM
verilator --lint-only -Wall -I"$root/rtl/common" "$root/tests/lane/lint.vlt" \
    -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
    -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$root"/rtl/common/*.v "$root"/rtl/lane/*.v --top-module ecc_lane
mkdir -p "$root/build/lane"
yosys -q -l "$root/build/lane/elaborate.log" -p "read_liberty -lib $lib/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib; read_liberty -lib $lib/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz; read_liberty -lib $lib/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz; read_verilog -sv -I$root/rtl/common $(echo "$root"/rtl/common/*.v "$root"/rtl/lane/*.v); hierarchy -check -top ecc_lane; proc; stat"
