#!/bin/bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

export NUM_CORES="${NUM_CORES:-8}"
log=build/ci
mkdir -p "$log"

# Function checks, beside the switch flow
function_checks() {
    local status=0
    signoff run signoff/router_tile.toml --only lock,design,bench,coverage,mutants,faults --out "$log/function-router_tile" \
        || status=1
    for level in router_port router_switch; do
        signoff run "signoff/$level.toml" --only lock,design,bench --out "$log/function-$level" \
            || status=1
    done
    return $status
}

function_checks > "$log/function.log" 2>&1 &
function_pid=$!

failed=""

# Four-state reset check
scripts/xcheck.sh > "$log/xcheck.log" 2>&1 || failed="$failed xcheck"
tail -n 1 "$log/xcheck.log"

# Three-VC reset word and credits
scripts/vcs3.sh > "$log/vcs3.log" 2>&1 || failed="$failed vcs3"
tail -n 1 "$log/vcs3.log"

# The tile's parameter pass to its partitions
python3 scripts/partition_params.py > "$log/partition-params.log" 2>&1 || failed="$failed partition-params"
tail -n 1 "$log/partition-params.log"

# Message model: two-tile bring-up run and its counterexamples
make -C model ci BUILD="$PWD/$log/model" > "$log/model.log" 2>&1 || failed="$failed model"
tail -n 1 "$log/model.log"

# Proofs behind the tile's unreachable mutants
scripts/formal.sh > "$log/formal.log" 2>&1 || failed="$failed formal"
tail -n 1 "$log/formal.log"

# Sign-off configurations of the ECO revision
for level in router_port router_switch router_tile; do
    signoff validate "signoff/${level}_eco.toml" > "$log/validate-${level}_eco.log" 2>&1 \
        || failed="$failed validate-${level}_eco"
done

# Switch partition through global placement, then its floorplan and scan check
if make gplace-router_switch > "$log/gplace-router_switch.log" 2>&1; then
    make check-floorplan-router_switch CHECK_STAGE=gplaced > "$log/check-floorplan.log" 2>&1 \
        || failed="$failed check-floorplan"
    tail -n 3 "$log/check-floorplan.log"
else
    tail -n 20 "$log/gplace-router_switch.log"
    failed="$failed gplace-router_switch"
fi

# Constraints of every level before routing
make synth-router_port synth-router_tile > "$log/synth.log" 2>&1 || failed="$failed synth"
signoff run signoff/router_switch.toml --early build/router_switch/out/gplaced.odb --out "$log/early-router_switch" \
    > "$log/early-router_switch.log" 2>&1 || failed="$failed early-router_switch"
signoff run signoff/router_port.toml --early build/router_port/out/synth.v --out "$log/early-router_port" \
    > "$log/early-router_port.log" 2>&1 || failed="$failed early-router_port"
signoff run signoff/router_tile.toml --early build/router_tile/out/synth.v --out "$log/early-router_tile" \
    > "$log/early-router_tile.log" 2>&1 || failed="$failed early-router_tile"
tail -n 1 "$log"/early-*.log

# Project checks on their bad inputs
# These follow synthesis, because the gate-level bad case edits a copy of the
# port's synthesis netlist.
tests/run_bad_cases.sh > "$log/bad-cases.log" 2>&1 || failed="$failed bad-cases"
tail -n 1 "$log/bad-cases.log"

wait $function_pid || failed="$failed function"
grep -E "^(PASS|FAIL|OPEN)|^SIGNOFF" "$log/function.log"

if [ -n "$failed" ]; then
    echo "CI FAIL:$failed"
    exit 1
fi
echo "CI PASS"
