#!/bin/bash
# ============================================================================
# signoff.sh : rebuild both revisions, sign them off, check levels
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

export NUM_CORES="${NUM_CORES:-8}"
PORT_CORES="${PORT_CORES:-4}"
log=build/checks/logs
mkdir -p "$log"

summary=()
failed=""
pending=""

# Runs a step into its log and records its result
step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "$log/$name.log" 2>&1; then
        summary+=("$(printf '%-22s PASS  %5d s  %s' "$name" $((SECONDS - started)) "$(tail -n 1 "$log/$name.log")")")
        return 0
    fi
    summary+=("$(printf '%-22s FAIL  %5d s  %s' "$name" $((SECONDS - started)) "$(tail -n 1 "$log/$name.log")")")
    failed="$failed $name"
    return 1
}

print_summary() {
    echo
    printf '%s\n' "${summary[@]}"
}

# ----------------------------------------------------------------------------
# Sign-off of one level into build/signoff/LEVEL
# ----------------------------------------------------------------------------
# An OPEN verdict has only pending rows left, so it stays pending here. The
# result goes to a file, since the partitions' runs go in the background.
signoff_level() {
    local level=$1 started=$SECONDS verdict result
    signoff run "signoff/$level.toml" --out "build/signoff/$level" > "$log/signoff-$level.log" 2>&1
    verdict=$(grep -E '^SIGNOFF [A-Z]+' "$log/signoff-$level.log" | tail -n 1)
    case "$verdict" in
        "SIGNOFF PASS"*) result=PASS ;;
        "SIGNOFF OPEN"*) result=OPEN ;;
        *)               result=FAIL ;;
    esac
    printf '%s %-22s %-4s  %5d s  %s\n' "$result" "signoff-$level" $result $((SECONDS - started)) \
        "${verdict:-no verdict}" > "$log/signoff-$level.result"
}

collect_signoff() {
    local level=$1 line
    line=$(cat "$log/signoff-$level.result" 2>/dev/null) || line="FAIL signoff-$level FAIL no result"
    case "${line%% *}" in
        PASS) ;;
        OPEN) pending="$pending signoff-$level" ;;
        *)    failed="$failed signoff-$level" ;;
    esac
    summary+=("${line#* }")
}

# ----------------------------------------------------------------------------
# Layout of every level, to GDS and views, and the partitions' sign-off
# ----------------------------------------------------------------------------
# The port (PORT_CORES threads) is laid out and signed off in the
# background while the switch (NUM_CORES threads) is laid out. The tile is
# laid out over the partitions' final views, so it waits for both; the
# switch's sign-off runs meanwhile. The tile's sign-off waits for the
# partitions', since its levels check reads their verdicts.
build_level() {
    local level=$1 started=$SECONDS result=PASS
    make --no-print-directory "final-$level" "views-$level" > "$log/build-$level.log" 2>&1 || result=FAIL
    printf '%s %-22s %-4s  %5d s  %s\n' "$result" "build-$level" $result $((SECONDS - started)) \
        "$(tail -n 1 "$log/build-$level.log")" > "$log/build-$level.result"
    [ $result = PASS ]
}

collect_build() {
    local level=$1 line
    line=$(cat "$log/build-$level.result" 2>/dev/null) || line="FAIL build-$level FAIL no result"
    summary+=("${line#* }")
    [ "${line%% *}" = PASS ] && return 0
    failed="$failed build-$level"
    return 1
}

rm -f "$log"/signoff-*.result "$log"/build-*.result
build_ok=1
( NUM_CORES=$PORT_CORES build_level router_port && signoff_level router_port ) &
port_job=$!
build_level router_switch
wait $port_job
collect_build router_port || build_ok=0
collect_build router_switch || build_ok=0
if [ $build_ok -eq 1 ]; then
    signoff_level router_switch &
    switch_job=$!
    step build-router_tile make --no-print-directory final-router_tile || build_ok=0
    wait $switch_job
    collect_signoff router_port
    collect_signoff router_switch
fi
if [ $build_ok -eq 0 ]; then
    print_summary
    echo "signoff.sh: FAIL (layout:$failed)"
    exit 1
fi
signoff_level router_tile
collect_signoff router_tile

# ----------------------------------------------------------------------------
# Checks across the levels
# ----------------------------------------------------------------------------
for check in check-scan-router_port check-scan-router_switch check-scan-router_tile check-flat check-skew \
             check-utilization check-channels check-slvt check-ir check-nested-pins; do
    step "$check" make --no-print-directory -f scripts/checks.mk "$check"
done

# ----------------------------------------------------------------------------
# ECO revision on the base's final databases
# ----------------------------------------------------------------------------
# Both partitions' runs end before the tile's, whose levels check reads
# their verdicts.
if step build-eco make --no-print-directory eco-final; then
    signoff_level router_port_eco &
    port_job=$!
    signoff_level router_switch_eco
    wait $port_job
    collect_signoff router_port_eco
    collect_signoff router_switch_eco
    signoff_level router_tile_eco
    collect_signoff router_tile_eco
    step check-eco-changes make --no-print-directory check-eco-changes
fi

print_summary
if [ -n "$failed" ]; then
    echo "signoff.sh: FAIL ($(echo $failed)${pending:+; pending:$pending})"
    exit 1
fi
if [ -n "$pending" ]; then
    echo "signoff.sh: OPEN (pending:$pending)"
    exit 0
fi
echo "signoff.sh: PASS"
