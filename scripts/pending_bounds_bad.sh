#!/bin/bash
# Bad-input runs of the pending list's bounds
# Run from the project root: scripts/pending_bounds_bad.sh build/vct/global_route [folder]
# A listed miss must pass within its row's bound and fail outside it. The global-route overflow check runs
# on the stage's real reports, which must pass as a listed miss, and on edited copies, each of which must fail.
set -uo pipefail
stage=$(realpath -m "${1:?global route folder}")
work=$(realpath -m "${2:-$stage/../checks/bounds_bad}")
report=$stage/congestion.rpt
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

# Copy the stage's reports beside links to its database and inputs, with their times kept
# The copy of the router's report takes the edit given, and the stage's count follows its entries.
copy_stage() {
    local name=$1 edit=$2
    local folder=$work/$name
    mkdir -p "$folder/global_route" "$folder/clock_tree" "$folder/stamps"
    ln -s "$stage/vct.odb" "$folder/global_route/vct.odb"
    ln -s "$stage/../clock_tree/vct.odb" "$folder/clock_tree/vct.odb"
    ln -s "$stage/../stamps/global_route.sum" "$folder/stamps/global_route.sum"
    sed -E "$edit" "$report" > "$folder/global_route/congestion.rpt"
    echo "edges over derated capacity: $(grep -c '^violation type:' "$folder/global_route/congestion.rpt")" \
        > "$folder/global_route/overflow.rpt"
    touch -r "$report" "$folder/global_route/congestion.rpt"
    touch -r "$stage/overflow.rpt" "$folder/global_route/overflow.rpt"
    echo "$folder/global_route"
}

# Take the first entry of the report, for the edits below
entry=$(awk '/^violation type:/ { n++ } n == 1' "$report")
if [ -z "$entry" ]; then
    echo "bounds: FAIL  $report holds no entry to copy"
    exit 1
fi

# Run the real reports, which the pending row lists
run_listed listed pass scripts/route_overflow.sh "$stage"

# Add one more edge
printf '%s\n' "$entry" | sed -E 's/^(	bbox = \()[0-9.]+/\1 1.0000/' > "$work/entry.rpt"
run_listed one_more_edge fail scripts/route_overflow.sh "$(copy_stage one_more_edge "\$r $work/entry.rpt")"

# Put one edge two tracks over
run_listed two_tracks fail scripts/route_overflow.sh \
    "$(copy_stage two_tracks '0,/usage:27 congestion:1$/s//usage:28 congestion:2/')"

# Put one edge past its real tracks: a capacity of 8 derated by at least 0.10 leaves at most 8.9 real
run_listed real_short fail scripts/route_overflow.sh \
    "$(copy_stage real_short '0,/capacity:[0-9]+ usage:[0-9]+ congestion:1$/s//capacity:8 usage:9 congestion:1/')"

# Drop the bound from the row, and list a check that prints no figure
sed -E 's/^(route_overflow\s+)\{[^}]*\} /\1/' signoff/pending > "$work/pending_no_bound"
PENDING_FILE=$work/pending_no_bound run_listed no_bound fail scripts/route_overflow.sh "$stage"
run_listed no_figure fail false

if [ $misses -ne 0 ]; then
    echo "bounds: FAIL  $misses runs ended wrongly (logs in $work)"
    exit 1
fi
echo "bounds: every bad input failed and the listed miss passed within its bound"
