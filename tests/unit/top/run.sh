#!/bin/sh
# Top-level smoke test: lint the whole RTL, then run the bench at both lane counts
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/top}
seeds=${SEEDS:-"1 2"}
jobs=${JOBS:-2}

rtl=$(ls "$root"/rtl/*.v)
models="$root/tb/models/fakeram_256x64.v
$root/tb/models/ICGx1_ASAP7_75t_R.v"

# Fail on a missing unit rather than build without it
for unit in vct vct_candidate_input vct_admission vct_read_band vct_window vct_evaluation vct_lane \
            vct_winner_select vct_track_update vct_landing_queue vct_write_band vct_vector_output \
            vct_apb_registers vct_status_registers vct_sram_256x64 vct_clock_gate vct_synchronizer \
            vct_reset_synchronizer; do
    if [ ! -f "$root/rtl/$unit.v" ]; then
        echo "top: missing rtl/$unit.v" >&2
        exit 1
    fi
done

mkdir -p "$build"

# Lint the RTL alone. scan_in waits for scan insertion, and frozen_event
# feeds no register in stepping A0.
cat > "$build/lint.vlt" <<'VLT'
`verilator_config
lint_off -rule UNUSEDSIGNAL -file "*rtl/vct.v" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/vct_status_registers.v" -match "*frozen_event*"
VLT
failed=0
for lanes in 8 4; do
    echo "top: lint, LANES $lanes"
    if ! verilator --lint-only -Wall --top-module vct -GLANES="$lanes" "$build/lint.vlt" $rtl $models \
        > "$build/lint_$lanes.log" 2>&1; then
        grep -E '^%(Warning|Error)' "$build/lint_$lanes.log" >&2
        echo "top: lint failed, LANES $lanes, log in $build/lint_$lanes.log" >&2
        failed=1
    fi
done

for lanes in 8 4; do
    echo "top: build, LANES $lanes"
    verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-WIDTH -Wno-UNUSED \
        --top-module tb_top -GLANES="$lanes" --Mdir "$build/obj_$lanes" -o tb_top \
        $rtl $models "$here/tb_top.sv" > "$build/build_$lanes.log" 2>&1 || {
        tail -40 "$build/build_$lanes.log" >&2
        echo "top: build failed, LANES $lanes" >&2
        exit 1
    }

    for seed in $seeds; do
        echo "top: LANES $lanes, seed $seed"
        log="$build/run_${lanes}_$seed.log"
        if "$build/obj_$lanes/tb_top" +seed="$seed" > "$log" 2>&1 && grep -q '^PASS' "$log"; then
            grep -E '^(stages|FIGURE|PASS)' "$log"
        else
            grep -E 'ERROR|%Error|%Fatal|stages|failing unit|FAIL' "$log" | head -20 >&2
            echo "top: LANES $lanes, seed $seed failed, log in $log" >&2
            failed=1
        fi
    done

    # The bench must fail when one candidate of the first stripe is withheld
    echo "top: LANES $lanes, withheld candidate must fail"
    log="$build/run_${lanes}_withheld.log"
    "$build/obj_$lanes/tb_top" +seed=1 +withhold=1 > "$log" 2>&1 || true
    if grep -q '^FAIL' "$log"; then
        grep -E 'failing unit' "$log" || true
    else
        echo "top: LANES $lanes, the bench passed with a withheld candidate" >&2
        failed=1
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "top: FAIL"
    exit 1
fi
echo "top: PASS"
