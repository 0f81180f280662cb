#!/bin/bash
# ============================================================================
# partition_gatesim.sh : tile bench over one partition's gate-level netlist
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
level=""
netlist=""
odb=""
work=""
edit=""
tile=rtl/router_tile.v
plusargs=()
ones=1
seed=1
saif=""
run_timeout=${GATESIM_TIMEOUT:-600}
build_timeout=${GATESIM_BUILD_TIMEOUT:-3600}
design=signoff/designs/router_tile.json
own_cells=model/cells/asap7_cells.v
macros="model/macros/fakeregfile_64x64.v model/macros/fakeram7_256x32.v"

while [ $# -gt 0 ]; do
    case $1 in
        --level)   level=$2; shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --odb)     odb=$2; shift 2 ;;
        --work)    work=$2; shift 2 ;;
        --edit)    edit=$2; shift 2 ;;
        --tile)    tile=$2; shift 2 ;;
        --test)    plusargs+=("+test=$2"); shift 2 ;;
        --no-ones) ones=0; shift ;;
        --seed)    seed=$2; shift 2 ;;
        --timeout) run_timeout=$2; shift 2 ;;
        --saif)    saif=$2; shift 2 ;;
        *)         echo "partition_gatesim: FAIL (unknown option $1)"; exit 1 ;;
    esac
done

source_name=${netlist:+$(basename "$netlist")}
source_name=${source_name:-$(basename "$odb")}
label="partition_gatesim $level $source_name${edit:+ edited}"

fail() {
    echo "$label: FAIL ($1)"
    exit 1
}

# Runs a helper step, shows its output and fails with its reason
helper() {
    local output
    output=$(python3 scripts/partition_gatesim.py "$@" 2>&1)
    local status=$?
    echo "$output" | grep -v '^partition_gatesim: FAIL'
    if [ $status -ne 0 ]; then
        local reason
        reason=$(echo "$output" | sed -n 's/^partition_gatesim: FAIL (\(.*\))$/\1/p' | tail -n 1)
        fail "${reason:-helper $1 exited with $status}"
    fi
}

case $level in
    router_port|router_switch) ;;
    *) fail "level '$level' is not router_port or router_switch" ;;
esac
if [ -n "$saif" ] && { [ ${#plusargs[@]} -ne 1 ] || [ $ones -ne 0 ]; }; then
    fail "--saif needs exactly one run (one --test and --no-ones)"
fi
if [ -n "$netlist" ] && [ -n "$odb" ]; then
    fail "give --netlist or --odb, not both"
fi
if [ -z "$netlist$odb" ]; then
    fail "no --netlist or --odb"
fi
work=${work:-build/checks/gatesim/$level/${source_name%.*}}
mkdir -p "$work"
work=$(cd "$work" && pwd)

for tool in python3 verilator yosys timeout ${odb:+openroad}; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

# ----------------------------------------------------------------------------
# Tile copy, partitions without parameters
# ----------------------------------------------------------------------------
helper tile --tile "$tile" --out "$work/router_tile.v"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
if [ -n "$odb" ]; then
    [ -f "$odb" ] || fail "database $odb is missing"
    netlist=$work/final.v
    rm -f "$netlist"
    printf 'read_db %s\nwrite_verilog %s\n' "$(realpath "$odb")" "$netlist" > "$work/write_netlist.tcl"
    timeout 1800 openroad -no_init -exit -threads 1 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
    status=$?
    if [ $status -ne 0 ] || [ ! -s "$netlist" ]; then
        fail "openroad could not write the netlist of $odb (exit $status, log $work/write_netlist.log)"
    fi
    echo "netlist: $netlist written from $odb"
fi
[ -f "$netlist" ] || fail "netlist $netlist is missing"

if [ -n "$edit" ]; then
    helper edit --netlist "$netlist" --edit "$edit" --out "$work/netlist_edited.v"
    netlist=$work/netlist_edited.v
fi

helper files --design "$design" --level "$level" --netlist "$netlist" --tile "$tile" \
    --tile-copy "$work/router_tile.v" --out "$work/rtl_files.txt"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Only the typical libraries are read, since the function of a cell is the
# same in every corner.
liberty=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib* 2> /dev/null)
[ -n "$liberty" ] || fail "no typical ASAP7 Liberty under $FLOW_HOME/platforms/asap7/lib/NLDM"
{
    for file in $liberty; do
        echo "read_liberty -ignore_miss_func -ignore_miss_dir $file"
    done
    echo "write_verilog -noattr $work/liberty_cells.v"
} > "$work/liberty_cells.ys"
yosys -q -l "$work/liberty_cells.log" "$work/liberty_cells.ys" > /dev/null 2>&1 \
    || fail "yosys could not write cell models from Liberty (log $work/liberty_cells.log)"

# shellcheck disable=SC2046
helper cells --netlist "$netlist" $(printf -- '--macro %s ' $macros) --own "$own_cells" \
    --liberty-models "$work/liberty_cells.v" --out "$work/cells.v"

# ----------------------------------------------------------------------------
# Bench build
# ----------------------------------------------------------------------------
# --x-initial unique lets +verilator+rand+reset set every flop of the
# netlist, which has no reset on most of them.
bench_top=$(python3 -c "import json; print(json.load(open('$design'))['bench']['top'])")
bench_files=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['bench']['files']))")

# Activity of the partition's bench instance
# The bench cannot be edited, so a wrapper around it opens the dump and a
# configuration file keeps the trace to the one instance.
trace=()
if [ -n "$saif" ]; then
    instance=$(python3 -c "import json; print(json.load(open('signoff/designs/$level.json'))['bench']['instance'])") \
        || fail "no bench instance in signoff/designs/$level.json"
    trace_scope=partition_activity.bench.$instance
    printf '`verilator_config\ntracing_off -scope "*"\ntracing_on -scope "%s"\ntracing_on -scope "%s.*"\n' \
        "$trace_scope" "$trace_scope" > "$work/activity.vlt"
    cat > "$work/activity_top.sv" << EOF
