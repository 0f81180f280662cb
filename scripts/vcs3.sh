#!/bin/bash
# ============================================================================
# vcs3.sh : three-VC router_tile simulation in Verilator
# ============================================================================
set -u
cd "$(dirname "$0")/.."

work="${VCS3_WORK:-build/vcs3}"
mkdir -p "$work"

if ! command -v verilator > /dev/null 2>&1; then
    echo "VCS3 FAIL: verilator not found"
    exit 1
fi

if ! timeout 1200 verilator --binary --timing -j 2 +define+ROUTER_NUM_VCS=3 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        --top-module router_tile_vcs3_tb --Mdir "$work/obj" -o vcs3 \
        rtl/*.v model/macros/*.v tests/cases/icg_cell.v tb/router_tile_vcs3_tb.sv \
        > "$work/build.log" 2>&1; then
    tail -n 20 "$work/build.log"
    echo "VCS3 FAIL: build error or time-out"
    exit 1
fi

timeout 300 "$work/obj/vcs3" +verilator+quiet > "$work/sim.log" 2>&1
status=$?
cat "$work/sim.log"

if [ $status -eq 124 ]; then
    echo "VCS3 FAIL: time-out"
    exit 1
fi
if [ "$(grep '^VCS3 ' "$work/sim.log" | tail -n 1)" != "VCS3 PASS" ] || grep -q "^VCS3 FAIL" "$work/sim.log"; then
    echo "VCS3 FAIL: no pass line"
    exit 1
fi
echo "VCS3 PASS"
