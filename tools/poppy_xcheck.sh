#!/bin/bash
# Unknown control outputs after reset, in Poppy
set -uo pipefail
cd "$(dirname "$0")/.."

out=${BENCH_BUILD:-build/bench}/xcheck
mkdir -p "$out"

# Use the bench's file list (BENCH_FILES, default tb/bench.f) with the X-check top in place of the bench
grep -v '^tb/vct_tb.sv$' "${BENCH_FILES:-tb/bench.f}" > "$out/files.f"
echo tb/vct_xcheck_tb.sv >> "$out/files.f"

# Run one case and print its verdict (PASS, FAIL or NONE)
xcheck_run() {
    local name=$1
    shift
    poppy sim -f "$out/files.f" --top vct_xcheck_tb --seed 1 --build-threads 2 "$@" > "$out/$name.log" 2>&1
    local verdict
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/$name.log" | tail -n 1)
    case "$verdict" in
        "BENCH PASS") echo PASS ;;
        BENCH\ FAIL*) echo FAIL ;;
        *) echo NONE ;;
    esac
}

status=0

echo "xcheck: every input driven, control outputs must be known after reset"
verdict=$(xcheck_run driven)
grep -E '^(BENCH|vct_xcheck_tb)' "$out/driven.log"
if [ "$verdict" != PASS ]; then
    echo "xcheck: FAIL, see $out/driven.log"
    status=1
fi

# The check must see the unknown outputs that a floating presetn leaves
echo "xcheck: presetn left undriven, the check must fail"
verdict=$(xcheck_run undriven_presetn +undriven_presetn)
grep -E '^(BENCH|vct_xcheck_tb)' "$out/undriven_presetn.log"
if [ "$verdict" != FAIL ]; then
    echo "xcheck: FAIL, the check did not see the undriven presetn ($out/undriven_presetn.log)"
    status=1
fi

if [ $status -eq 0 ]; then
    echo "xcheck: PASS"
fi
exit $status