module partition_activity;
    $bench_top bench ();
    initial begin
        \$dumpfile("$work/activity.saif");
        \$dumpvars;
    end
endmodule
EOF
    trace=(--trace-saif --trace-underscore "$work/activity.vlt" "$work/activity_top.sv")
    bench_top=partition_activity
fi
rm -rf "$work/obj"
started=$SECONDS
# shellcheck disable=SC2046
timeout "$build_timeout" verilator --binary --timing -j 2 --timescale 1ns/1ps --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style -Wwarn-WIDTH -Wwarn-PINMISSING \
    --top-module "$bench_top" --Mdir "$work/obj" -o bench "${trace[@]}" \
    $macros "$own_cells" "$work/cells.v" "$netlist" $(cat "$work/rtl_files.txt") $bench_files \
    > "$work/build.log" 2>&1
status=$?
build_seconds=$((SECONDS - started))
if [ $status -eq 124 ]; then
    fail "bench build timed out after $build_timeout s (log $work/build.log)"
fi
if [ $status -ne 0 ] || [ ! -x "$work/obj/bench" ]; then
    grep -m 5 '%Error' "$work/build.log"
    fail "bench build failed with exit $status (log $work/build.log)"
fi
echo "build: $build_seconds s"

# Partition pins
# A width mismatch or an open pin at a partition instance, or an open cell
# input in the netlist, is only a warning to Verilator.
pin_warnings=$(grep -E "^%Warning-(WIDTH[A-Z]*|PINMISSING): ($work/router_tile.v|$netlist):" "$work/build.log" \
    | grep -Ev "^%Warning-PINMISSING: $netlist:.*missing pin: '(Y|Q|QN|SN|CON|H|L|GCLK)'$")
if [ -n "$pin_warnings" ]; then
    echo "$pin_warnings" | head -n 5
    fail "$(echo "$pin_warnings" | wc -l) width or open-pin warnings at the partition (log $work/build.log)"
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A run passes only with exit 0, BENCH PASS as its last line ahead of the
# simulator's own notes, and no failure or error line anywhere.
run_one() {
    local name=$1
    shift
    local log=$work/runs/$name.log started=$SECONDS verdict
    timeout "$run_timeout" "$work/obj/bench" +verilator+quiet "$@" > "$log" 2>&1
    local status=$?
    local last
    last=$(grep -Ev '^- (S i m u l a t i o n|Verilator:|[^ ]+:[0-9]+: Verilog \$finish)' "$log" | tail -n 1)
    if [ $status -eq 124 ]; then
        verdict="FAIL  timed out after $run_timeout s"
    elif grep -q 'BENCH FAIL' "$log"; then
        verdict="FAIL  $(grep -m 1 'BENCH FAIL' "$log")"
    elif grep -Eq '%Error|%Fatal|Assertion failed' "$log"; then
        verdict="FAIL  $(grep -m 1 -E '%Error|%Fatal|Assertion failed' "$log")"
    elif [ $status -ne 0 ]; then
        verdict="FAIL  exit $status, last line '$last'"
    elif [ "$last" != "BENCH PASS" ]; then
        verdict="FAIL  last line '$last'"
    else
        verdict="PASS"
    fi
    printf '%-4s  %-28s %5d s  %s\n' "${verdict%%  *}" "$name" $((SECONDS - started)) \
        "$(echo "${verdict#FAIL  }" | sed 's/^PASS$//')" > "$work/runs/$name.result"
}

if [ ${#plusargs[@]} -eq 0 ]; then
    mapfile -t plusargs < <(python3 -c "import json
print('\n'.join(json.load(open('$design'))['bench']['plusargs']))")
fi
[ ${#plusargs[@]} -gt 0 ] || fail "no bench runs listed in $design"
rm -f "$work/activity.saif"

rm -rf "$work/runs"
mkdir -p "$work/runs"
names=()
started=$SECONDS
index=0
for plusarg in "${plusargs[@]}"; do
    index=$((index + 1))
    test=$(echo "${plusarg#+test=}" | tr -c 'A-Za-z0-9_\n' '_')
    starts=("seed$((seed + index - 1))")
    [ $ones -eq 1 ] && starts+=(ones)
    for start in "${starts[@]}"; do
        if [ "$start" = ones ]; then
            reset=(+verilator+rand+reset+1)
        else
            reset=(+verilator+rand+reset+2 "+verilator+seed+${start#seed}")
        fi
        while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
            wait -n
        done
        # shellcheck disable=SC2086
        run_one "$test-$start" $plusarg "${reset[@]}" &
        names+=("$test-$start")
    done
done
wait
run_seconds=$((SECONDS - started))

passed=0
for name in "${names[@]}"; do
    if [ -f "$work/runs/$name.result" ]; then
        cat "$work/runs/$name.result"
        grep -q '^PASS' "$work/runs/$name.result" && passed=$((passed + 1))
    else
        echo "FAIL  $name: no result"
    fi
done

figures="$passed of ${#names[@]} runs passed, build $build_seconds s, runs $run_seconds s"
if [ $passed -ne ${#names[@]} ]; then
    fail "$figures, logs $work/runs"
fi
if [ -n "$saif" ]; then
    grep -q "(INSTANCE ${instance##*.}\$" "$work/activity.saif" 2> /dev/null \
        || fail "no activity of $instance in $work/activity.saif"
    cp "$work/activity.saif" "$saif" || fail "could not write $saif"
    figures="$figures, activity of $instance in $saif"
fi
echo "$label: PASS ($figures)"
