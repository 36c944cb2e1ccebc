#!/bin/bash
# Write band model check

set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MURPHI_BUILD:-build/murphi}
threads=${MURPHI_THREADS:-2}
limit=${MURPHI_LIMIT:-300}
mutants=0
if [ "${1:-}" = "--mutants" ]; then
    mutants=1
elif [ $# -gt 0 ]; then
    echo "usage: $0 [--mutants]" >&2
    exit 2
fi

if ! command -v rumur > /dev/null; then
    echo "FAIL rumur is not installed (apt-get install -y rumur)"
    exit 1
fi
mkdir -p "$build"
summary=$build/summary.txt
: > "$summary"
passed=0
failed=0

# Report the first error of a checker log
first_error() {
    local message
    message=$(sed -n '/error trace for the error/{n;/^[[:space:]]*$/n;p;q}' "$1" | sed 's/^[[:space:]]*//')
    if [ -z "$message" ]; then
        message=$(grep -m1 -E 'not hit|failed' "$1" | sed 's/^[[:space:]]*//')
    fi
    echo "${message:-see $1}"
}

# Check a copy of MODEL with the given constants. EXPECT is "pass" or the
# error text that the run must report.
check() {
    local name=$1 model=$2 expect=$3
    shift 3
    local source=$build/$name.m
    local log=$build/$name.log
    local setting constant value

    # Set the constants
    cp "$here/$model" "$source"
    for setting in "$@"; do
        constant=${setting%%=*}
        value=${setting#*=}
        if ! grep -Eq "^  $constant : [0-9]+;" "$source"; then
            echo "FAIL $name: constant $constant not found in $model"
            failed=$((failed + 1))
            return
        fi
        sed -i -E "s/^(  $constant : )[0-9]+;/\\1$value;/" "$source"
    done

    # Build the checker
    echo "running $name ($model${*:+, $*})"
    if ! rumur --threads "$threads" --deadlock-detection stuck --pack-state off \
            --colour off -o "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1; then
        echo "FAIL $name: rumur could not read the model (see $build/$name.rumur.log)"
        failed=$((failed + 1))
        return
    fi
    if ! cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
            > "$build/$name.cc.log" 2>&1; then
        echo "FAIL $name: the checker did not compile (see $build/$name.cc.log)"
        failed=$((failed + 1))
        return
    fi

    # Run it and judge the log
    local start end status
    start=$(date +%s)
    timeout "$limit" "$build/$name" > "$log" 2>&1
    status=$?
    end=$(date +%s)

    local states
    states=$(sed -n -E 's/^[[:space:]]*([0-9]+) states, .*/\1/p' "$log" | tail -1)
    local result
    if [ "$status" -eq 124 ]; then
        result="FAIL $name: no answer within $limit s"
    elif [ -z "$states" ]; then
        result="FAIL $name: no state count in $log (exit $status)"
    elif [ "$expect" = pass ]; then
        if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
            result="PASS $name: $states states in $((end - start)) s"
        else
            result="FAIL $name: $(first_error "$log")"
        fi
    else
        if [ "$status" -ne 0 ] && grep -qF "$expect" "$log"; then
            result="PASS $name: fails as it must (\"$expect\") after $states states in $((end - start)) s"
        else
            result="FAIL $name: did not fail with \"$expect\" (exit $status)"
        fi
    fi
    echo "$result"
    echo "$result" >> "$summary"
    case $result in
        PASS*) passed=$((passed + 1)) ;;
        *) failed=$((failed + 1)) ;;
    esac
}

# Check the models
check band_3_banks band_protocol.m pass
check band_4_banks band_protocol.m pass BANKS=4 WIDTH_MAX=1 HEIGHT_MAX=6 QUEUE_DEPTH=2 FLIGHT_DEPTH=2
check band_reach_0 band_protocol.m pass BANKS=2 REACH=0 HEIGHT_MAX=6
one_slot="SECOND_SLOT=0 HOLD=2"
two_slot="CONFIDENCES=2 RELEASE_ANY_RECORD=0"
check pipeline_one_slot_free_hold landing_pipeline.m pass $one_slot
check pipeline landing_pipeline.m pass $two_slot
check pipeline_free_hold landing_pipeline.m pass $two_slot HOLD=2

# Break one rule at a time, on one thread so that the trace is a shortest one
if [ "$mutants" -eq 1 ]; then
    threads=1
    check band_drain_ignores_valid band_protocol.m "differs from the fold of its landings" MUTATION=1
    check band_no_stripe_end_drain band_protocol.m "deadlock" MUTATION=2
    check band_early_drain band_protocol.m "drain starts while a landing to its bank is in flight" MUTATION=3
    check band_no_clean_wait band_protocol.m "a landing in flight owns its bank" MUTATION=4
    check band_early_fill band_protocol.m "fill writes a bank that the window still reads" MUTATION=5 BANKS=2 REACH=0 HEIGHT_MAX=6
    check band_trusts_old_word band_protocol.m "differs from the fold of its landings" MUTATION=6
    check band_too_few_banks band_protocol.m "deadlock" BANKS=2
    check pipeline_no_p4_bypass landing_pipeline.m "stored word differs from the fold" MUTATION=1 $one_slot
    check pipeline_no_port_wait landing_pipeline.m "single-port bank asked for two accesses" MUTATION=2 $one_slot
    check pipeline_forward_without_valid landing_pipeline.m "stored word differs from the fold" MUTATION=3 $one_slot
    check pipeline_p4_over_p3 landing_pipeline.m "stored word differs from the fold" MUTATION=4 $one_slot
    check pipeline_match_ignores_bank landing_pipeline.m "stored word differs from the fold" MUTATION=5 $one_slot
    check pipeline_no_clean_wait landing_pipeline.m "single-port bank asked for two accesses" MUTATION=6 $one_slot
    check pipeline_valid_from_word landing_pipeline.m "stored word differs from the fold" MUTATION=7 $one_slot
    check pipeline_hold_issues_second landing_pipeline.m "landings into one bank leave P0 out of order" \
        MUTATION=8 $two_slot HOLD=2
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
