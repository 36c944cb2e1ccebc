#!/bin/bash
# Bad-input runs of the pending list's bounds
# Run from the project root: scripts/pending_bounds_bad.sh build/vct/global_route/congestion.rpt [folder]
# A listed miss must pass within its row's bound and fail outside it. The global-route overflow check runs
# on its real report, which must pass as a listed miss, and on edited copies, each of which must fail.
set -uo pipefail
report=${1:?congestion report}
work=$(realpath -m "${2:-$(dirname "$report")/bounds_bad}")
[ -f "$report" ] || { echo "bounds: FAIL  no congestion report at $report"; exit 1; }
rm -rf "$work"
mkdir -p "$work"
misses=0

run_listed() {
    local name=$1 expected=$2
    shift 2
    scripts/run_check.sh route_overflow "$@" > "$work/$name.log" 2>&1
    local status=$?
    grep -E '^check route_overflow: (MISS|FAIL|PASS)' "$work/$name.log" | tail -1 | sed 's/^/    /'
    if { [ "$expected" = pass ] && [ $status -eq 0 ]; } || { [ "$expected" = fail ] && [ $status -ne 0 ]; }; then
        echo "bounds: $name ends as it must (exit $status)"
    else
        echo "bounds: $name MISSED, exit $status where it must $expected"
        misses=$((misses + 1))
    fi
}

# Take the first entry of the report, for the edits below
entry=$(awk '/^violation type:/ { n++ } n == 1' "$report")
if [ -z "$entry" ]; then
    echo "bounds: FAIL  $report holds no entry to copy"
    exit 1
fi

# Run the real report, which the pending row lists
run_listed listed pass scripts/route_overflow.sh "$report"

# Add one more edge
{ cat "$report"; printf '%s\n' "$entry" | sed -E 's/^(	bbox = \()[0-9.]+/\1 1.0000/'; } > "$work/one_more_edge.rpt"
run_listed one_more_edge fail scripts/route_overflow.sh "$work/one_more_edge.rpt"

# Put one edge two tracks over
sed -E '0,/usage:27 congestion:1$/s//usage:28 congestion:2/' "$report" > "$work/two_tracks.rpt"
run_listed two_tracks fail scripts/route_overflow.sh "$work/two_tracks.rpt"

# Put one edge past its real tracks: a capacity of 8 derated by at least 0.10 leaves at most 8.9 real
sed -E '0,/capacity:[0-9]+ usage:[0-9]+ congestion:1$/s//capacity:8 usage:9 congestion:1/' "$report" > "$work/real_short.rpt"
run_listed real_short fail scripts/route_overflow.sh "$work/real_short.rpt"

# Drop the bound from the row, and list a check that prints no figure
sed -E 's/^(route_overflow\s+)\{[^}]*\} /\1/' signoff/pending > "$work/pending_no_bound"
PENDING_FILE=$work/pending_no_bound run_listed no_bound fail scripts/route_overflow.sh "$report"
run_listed no_figure fail false

if [ $misses -ne 0 ]; then
    echo "bounds: FAIL  $misses runs ended wrongly (logs in $work)"
    exit 1
fi
echo "bounds: every bad input failed and the listed miss passed within its bound"
