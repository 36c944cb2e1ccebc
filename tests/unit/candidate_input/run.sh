#!/bin/sh
# Candidate input unit test: the lost-ready mutant proof
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/candidate_input}

# Run only the single-edge reset proofs with --bad, and read the sources from
# another folder (a stepping's patched copy) with --rtl
mode=all
sources=$root/rtl
while [ $# -gt 0 ]; do
    case "$1" in
        --bad) mode=bad ;;
        --rtl)
            if [ $# -lt 2 ] || [ ! -d "$2" ]; then
                echo "candidate input: FAIL, --rtl needs a source folder" >&2
                exit 1
            fi
            sources=$(cd "$2" && pwd)
            shift
            ;;
        *)
            echo "usage: $0 [--bad] [--rtl DIR]" >&2
            exit 1
            ;;
    esac
    shift
done

rtl="$sources/vct_reset_synchronizer.v
$sources/vct_synchronizer.v
$sources/vct_status_registers.v
$sources/vct_admission.v
$sources/vct_candidate_input.v"

# Fail on a missing source or tool rather than skip the check
for tool in sby yosys yosys-smtbmc yices-smt2 z3; do
    if ! command -v "$tool" > /dev/null; then
        echo "candidate input: missing tool $tool" >&2
        exit 1
    fi
done
for file in $rtl "$here/lost_ready_miter.sv" "$here/lost_ready.sby" "$here/sources.f"; do
    if [ ! -f "$file" ]; then
        echo "candidate input: missing $file" >&2
        exit 1
    fi
done

# Copy the sources into a fresh work folder
work="$build/work"
rm -rf "$work"
mkdir -p "$work"
cp $rtl "$here/lost_ready_miter.sv" "$here/lost_ready.sby" "$here/sources.f" "$work/"
echo "candidate input: sources from $sources"

# Compare the admission's freeze-off registers and output where the sources
# have them. Stop when only one of the admission and the status registers has
# pending_freeze_off, because the miter would leave it undriven or unread.
admission_freeze=0
status_freeze=0
grep -q '^ *input  *wire  *pending_freeze_off,' "$sources/vct_admission.v" && admission_freeze=1
grep -q '^ *output  *wire  *pending_freeze_off,' "$sources/vct_status_registers.v" && status_freeze=1
if [ "$admission_freeze" -ne "$status_freeze" ]; then
    echo "candidate input: FAIL, pending_freeze_off is in only one of the admission and the status registers" >&2
    exit 1
fi
if [ "$admission_freeze" -eq 1 ]; then
    echo "-G FREEZE_OFF=1" >> "$work/sources.f"
    echo "candidate input: admission with freeze-off, pending_freeze and freeze_off compared"
fi

# Make the mutant that the sign-off draws, in which the reset of ready gives
# way to its functional next value. The value is read from the RTL, so the
# mutant follows any change to it.
unit="$sources/vct_candidate_input.v"
next=$(sed -n "/^ *ready *<= *1'b0;/!s/^ *ready *<= *\(.*\);$/\1/p" "$unit")
if [ -z "$next" ] || [ "$(printf '%s\n' "$next" | wc -l)" -ne 1 ] \
    || [ "$(grep -c "^ *ready *<= *1'b0;" "$unit")" -ne 1 ]; then
    echo "candidate input: FAIL, no single reset and next value of ready in $unit" >&2
    exit 1
fi
escaped=$(printf '%s\n' "$next" | sed 's/[&/\]/\\&/g')
sed -e 's/^module vct_candidate_input (/module vct_candidate_input_mutant (/' \
    -e "s/^\( *ready *<= *\)1'b0;/\1$escaped;/" \
    "$unit" > "$work/vct_candidate_input_mutant.v"
if [ "$(diff "$unit" "$work/vct_candidate_input_mutant.v" | grep -c '^>')" -ne 2 ] \
    || ! grep -q '^module vct_candidate_input_mutant (' "$work/vct_candidate_input_mutant.v"; then
    echo "candidate input: FAIL, the mutant did not apply" >&2
    exit 1
fi
echo "candidate input: mutant in $work/vct_candidate_input_mutant.v, reset of ready replaced by:"
diff "$unit" "$work/vct_candidate_input_mutant.v" | grep '^>' | tail -1

# Start each task in the background
start() {
    echo "candidate input: starting $1"
    (cd "$work" && sby -f -d "$build/$1" lost_ready.sby "$1") > "$build/$1.log" 2>&1 &
}

# Wait for a task and print its result and time against the limit
limit=$(sed -n 's/^timeout *\([0-9]*\)$/\1/p' "$here/lost_ready.sby")
finish() {
    wait "$1" || true
    result=$(grep -o 'DONE ([A-Z]*' "$build/$2.log" | tail -1 | cut -c7-)
    seconds=$(grep -o 'Elapsed clock time.*' "$build/$2.log" | tail -1 | sed 's/.*(\([0-9]*\))/\1/')
    echo "candidate input: $2, ${result:-no result}, ${seconds:-?} s of the ${limit:-?} s limit"
}

if [ "$mode" = bad ]; then
    # Allow a core reset of one edge, drop the lemmas and require a compared output to differ
    start single_edge
    functional_pid=$!
    start single_edge_test
    test_pid=$!
    finish "$functional_pid" single_edge
    finish "$test_pid" single_edge_test

    caught=0
    for task in single_edge single_edge_test; do
        if grep -q 'DONE (FAIL' "$build/$task.log"; then
            grep -E 'failed assertion' "$build/$task.log" | sed 's/.*summary: *//'
            caught=$((caught + 1))
        else
            grep -E 'ERROR|DONE' "$build/$task.log" | head -5 >&2
            echo "candidate input: $task did not fail, log in $build/$task.log" >&2
        fi
    done
    if [ "$caught" -eq 2 ]; then
        echo "candidate input: bad input caught, a one-edge reset makes the mutant visible"
        exit 0
    fi
    echo "candidate input: bad input FAIL, a proof with one-edge resets passed or gave no answer"
    exit 1
fi

# Prove both reset paths. Each proof runs its base case and its induction
# side by side, so the covers wait, to keep the run to four processes.
start functional
functional_pid=$!
start test
test_pid=$!
finish "$functional_pid" functional
finish "$test_pid" test

# Show that the assumptions leave traffic reachable
start reach
reach_pid=$!
start reach_test
reach_test_pid=$!
finish "$reach_pid" reach
finish "$reach_test_pid" reach_test

failed=0
for task in functional test reach reach_test; do
    if ! grep -q 'DONE (PASS' "$build/$task.log"; then
        grep -E 'failed assertion|unreached cover|ERROR|DONE' "$build/$task.log" | head -5 >&2
        echo "candidate input: $task gave no pass, log in $build/$task.log" >&2
        failed=1
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "candidate input: FAIL"
    exit 1
fi
echo "candidate input: PASS"
