#!/bin/sh
# Evaluation unit test: lint, the bench at both lane counts, and the lane proof
set -eu

# Run only the planted-fault check with --bad
mode=all
case "${1:-}" in
    "") ;;
    --bad) mode=bad ;;
    *)
        echo "usage: $0 [--bad]" >&2
        exit 1
        ;;
esac

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/evaluation}
seeds=${SEEDS:-"1 2"}
blocks=${BLOCKS:-20000}
jobs=${JOBS:-2}

rtl="$root/rtl/vct_evaluation.v
$root/rtl/vct_lane.v
$root/rtl/vct_winner_select.v
$root/rtl/vct_track_update.v
$root/rtl/vct_clock_gate.v"
models="$root/tb/models/ICGx1_ASAP7_75t_R.v"

# Fail on a missing source or tool rather than skip the check
for tool in verilator sby yosys yosys-abc yices-smt2 z3; do
    if ! command -v "$tool" > /dev/null; then
        echo "evaluation: missing tool $tool" >&2
        exit 1
    fi
done
for file in $rtl $models "$here/tb_evaluation.sv" "$here/lane_check.sv" "$here/lane_check.sby" \
    "$here/clock_gate_open.v" "$here/lane_total.sby" "$here/lane_term_check.sv" "$here/lane_tree_check.sv"; do
    if [ ! -f "$file" ]; then
        echo "evaluation: missing $file" >&2
        exit 1
    fi
done

mkdir -p "$build"
failed=0

# Tasks of the whole-total proof: each term, the three compressor levels, the dropped bits, E3 and E4
total_tasks="term0 term1 term2 term3 term4 term5 term6 term7 term8 level1 level2 level3 dropped output"

# Run every task of the whole-total proof in one folder and count the results
run_total_proof() {
    proof_dir=$1
    out=$2
    passed=0
    asserted=0
    other=0
    for task in $total_tasks; do
        log="$out/total_$task.log"
        echo "evaluation: total proof, $task"
        (cd "$proof_dir" && sby -f -d "$out/total_$task" lane_total.sby "$task") > "$log" 2>&1 || true
        if grep -q 'DONE (PASS' "$log"; then
            passed=$((passed + 1))
        elif grep -q 'DONE (FAIL' "$log"; then
            asserted=$((asserted + 1))
            grep -E 'Assert failed' "$log" | head -3 >&2
            echo "evaluation: total proof $task failed an assertion, log in $log" >&2
        else
            other=$((other + 1))
            grep -E 'ERROR|DONE' "$log" | head -5 >&2
            echo "evaluation: total proof $task gave no pass (error or time-out), log in $log" >&2
        fi
    done
}

# Drop the s row from the third compressor level of a copy and require the proof to fail on it
if [ "$mode" = bad ]; then
    bad="$build/bad_input"
    rm -rf "$bad"
    mkdir -p "$bad"
    cp "$here/lane_term_check.sv" "$here/lane_tree_check.sv" "$here/clock_gate_open.v" "$bad/"
    sed 's|^\.\./\.\./\.\./rtl/vct_lane\.v$|vct_lane.v|' "$here/lane_total.sby" > "$bad/lane_total.sby"
    sed -e 's/next_row2 = row_s ^ row_t ^ cost_row;/next_row2 = row_t ^ cost_row;/' \
        -e 's/carry_row(row_s, row_t, cost_row);/carry_row(16'"'"'d0, row_t, cost_row);/' \
        "$root/rtl/vct_lane.v" > "$bad/vct_lane.v"
    if [ "$(diff "$root/rtl/vct_lane.v" "$bad/vct_lane.v" | grep -c '^>')" -ne 2 ] \
        || grep -q 'rtl/vct_lane' "$bad/lane_total.sby"; then
        echo "evaluation: bad input FAIL, the planted fault or the proof's file list did not apply" >&2
        exit 1
    fi
    echo "evaluation: bad input, row_s dropped from the third compressor level in $bad/vct_lane.v"
    run_total_proof "$bad" "$bad"
    echo "evaluation: bad input, $passed passed, $asserted failed an assertion, $other gave no answer"
    if [ "$asserted" -gt 0 ] && [ "$other" -eq 0 ]; then
        echo "evaluation: bad input caught"
        exit 0
    fi
    echo "evaluation: bad input FAIL, the proof did not fail on the planted fault"
    exit 1
fi

for lanes in 8 4; do
    echo "evaluation: lint, LANES = $lanes"
    verilator --lint-only -Wall -GLANES="$lanes" --top-module vct_evaluation $rtl $models

    echo "evaluation: build, LANES = $lanes, in $build/lanes_$lanes"
    verilator --binary --timing -j "$jobs" -Wno-fatal -GLANES="$lanes" \
        --top-module tb_evaluation --Mdir "$build/lanes_$lanes" -o tb_evaluation \
        $rtl $models "$here/tb_evaluation.sv" > "$build/build_$lanes.log" 2>&1 || {
        tail -40 "$build/build_$lanes.log" >&2
        echo "evaluation: build failed, LANES = $lanes" >&2
        exit 1
    }

    for seed in $seeds; do
        log="$build/lanes_${lanes}_seed_$seed.log"
        echo "evaluation: run, LANES = $lanes, seed $seed"
        if "$build/lanes_$lanes/tb_evaluation" +seed="$seed" +blocks="$blocks" > "$log" 2>&1 \
            && grep -q '^PASS' "$log"; then
            grep -E '^checked' "$log"
        else
            grep -E 'ERROR|%Error|%Fatal' "$log" | head -20 >&2
            echo "evaluation: LANES = $lanes, seed $seed failed, log in $log" >&2
            failed=1
        fi
    done
done

# Prove each track's term of the lane total, one track at a time
for track in 0 1 2 3 4 5 6 7 8; do
    log="$build/proof_track$track.log"
    echo "evaluation: proof, lane term of track $track"
    if (cd "$here" && sby -f -d "$build/proof_track$track" lane_check.sby "track$track") > "$log" 2>&1 \
        && grep -q 'DONE (PASS' "$log"; then
        :
    else
        grep -E 'Assert failed|ERROR|DONE' "$log" | head -5 >&2
        echo "evaluation: proof of track $track failed, log in $log" >&2
        failed=1
    fi
done

# Prove the whole total with all nine tracks free, cut at the term rows and at each compressor level
run_total_proof "$here" "$build"
if [ "$passed" -ne "$(echo $total_tasks | wc -w)" ]; then
    failed=1
fi

if [ "$failed" -ne 0 ]; then
    echo "evaluation: FAIL"
    exit 1
fi
echo "evaluation: PASS"
