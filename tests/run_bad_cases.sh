#!/bin/bash
# ============================================================================
# run_bad_cases.sh : every cross-level check must reject its bad input
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases
work=build/tests/bad_cases
mkdir -p "$work"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
lefs=$FLOW_HOME/platforms/asap7/lef
tech_lef=$lefs/asap7_tech_1x_201209.lef
cell_lefs="$lefs/asap7sc7p5t_28_L_1x_220121a.lef $lefs/asap7sc7p5t_28_SL_1x_220121a.lef"

failed=""

# A case passes when the check exits non-zero and prints the expected reason
expect_failure() {
    local name=$1 reason=$2
    shift 2
    "$@" > "$work/$name.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -Eq -- "$reason" "$work/$name.log"; then
        echo "ok    $name: $(tail -n 1 "$work/$name.log")"
    else
        echo "FAIL  $name: exit $status, expected /$reason/ (log $work/$name.log)"
        failed="$failed $name"
    fi
}

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
expect_failure scan_shift "^FAIL chain  0: 3 flip-flops, inverting, output never follows" \
    python3 scripts/scan_shift.py --top scan_shift_bad --netlist $cases/scan_shift_bad.v \
    --work "$work/scan_shift"

expect_failure scan_shift_missing "scan_shift: FAIL \(netlist .* is missing\)" \
    python3 scripts/scan_shift.py --top scan_shift_bad --netlist $cases/no_such_netlist.v \
    --work "$work/scan_shift_missing"

# ----------------------------------------------------------------------------
# Partition parameters
# ----------------------------------------------------------------------------
expect_failure partition_params "^partition_params: FAIL \(router_port u_port_e overrides" \
    python3 scripts/partition_params.py --tile $cases/partition_params_bad/router_tile.v

expect_failure partition_cells "^partition_cells: a partition with a NUM_VCS other than 2" \
    bash -c "cp $cases/partition_cells_bad.v $work/partition_cells_bad.v && flow/router_tile/partition_cells.sh $work/partition_cells_bad.v"

# ----------------------------------------------------------------------------
# Flat timing and skew
# ----------------------------------------------------------------------------
flat_levels="--level tiny_top=$cases/flat_timing_bad/tiny_top --level tiny_part=$cases/flat_timing_bad/tiny_part"

expect_failure flat_timing "^flat_timing: FAIL \(func/slow setup WNS -" \
    python3 scripts/flat_timing.py --config $cases/flat_timing_bad.toml $flat_levels \
    --corner slow --jobs 1 --work "$work/flat_timing"

expect_failure flat_timing_missing "flat_timing: FAIL \(netlist .*/no_such_level/layout/final.v is missing\)" \
    python3 scripts/flat_timing.py --config $cases/flat_timing_bad.toml \
    --level tiny_top=$cases/flat_timing_bad/tiny_top --level tiny_part=$cases/no_such_level \
    --corner slow --jobs 1 --work "$work/flat_timing_missing"

expect_failure skew "^skew: FAIL \(slow skew [0-9.]+ ps; at most 100 ps\)" \
    python3 scripts/skew.py --config $cases/flat_timing_bad.toml $flat_levels --clock fabric_clk \
    --corner slow --limit 100 --jobs 1 --work "$work/skew"

# ----------------------------------------------------------------------------
# Floorplan figures
# ----------------------------------------------------------------------------
expect_failure utilization "^utilization router_port: FAIL \(72\.[0-9]%, target 56%" \
    env LEVEL=router_port TARGET=56 LEFS="$tech_lef $cell_lefs $cases/partitions_bad.lef" \
    DEF=$cases/partition_bad.def openroad -no_init -exit -threads 1 scripts/utilization.tcl

expect_failure utilization_missing "utilization router_port: FAIL \(database .* is missing\)" \
    env LEVEL=router_port TARGET=56 ODB=$cases/no_such_database.odb \
    openroad -no_init -exit -threads 1 scripts/utilization.tcl

expect_failure channels "^FAIL    u_port_w top side, 8.00 to 40.00 um: 12.000 um to u_switch" \
    env LIMIT=10 PARTITIONS="router_port router_switch" LEFS="$tech_lef $cases/partitions_bad.lef" \
    DEF=$cases/channels_bad.def openroad -no_init -exit -threads 1 scripts/channels.tcl

expect_failure slvt_share "^slvt_share router_port: FAIL \(3 of 4 standard cells SLVT" \
    env LEVEL=router_port LIMIT=32 LEFS="$tech_lef $cell_lefs $cases/partitions_bad.lef" \
    DEF=$cases/partition_bad.def openroad -no_init -exit -threads 1 scripts/slvt_share.tcl

# ----------------------------------------------------------------------------
# IR drop sum
# ----------------------------------------------------------------------------
expect_failure ir_sum "^FAIL VDD: 2.40% at router_tile \+ 0.75% at router_port = 3.15%" \
    python3 scripts/ir_sum.py --top router_tile=$cases/ir_sum_bad/router_tile \
    --partition router_port=$cases/ir_sum_bad/router_port \
    --partition router_switch=$cases/ir_sum_bad/router_switch

expect_failure ir_sum_unread "ir_sum: FAIL \(router_tile: .* has no ir check\)" \
    python3 scripts/ir_sum.py --top router_tile=$cases/ir_sum_unread/router_tile \
    --partition router_port=$cases/ir_sum_bad/router_port

expect_failure ir_sum_error "ir_sum: FAIL \(router_tile: ir item 'drop/VDD' is 'error', not run to a result" \
    python3 scripts/ir_sum.py --top router_tile=$cases/ir_sum_error/router_tile \
    --partition router_port=$cases/ir_sum_bad/router_port

