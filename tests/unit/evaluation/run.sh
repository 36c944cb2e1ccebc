#!/bin/sh
# Evaluation unit test: lint, the bench at both lane counts, and the lane proof
set -eu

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
for tool in verilator sby yices-smt2; do
    if ! command -v "$tool" > /dev/null; then
        echo "evaluation: missing tool $tool" >&2
        exit 1
    fi
done
for file in $rtl $models "$here/tb_evaluation.sv" "$here/lane_check.sv" "$here/lane_check.sby" \
    "$here/clock_gate_open.v"; do
    if [ ! -f "$file" ]; then
        echo "evaluation: missing $file" >&2
        exit 1
    fi
done

mkdir -p "$build"
failed=0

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

if [ "$failed" -ne 0 ]; then
    echo "evaluation: FAIL"
    exit 1
fi
echo "evaluation: PASS"
