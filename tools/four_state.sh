#!/usr/bin/env bash
set -euo pipefail

usage() {
    cat <<'EOF'
usage: tools/four_state.sh [--seed N] [--replace RTL_FILE=OTHER_FILE] [--add FILE]
Runs tests/four_state_tb.sv on the RTL of pinto_ecc in poppy, in four states, and fails
when any control output is X or Z from 24 core cycles into reset until 600 cycles after it.
--replace swaps one RTL file for another, --add adds a source file.
Shown to fail on a reset synchronizer that never shifts:
  tools/four_state.sh --replace rtl/common/reset_sync.v=tests/cases/four_state_reset_sync_stuck.v
EOF
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/checks/four_state
seed=1
replacements=()
additions=()
while [ $# -gt 0 ]; do
    case "$1" in
        --seed) seed=$2; shift 2 ;;
        --replace) replacements+=("$2"); shift 2 ;;
        --add) additions+=("$2"); shift 2 ;;
        -h|--help) usage; exit 0 ;;
        *) usage; echo "four_state: FAIL (unknown argument $1)"; exit 2 ;;
    esac
done

fail() {
    echo "four_state: FAIL ($1)"
    exit 1
}

command -v poppy >/dev/null || fail "poppy is not on PATH"
mkdir -p "$out"

# SOURCES
# The kit's RVT models are read as libraries, so only the cells that the RTL instantiates are built.
kit_models=(${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
[ -f "${kit_models[0]}" ] || fail "no ASAP7 RVT cell models under ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
sources=()
for pattern in 'rtl/common/*.v' 'rtl/lane/*.v' 'rtl/top/*.v' 'rtl/models/fakeregfile_128x64.v'; do
    matched=0
    for file in $pattern; do
        [ -f "$file" ] || continue
        sources+=("$file")
        matched=1
    done
    [ $matched -eq 1 ] || fail "no RTL matches $pattern"
done
for rule in ${replacements[@]+"${replacements[@]}"}; do
    original=${rule%%=*}
    substitute=${rule#*=}
    [ -f "$substitute" ] || fail "$substitute does not exist"
    found=0
    for index in "${!sources[@]}"; do
        if [ "${sources[$index]}" = "$original" ]; then
            sources[$index]=$substitute
            found=1
        fi
    done
    [ $found -eq 1 ] || fail "$original is not among the RTL sources"
done
for file in ${additions[@]+"${additions[@]}"} tests/four_state_tb.sv; do
    [ -f "$file" ] || fail "$file does not exist"
    sources+=("$file")
done
{
    echo "+incdir+rtl/common"
    printf '%s\n' "${sources[@]}"
    printf -- '-v %s\n' "${kit_models[@]}"
} > "$out/files.f"

# RUN
status=0
timeout 900 poppy sim -f "$out/files.f" --top four_state_tb --seed "$seed" --threads 2 \
    > "$out/sim.log" 2>&1 || status=$?
grep '^four_state: ' "$out/sim.log" | grep -v ': PASS' | head -45 || true
if [ $status -eq 124 ]; then
    fail "the simulation ran past 900 s, see $out/sim.log"
fi
if [ $status -ne 0 ]; then
    grep -m 5 -i 'error' "$out/sim.log" || tail -5 "$out/sim.log"
    fail "the simulator exited with $status, see $out/sim.log"
fi
verdict=$(grep '^four_state: PASS' "$out/sim.log" || true)
[ -n "$verdict" ] || fail "no verdict in $out/sim.log"
echo "$verdict"