# ----------------------------------------------------------------------------
# Tile DRC markers on the memories inside the partitions
# ----------------------------------------------------------------------------
nested="--rule M4.W.3 --layer M4 --top $cases/nested_pins_bad/top.def \
    --partition tiny_part=$cases/nested_pins_bad/part.def,$cases/nested_pins_bad/part.lef \
    --memory-lef $cases/nested_pins_bad/mem.lef"

expect_failure nested_pins "^nested_pins: FAIL \(1 of 2 M4.W.3 markers lie on no M4 supply pin" \
    python3 scripts/nested_pins.py --violations $cases/nested_pins_bad/violations.txt $nested

expect_failure nested_pins_missing "nested_pins: FAIL \(violations file .*/no_such_violations.txt is missing\)" \
    python3 scripts/nested_pins.py --violations $cases/no_such_violations.txt $nested

# ----------------------------------------------------------------------------
# Routing-layer rules over the whole die
# ----------------------------------------------------------------------------
drc_cases=$work/routing_drc
${PYTHON_EXE:-python3} $cases/routing_drc_bad.py $drc_cases > "$work/routing_drc_cases.log" 2>&1 \
    || { echo "FAIL  routing_drc cases not written (log $work/routing_drc_cases.log)"; failed="$failed routing_drc_cases"; }

if ${PYTHON_EXE:-python3} scripts/routing_drc.py --gds $drc_cases/clean.gds --top routing_drc_case \
        --work "$work/routing_drc_clean" > "$work/routing_drc_clean.log" 2>&1; then
    echo "ok    routing_drc_clean: $(tail -n 1 "$work/routing_drc_clean.log")"
else
    echo "FAIL  routing_drc_clean: wires at the limits were rejected (log $work/routing_drc_clean.log)"
    failed="$failed routing_drc_clean"
fi

expect_failure routing_drc_m3 "^FAIL M3.S.1: 1 markers at \(0.432,0;0.432,0.03\)" \
    ${PYTHON_EXE:-python3} scripts/routing_drc.py --gds $drc_cases/m3_short_edges.gds --top routing_drc_case \
    --work "$work/routing_drc_m3"

expect_failure routing_drc_m2 "^FAIL M2.S.6: 2 markers at \(0.2,0.318" \
    ${PYTHON_EXE:-python3} scripts/routing_drc.py --gds $drc_cases/m2_corners.gds --top routing_drc_case \
    --work "$work/routing_drc_m2"

expect_failure routing_drc_m6 "^FAIL M6.AUX.3: 2 markers at \(1.898,1.23" \
    ${PYTHON_EXE:-python3} scripts/routing_drc.py --gds $drc_cases/m6_bend.gds --top routing_drc_case \
    --work "$work/routing_drc_m6"

expect_failure routing_drc_m7 "^FAIL M7.AUX.3: 2 markers at \(4.006,1.998" \
    ${PYTHON_EXE:-python3} scripts/routing_drc.py --gds $drc_cases/m7_jog.gds --top routing_drc_case \
    --work "$work/routing_drc_m7"

expect_failure routing_drc_missing "routing_drc: FAIL \(GDS .*/no_such.gds is missing\)" \
    ${PYTHON_EXE:-python3} scripts/routing_drc.py --gds $drc_cases/no_such.gds --top routing_drc_case \
    --work "$work/routing_drc_missing"

# ----------------------------------------------------------------------------
# ECO change count
# ----------------------------------------------------------------------------
eco_lefs="$tech_lef $lefs/asap7sc7p5t_28_L_1x_220121a.lef"

expect_failure eco_changes "^eco_changes eco_changes_bad: FAIL \(4 of 20 instances changed, 20.00%, at most 10%\)" \
    env LEVEL=eco_changes_bad LIMIT=10 LEFS="$eco_lefs" START=$cases/eco_changes_bad/start.def \
    FINAL=$cases/eco_changes_bad/final.def openroad -no_init -exit -threads 1 scripts/eco_changes.tcl

expect_failure eco_changes_missing "eco_changes eco_changes_bad: FAIL \(database .*/no_such_final.odb is missing\)" \
    env LEVEL=eco_changes_bad LIMIT=10 LEFS="$eco_lefs" START=$cases/eco_changes_bad/start.def \
    FINAL=$cases/no_such_final.odb openroad -no_init -exit -threads 1 scripts/eco_changes.tcl

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------
expect_failure handoff_sections "^FAIL  .*/router_port.lef: no OBS" \
    python3 scripts/handoff_check.py --level router_port --dir $cases/handoff_bad --no-read-back

expect_failure handoff_files "^FAIL  .*/router_port_fast.lib: missing" \
    python3 scripts/handoff_check.py --level router_port --dir $cases/handoff_bad --no-read-back

expect_failure handoff_mode "^FAIL  .*/router_port_func.sdc: test_mode is not 0, as func has it" \
    python3 scripts/handoff_check.py --level router_port --dir $cases/handoff_bad --no-read-back

expect_failure handoff_read_back "^FAIL  router_port_shift.sdc: netlist not read" \
    python3 scripts/handoff_check.py --level router_port --dir $cases/handoff_bad

expect_failure handoff_missing "handoff_check: FAIL \(folder .*/no_such_handoff is missing\)" \
    python3 scripts/handoff_check.py --level router_port --dir $cases/no_such_handoff

if [ -n "$failed" ]; then
    echo "run_bad_cases: FAIL (passed or failed for another reason:$failed)"
    exit 1
fi
echo "run_bad_cases: PASS (every check rejected its bad input)"
