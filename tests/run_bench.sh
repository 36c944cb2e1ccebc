#!/bin/bash
# Testbench runs in Verilator
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
    cat <<'EOF'
usage: tests/run_bench.sh [--four-state] [--only PATTERN] [--no-build] [--sources DIR]
  Builds tb/vct_tb.sv with the RTL in Verilator and runs every plusargs entry of
  design.json from the project root, with +period_ns added last.
  --four-state    also run every entry, the random-start reset runs and the
                  control-output X check in the four-state simulator (tools/bench.mk)
  --only PATTERN  run only the entries that match PATTERN (grep -E)
  --no-build      reuse the last build
  --sources DIR   take the files of rtl/ from DIR, a changed copy
  BENCH_BUILD (default build/bench) holds the build and the logs.
  BENCH_BUDGET_S (default 40) is the limit on the runs' processor time together.
EOF
}

four_state=0
only=""
build=1
sources=rtl
while [ $# -gt 0 ]; do
    case "$1" in
        --four-state) four_state=1 ;;
        --only) only=$2; shift ;;
        --no-build) build=0 ;;
        --sources) sources=${2:-}; shift ;;
        -h|--help) usage; exit 0 ;;
        *) usage; exit 2 ;;
    esac
    shift
done

out=${BENCH_BUILD:-build/bench}
budget=${BENCH_BUDGET_S:-40}
period_ns=0.667
mkdir -p "$out/logs"

# Take the runs from design.json, as sign-off does
if ! python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > "$out/runs.txt"; then
    echo "run_bench: cannot read the bench runs from design.json"
    exit 1
fi
if [ -n "$only" ]; then
    grep -E -- "$only" "$out/runs.txt" > "$out/runs.selected" || true
    mv "$out/runs.selected" "$out/runs.txt"
fi
count=$(grep -c . "$out/runs.txt")
if [ "$count" -eq 0 ]; then
    echo "run_bench: no run selected"
    exit 1
fi

# Take the file list of the bench, with the RTL from the chosen folder
sed "s#^rtl/#${sources%/}/#" tb/bench.f > "$out/bench.f"
while read -r file; do
    if [ ! -f "$file" ]; then
        echo "run_bench: FAIL, $file is missing"
        exit 1
    fi
done < "$out/bench.f"

# Build
if [ $build -eq 1 ]; then
    echo "run_bench: building the bench on $sources in $out/verilator"
    start=$(date +%s)
    if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-TIMESCALEMOD --top-module vct_tb -f "$out/bench.f" \
            -Mdir "$out/verilator" -o vct_tb > "$out/logs/build.log" 2>&1; then
        grep -E '%Error' "$out/logs/build.log" | head -n 20
        echo "run_bench: FAIL, the build failed ($out/logs/build.log)"
        exit 1
    fi
    echo "run_bench: built in $(( $(date +%s) - start )) s"
fi
binary=$out/verilator/vct_tb
if [ ! -x "$binary" ]; then
    echo "run_bench: no bench binary at $binary"
    exit 1
fi

# Run each entry and judge it by its last line
failures=0
total=0
index=0
printf '%-32s %-6s %8s  %s\n' run result seconds figures
while read -r plusargs; do
    index=$((index + 1))
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    log=$out/logs/$name.log
    echo "run_bench: [$index/$count] $plusargs" >&2
    # Time the run by its processor time, which the other jobs of a busy machine do not stretch
    # shellcheck disable=SC2086
    /usr/bin/time -f '%U %S' -o "$out/logs/$name.time" "$binary" $plusargs +period_ns=$period_ns > "$log" 2>&1
    code=$?
    seconds=$(awk 'END { if (NF == 2) print $1 + $2 }' "$out/logs/$name.time")
    if [ -z "$seconds" ]; then
        echo "run_bench: FAIL, no processor time for $plusargs ($out/logs/$name.time)"
        exit 1
    fi
    total=$(echo "$total + $seconds" | bc)
    # Verilator's own report lines after $finish begin with "- "
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
    figures=$(grep -E '^FIGURE ' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
    if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE '^BENCH FAIL|^%Error|Assertion failed' "$log"; then
        printf '%-32s %-6s %8.2f  %s\n' "$plusargs" PASS "$seconds" "$figures"
    else
        printf '%-32s %-6s %8.2f  exit %s, %s\n' "$plusargs" FAIL "$seconds" "$code" "$log"
        [ -n "$figures" ] && echo "    figures: $figures"
        grep -E '^rate: stripe' "$log"
        grep -E '^BENCH FAIL|^%Error|Assertion failed' "$log" | head -n 3
        failures=$((failures + 1))
    fi
done < "$out/runs.txt"

printf 'run_bench: %d runs, %d failed, %.2f s of processor time together (limit %s s)\n' "$count" "$failures" "$total" "$budget"
if [ "$(echo "$total > $budget" | bc)" -eq 1 ]; then
    echo "run_bench: FAIL, the runs took longer than $budget s together"
    failures=$((failures + 1))
fi

# Four-state runs in the simulator that tools/bench.mk names
if [ $four_state -eq 1 ]; then
    echo "run_bench: four-state runs"
    if ! make --no-print-directory -f tools/bench.mk BENCH_BUILD="$out" bench-four-state bench-random-start bench-xcheck; then
        echo "run_bench: FAIL in the four-state runs"
        failures=$((failures + 1))
    fi
fi

if [ $failures -ne 0 ]; then
    echo "run_bench: FAIL"
    exit 1
fi
echo "run_bench: PASS"
