#!/bin/bash
# Stepping C0 bench runs in Verilator
set -uo pipefail
cd "$(dirname "$0")/.."

# --sources DIR takes every source file from DIR, a changed copy of C0's sources in one folder, and
# --only PATTERN picks runs by grep -E
sources=""
only=""
while [ $# -gt 0 ]; do
    case "$1" in
        --sources) sources=${2:-}; shift ;;
        --only) only=${2:-}; shift ;;
        *) echo "c0 bench: unknown option $1"; exit 1 ;;
    esac
    shift
done

design=c0/c0.design.json
bench_copy=${BUILD_B0:-build/b0}
out=${BUILD_C0:-build/c0}/bench
budget=${BENCH_BUDGET_S:-40}
period_ns=0.667
mkdir -p "$out/logs"

# Take the sources and runs from the C0 design file, with the B0 bench copy moved to BUILD_B0
if ! python3 - "$design" "$bench_copy" "$out" "$sources" <<'PYTHON'
import json
import os
import sys
design, copy, out, sources = sys.argv[1:]
data = json.load(open(design))
def moved(path):
    return copy + path[len("build/b0"):] if path.startswith("build/b0/") else path
files = [os.path.join(sources, os.path.basename(path)) if sources else path for path in data["files"]]
files += ["tb/models/fakeram_256x64.v", "tb/models/ICGx1_ASAP7_75t_R.v"]
files += [moved(path) for path in data["bench"]["files"]]
open(out + "/bench.f", "w").write("\n".join(files) + "\n")
open(out + "/runs.txt", "w").write("\n".join(data["bench"]["plusargs"]) + "\n")
PYTHON
then
    echo "c0 bench: cannot read $design"
    exit 1
fi
while read -r file; do
    if [ ! -f "$file" ]; then
        echo "c0 bench: FAIL, $file is missing (run make b0-tb first)"
        exit 1
    fi
done < "$out/bench.f"
if [ -n "$only" ]; then
    grep -E -- "$only" "$out/runs.txt" > "$out/runs.selected" || true
    mv "$out/runs.selected" "$out/runs.txt"
    echo "c0 bench: only the runs that match $only"
fi
count=$(grep -c . "$out/runs.txt")
if [ "$count" -eq 0 ]; then
    echo "c0 bench: FAIL, no run selected"
    exit 1
fi

# Build
echo "c0 bench: building the bench on ${sources:-the C0 sources} in $out/verilator"
start=$(date +%s)
if ! scripts/build_bench.sh "$out/bench.f" "$out/verilator" "$out/logs/build.log"; then
    grep -E '%Error' "$out/logs/build.log" | head -n 20
    echo "c0 bench: FAIL, the build failed ($out/logs/build.log)"
    exit 1
fi
echo "c0 bench: built in $(( $(date +%s) - start )) s"

# Run each entry and judge it by its last line
failures=0
total=0
index=0
printf '%-32s %-6s %8s  %s\n' run result seconds figures
while read -r plusargs; do
    index=$((index + 1))
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    log=$out/logs/$name.log
    echo "c0 bench: [$index/$count] $plusargs" >&2
    # Time the run by its processor time, which the other jobs of a busy machine do not stretch
    # shellcheck disable=SC2086
    /usr/bin/time -f '%U %S' -o "$out/logs/$name.time" "$out/verilator/vct_tb" $plusargs +period_ns=$period_ns \
        > "$log" 2>&1
    code=$?
    seconds=$(awk 'END { if (NF == 2) print $1 + $2 }' "$out/logs/$name.time")
    if [ -z "$seconds" ]; then
        echo "c0 bench: FAIL, no processor time for $plusargs ($out/logs/$name.time)"
        exit 1
    fi
    total=$(echo "$total + $seconds" | bc)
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

# Hold the workload to the stated throughput
workload_log=$out/logs/test=workload.log
throughput=$(sed -n 's/^FIGURE cycles_per_block //p' "$workload_log" 2>/dev/null)
if ! grep -qx '+test=workload' "$out/runs.txt"; then
    echo "c0 bench: the workload run was not selected, so its throughput is unchecked"
elif [ -z "$throughput" ]; then
    echo "c0 bench: FAIL, the workload run gave no cycles_per_block"
    failures=$((failures + 1))
elif [ "$throughput" != "2.01" ]; then
    echo "c0 bench: FAIL, the workload run took $throughput cycles a block, B0 takes 2.01"
    failures=$((failures + 1))
fi

printf 'c0 bench: %d runs, %d failed, %.2f s of processor time together (limit %s s)\n' "$count" "$failures" "$total" "$budget"
if [ "$(echo "$total > $budget" | bc)" -eq 1 ]; then
    echo "c0 bench: FAIL, the runs took longer than $budget s together"
    failures=$((failures + 1))
fi
if [ $failures -ne 0 ]; then
    echo "c0 bench: FAIL"
    exit 1
fi
echo "c0 bench: PASS"
