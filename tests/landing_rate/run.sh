#!/bin/bash
# Landing-rate run of one stepping
set -uo pipefail
cd "$(dirname "$0")/../.."

usage() {
    cat <<'EOF'
usage: tests/landing_rate/run.sh STEPPING [--bad] [--no-build]
  Runs +test=rate on tests/cases/landing_rate/rate in the stepping's bench, built in Verilator.
  STEPPING        a0, b0, c0 (whose sources D0 shares) or c1 (whose sources D1 shares)
  --bad           copy the sources, put the landing path of before its mend back with
                  tests/landing_rate/a0.patch (a0, b0), c0.patch or c1.patch, and pass only
                  where the run matches every output and then fails on its cycles a row
  --no-build      reuse the last build
  LANDING_RATE_BUILD (default build/landing_rate), BUILD_B0 and BUILD_C1 name the build folders.
EOF
}

stepping=""
bad=0
build=1
while [ $# -gt 0 ]; do
    case "$1" in
        a0|b0|c0|c1) stepping=$1 ;;
        --bad) bad=1 ;;
        --no-build) build=0 ;;
        -h|--help) usage; exit 0 ;;
        *) usage; exit 2 ;;
    esac
    shift
done
[ -n "$stepping" ] || { usage; exit 2; }

name=$stepping
[ $bad -eq 1 ] && name=$stepping-bad
out=${LANDING_RATE_BUILD:-build/landing_rate}/$name
build_b0=${BUILD_B0:-build/b0}
build_c1=${BUILD_C1:-build/c1}
case_dir=tests/cases/landing_rate/rate
period_ns=0.667
mkdir -p "$out/logs"

# List the stepping's sources and bench
# A0 takes tb/, B0 and C0 take B0's bench, and C1 takes its own, whose patch holds the rate test already.
case "$stepping" in
    a0) sources=$(sed -n 's#^\(rtl/.*\)#\1#p' tb/bench.f); bench=tb; bad_patch=a0 ;;
    b0) sources=$(python3 -c 'import json, sys; print("\n".join(json.load(open("eco/b0.design.json"))["files"]))')
        sources=${sources//build\/b0\//$build_b0/}; bench=$build_b0/tb; bad_patch=a0 ;;
    c0) sources=$(python3 -c 'import json; print("\n".join(json.load(open("c0/c0.design.json"))["files"]))')
        bench=$build_b0/tb; bad_patch=c0 ;;
    c1) sources=$(python3 -c 'import json; print("\n".join(json.load(open("eco/c1.design.json"))["files"]))')
        sources=${sources//build\/c1\//$build_c1/}; bench=$build_c1/tb; bad_patch=c1 ;;
esac
for file in $sources $bench/vct_tb.sv; do
    if [ ! -f "$file" ]; then
        echo "landing rate $name: FAIL, $file is missing"
        exit 1
    fi
done

if [ $build -eq 1 ]; then
    # Put the landing path of before the mend back into a copy of the sources
    if [ $bad -eq 1 ]; then
        rm -rf "$out/rtl"
        mkdir -p "$out/rtl"
        # shellcheck disable=SC2086
        cp $sources "$out/rtl/"
        if ! patch -p1 --fuzz=0 --no-backup-if-mismatch -d "$out" < "tests/landing_rate/$bad_patch.patch"; then
            echo "landing rate $name: FAIL, tests/landing_rate/$bad_patch.patch does not apply"
            exit 1
        fi
    fi

    # Copy the bench and add the rate test, which C1's bench has of its own
    rm -rf "$out/tb"
    cp -r "$bench" "$out/tb"
    rm -f "$out/tb/.patched"
    if [ "$stepping" != c1 ] && ! patch -p1 --fuzz=0 --no-backup-if-mismatch -d "$out" < tests/landing_rate/bench.patch; then
        echo "landing rate $name: FAIL, tests/landing_rate/bench.patch does not apply to $bench"
        exit 1
    fi
fi

# Write the file list, with the changed copy of each source where there is one
: > "$out/bench.f"
for file in $sources; do
    if [ $bad -eq 1 ]; then
        echo "$out/rtl/$(basename "$file")" >> "$out/bench.f"
    else
        echo "$file" >> "$out/bench.f"
    fi
done
printf '%s\n' tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_R.v tb/models/TIELOx1_ASAP7_75t_L.v \
    "$out/tb/vct_tb.sv" >> "$out/bench.f"

# Build
# Compile the model without optimization, as the C0 bench does, because its evaluation is one very
# large function that takes a single compiler process half an hour at -Os.
binary=$out/verilator/vct_tb
if [ $build -eq 1 ]; then
    echo "landing rate $name: building the bench in $out/verilator"
    start=$(date +%s)
    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-TIMESCALEMOD --top-module vct_tb -f "$out/bench.f" \
            --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" \
            -Mdir "$out/verilator" -o vct_tb > "$out/logs/build.log" 2>&1; then
        grep -E '%Error' "$out/logs/build.log" | head -n 20
        echo "landing rate $name: FAIL, the build failed ($out/logs/build.log)"
        exit 1
    fi
    echo "landing rate $name: built in $(( $(date +%s) - start )) s"
fi
if [ ! -x "$binary" ]; then
    echo "landing rate $name: FAIL, no bench binary at $binary"
    exit 1
fi

# Run the rate test
log=$out/logs/rate.log
echo "landing rate $name: running +test=rate on $case_dir"
/usr/bin/time -f '%U %S' -o "$out/logs/rate.time" "$binary" +test=rate +case_dir=$case_dir +period_ns=$period_ns \
    > "$log" 2>&1
code=$?
seconds=$(awk 'END { if (NF == 2) print $1 + $2 }' "$out/logs/rate.time")
if [ -z "$seconds" ]; then
    echo "landing rate $name: FAIL, no processor time for the run ($out/logs/rate.time)"
    exit 1
fi
grep -E '^rate: stripe' "$log"
grep -E '^FIGURE cycles_per_row' "$log"
grep -E '^BENCH FAIL|^%Error|Assertion failed' "$log" | head -n 3
last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
printf 'landing rate %s: %.2f s of processor time, exit %s\n' "$name" "$seconds" "$code"

# Judge the run
# fail() ends the run at the first fault, so a single BENCH FAIL on the rate means that every vector,
# drained record and end register of the case matched.
rate_failures=$(grep -c '^BENCH FAIL: landing rate: ' "$log")
other_failures=$(grep -E '^BENCH FAIL|^%Error|Assertion failed' "$log" | grep -vc '^BENCH FAIL: landing rate: ')
rows=$(grep -c '^rate: stripe' "$log")
if [ $bad -eq 0 ]; then
    if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ "$rate_failures" -eq 0 ] && [ "$other_failures" -eq 0 ] \
            && [ "$rows" -eq 7 ]; then
        echo "landing rate $name: PASS"
        exit 0
    fi
    echo "landing rate $name: FAIL ($log)"
    exit 1
fi
if [ "$last" != "BENCH PASS" ] && [ "$rate_failures" -eq 1 ] && [ "$other_failures" -eq 0 ] && [ "$rows" -eq 7 ]; then
    echo "landing rate $name: PASS, the landing path of before the mend failed on its cycles a row alone"
    exit 0
fi
echo "landing rate $name: FAIL, the landing path of before the mend did not fail on its cycles a row alone ($log)"
exit 1
