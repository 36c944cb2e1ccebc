#!/bin/bash
# Stepping C1 bench runs in Verilator
set -uo pipefail
cd "$(dirname "$0")/.."

# --sources c0 runs the C1 bench on C0's sources, which have no FREEZE_OFF. Every run that uses the
# bit must then fail, and every other run must pass. --only PATTERN picks runs by grep -E.
sources=c1
only=""
while [ $# -gt 0 ]; do
    case "$1" in
        --sources) sources=${2:-}; shift ;;
        --only) only=${2:-}; shift ;;
        *) echo "c1 bench: unknown option $1"; exit 1 ;;
    esac
    shift
done
copy=${BUILD_C1:-build/c1}
case "$sources" in
    c1) sources_design=eco/c1.design.json ;;
    c0) sources_design=c0/c0.design.json ;;
    *) echo "c1 bench: --sources takes c1 or c0"; exit 1 ;;
esac

design=${C1_DESIGN:-eco/c1.design.json}
out=$copy/bench
[ "$sources" != c1 ] && out=$copy/bench_$sources
budget=${BENCH_BUDGET_S:-40}
period_ns=0.667
mkdir -p "$out/logs"

# Take the runs from the C1 design file and the sources from the chosen one, with the C1 copy moved to BUILD_C1
if ! python3 - "$design" "$sources_design" "$copy" "$out" <<'PYTHON'
import json
import sys
design, sources_design, copy, out = sys.argv[1:]
data = json.load(open(design))
def moved(path, folder):
    return folder + path[len("build/c1"):] if path.startswith("build/c1/") else path
files = [moved(path, copy) for path in json.load(open(sources_design))["files"]]
files += ["tb/models/fakeram_256x64.v", "tb/models/ICGx1_ASAP7_75t_R.v"]
files += [moved(path, copy) for path in data["bench"]["files"]]
open(out + "/bench.f", "w").write("\n".join(files) + "\n")
open(out + "/runs.txt", "w").write("\n".join(data["bench"]["plusargs"]) + "\n")
PYTHON
then
    echo "c1 bench: cannot read $design"
    exit 1
fi
while read -r file; do
    if [ ! -f "$file" ]; then
        echo "c1 bench: FAIL, $file is missing (run make c1-rtl c1-tb first)"
        exit 1
    fi
done < "$out/bench.f"
if [ -n "$only" ]; then
    grep -E -- "$only" "$out/runs.txt" > "$out/runs.selected" || true
    mv "$out/runs.selected" "$out/runs.txt"
    echo "c1 bench: only the runs that match $only"
fi
count=$(grep -c . "$out/runs.txt")
if [ "$count" -eq 0 ]; then
    echo "c1 bench: FAIL, no run selected"
    exit 1
fi

# Build
echo "c1 bench: building the bench on the $sources sources in $out/verilator"
start=$(date +%s)
if ! scripts/build_bench.sh "$out/bench.f" "$out/verilator" "$out/logs/build.log"; then
    grep -E '%Error' "$out/logs/build.log" | head -n 20
    echo "c1 bench: FAIL, the build failed ($out/logs/build.log)"
    exit 1
fi
echo "c1 bench: built in $(( $(date +%s) - start )) s"

# Run each entry and judge it by its last line
# On C0's sources a run that is expected to fail must fail.
failures=0
unexpected=0
total=0
index=0
workload_ran=0
printf '%-32s %-6s %8s  %s\n' run result seconds figures
while read -r plusargs; do
    index=$((index + 1))
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    log=$out/logs/$name.log
    echo "c1 bench: [$index/$count] $plusargs" >&2
    # Time the run by its processor time, which the other jobs of a busy machine do not stretch
    # shellcheck disable=SC2086
    /usr/bin/time -f '%U %S' -o "$out/logs/$name.time" "$out/verilator/vct_tb" $plusargs +period_ns=$period_ns \
        > "$log" 2>&1
    code=$?
    seconds=$(awk 'END { if (NF == 2) print $1 + $2 }' "$out/logs/$name.time")
    if [ -z "$seconds" ]; then
        echo "c1 bench: FAIL, no processor time for $plusargs ($out/logs/$name.time)"
        exit 1
    fi
    total=$(echo "$total + $seconds" | bc)
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
    figures=$(grep -E '^FIGURE ' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
    [ "$plusargs" = "+test=workload" ] && workload_ran=1
    expect_fail=0
    [ "$sources" = c0 ] && echo "$plusargs" | grep -qE 'test=(periodic|resets|apb)' && expect_fail=1
    if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE '^BENCH FAIL|^%Error|Assertion failed' "$log"; then
        printf '%-32s %-6s %8.2f  %s\n' "$plusargs" PASS "$seconds" "$figures"
        [ $expect_fail -eq 1 ] && unexpected=$((unexpected + 1))
    else
        printf '%-32s %-6s %8.2f  exit %s, %s\n' "$plusargs" FAIL "$seconds" "$code" "$log"
        [ -n "$figures" ] && echo "    figures: $figures"
        grep -E '^rate: stripe' "$log"
        grep -E '^BENCH FAIL|^%Error|Assertion failed' "$log" | head -n 3
        failures=$((failures + 1))
        [ $expect_fail -eq 0 ] && unexpected=$((unexpected + 1))
    fi
done < "$out/runs.txt"

# Hold the workload to C0's throughput or better
# C1's second P0 slot can only shorten the workload, which C0 runs at 2.01 cycles a block, and the
# specification's limit of 3 lies beyond both.
workload_log=$out/logs/test=workload.log
throughput=$(sed -n 's/^FIGURE cycles_per_block //p' "$workload_log" 2>/dev/null)
if [ $workload_ran -eq 0 ]; then
    echo "c1 bench: the workload run was not selected, so its throughput is unchecked"
elif [ -z "$throughput" ]; then
    echo "c1 bench: FAIL, the workload run gave no cycles_per_block"
    failures=$((failures + 1))
    unexpected=$((unexpected + 1))
elif [ "$(echo "$throughput > 2.01" | bc)" -eq 1 ]; then
    echo "c1 bench: FAIL, the workload run took $throughput cycles a block, C0 takes 2.01"
    failures=$((failures + 1))
    unexpected=$((unexpected + 1))
else
    echo "c1 bench: the workload run took $throughput cycles a block (C0: 2.01)"
fi

printf 'c1 bench: %d runs, %d failed, %.2f s of processor time together (limit %s s)\n' "$count" "$failures" "$total" "$budget"
if [ "$(echo "$total > $budget" | bc)" -eq 1 ]; then
    echo "c1 bench: FAIL, the runs took longer than $budget s together"
    failures=$((failures + 1))
    unexpected=$((unexpected + 1))
fi

# On C0's sources only the runs that use FREEZE_OFF may fail
if [ "$sources" = c0 ]; then
    if [ $unexpected -ne 0 ]; then
        echo "c1 bench on C0's sources: FAIL, $unexpected runs did not end as expected"
        exit 1
    fi
    echo "c1 bench on C0's sources: PASS, $failures of $count runs failed as expected (those that use FREEZE_OFF), the others passed"
    exit 0
fi
if [ $failures -ne 0 ]; then
    echo "c1 bench: FAIL"
    exit 1
fi
echo "c1 bench: PASS"
