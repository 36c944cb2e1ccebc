#!/bin/sh
# Write band unit test: lint, build and run the bench over several seeds
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/write_band}
seeds=${SEEDS:-"1 2 3"}
jobs=${JOBS:-2}

rtl="$root/rtl/vct_landing_queue.v
$root/rtl/vct_write_band.v
$root/rtl/vct_write_band_valid_vector.v
$root/rtl/vct_write_band_output_buffer.v
$root/rtl/vct_tie_low.v
$root/rtl/vct_sram_256x64.v
$root/rtl/vct_clock_gate.v"
models="$root/tb/models/fakeram_256x64.v
$root/tb/models/ICGx1_ASAP7_75t_R.v
$root/tb/models/TIELOx1_ASAP7_75t_L.v"

# Fail on a missing source rather than build without it
for file in $rtl $models "$here/tb_write_band.sv"; do
    if [ ! -f "$file" ]; then
        echo "write band: missing $file" >&2
        exit 1
    fi
done

mkdir -p "$build"

echo "write band: lint"
verilator --lint-only -Wall --top-module vct_write_band $rtl $models
verilator --lint-only -Wall --top-module vct_landing_queue "$root/rtl/vct_landing_queue.v"

echo "write band: build in $build"
verilator --binary --timing --timescale 1ns/1ps -j "$jobs" -Wno-fatal \
    --top-module tb_write_band --Mdir "$build/obj" -o tb_write_band \
    $rtl $models "$here/tb_write_band.sv" > "$build/build.log" 2>&1 || {
    tail -40 "$build/build.log" >&2
    echo "write band: build failed" >&2
    exit 1
}

failed=0
for seed in $seeds; do
    echo "write band: seed $seed"
    if "$build/obj/tb_write_band" +seed="$seed" > "$build/seed_$seed.log" 2>&1 \
        && grep -q '^PASS' "$build/seed_$seed.log"; then
        grep -E '^(FIGURE|checked)' "$build/seed_$seed.log"
    else
        grep -E '%Error|%Fatal|Error|FAIL|hole' "$build/seed_$seed.log" | head -20 >&2
        echo "write band: seed $seed failed, log in $build/seed_$seed.log" >&2
        failed=1
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "write band: FAIL"
    exit 1
fi
echo "write band: PASS"
