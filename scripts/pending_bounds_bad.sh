#!/bin/bash
# Bad-input runs of the pending list's bounds
# Run from the project root: scripts/pending_bounds_bad.sh build/vct/global_route [folder]
# A listed miss must pass within its row's bound and fail outside it. The global-route overflow check runs
# on the stage's real reports, which must pass, and on edited copies that carry one edge over, first under a
# pending list of its own with a row for the check, where one edge within the row's bound passes, and then
# with each bound broken, each of which must fail. Where the stage had no overflow, the edge is a fixed one.
set -uo pipefail
stage=$(realpath -m "${1:?global route folder}")
work=$(realpath -m "${2:-$stage/../checks/bounds_bad}")
report=$stage/congestion.rpt
rm -rf "$work"
mkdir -p "$work"
misses=0

# Take the first entry of the router's report, or a fixed one where the stage had none
if [ -f "$report" ]; then
    entry=$(awk '/^violation type:/ { n++ } n == 1' "$report")
else
    entry=$(printf '%s\n' 'violation type: Vertical congestion' '	srcs: net:one net:two' \
        '	comment: capacity:27 usage:28 congestion:1' '	bbox = (91.7700, 182.9700) - (92.3400, 183.5400) on Layer -')
fi
if [ -z "$entry" ]; then
    echo "bounds: FAIL  $report holds no entry to copy"
    exit 1
fi
printf '%s\n' "$entry" > "$work/entry.rpt"

# Give the check a pending list of its own, with a row for it
pending=$work/pending
printf '%s\n' 'route_overflow   {edges <= 1, worst_edge_tracks <= 1, edges_short_of_real = 0} one edge, for this run' > "$pending"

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
# The router's report is the entry with the edit given, and the stage's count follows its entries.
copy_stage() {
    local name=$1 edit=$2
    local folder=$work/$name
    mkdir -p "$folder/global_route" "$folder/clock_tree" "$folder/stamps"
    ln -s "$stage/vct.odb" "$folder/global_route/vct.odb"
    ln -s "$stage/../clock_tree/vct.odb" "$folder/clock_tree/vct.odb"
    ln -s "$stage/../stamps/global_route.sum" "$folder/stamps/global_route.sum"
    sed -E "$edit" "$work/entry.rpt" > "$folder/global_route/congestion.rpt"
    echo "edges over derated capacity: $(grep -c '^violation type:' "$folder/global_route/congestion.rpt")" \
        > "$folder/global_route/overflow.rpt"
    touch -r "$stage/overflow.rpt" "$folder/global_route/congestion.rpt" "$folder/global_route/overflow.rpt"
    echo "$folder/global_route"
}

# Run the real reports, under the project's pending list
run_listed real pass scripts/route_overflow.sh "$stage"

# One edge, listed within its row's bound
PENDING_FILE=$pending run_listed one_edge_listed pass scripts/route_overflow.sh "$(copy_stage one_edge 's/^//')"

# Add one more edge
sed -E 's/^(	bbox = \()[0-9.]+/\1 1.0000/' "$work/entry.rpt" > "$work/second.rpt"
PENDING_FILE=$pending run_listed one_more_edge fail scripts/route_overflow.sh \
    "$(copy_stage one_more_edge "\$r $work/second.rpt")"

# Put the edge two tracks over
PENDING_FILE=$pending run_listed two_tracks fail scripts/route_overflow.sh \
    "$(copy_stage two_tracks 's/usage:([0-9]+) congestion:1$/usage:\1 congestion:2/')"

# Put the edge past its real tracks: a capacity of 8 derated by at least 0.10 leaves at most 8.9 real
PENDING_FILE=$pending run_listed real_short fail scripts/route_overflow.sh \
    "$(copy_stage real_short 's/capacity:[0-9]+ usage:[0-9]+ congestion:1$/capacity:8 usage:9 congestion:1/')"

# Drop the bound from the row, leave the check out of the list, and list a check that prints no figure
sed -E 's/^(route_overflow\s+)\{[^}]*\} /\1/' "$pending" > "$work/pending_no_bound"
PENDING_FILE=$work/pending_no_bound run_listed no_bound fail scripts/route_overflow.sh "$work/one_edge/global_route"
: > "$work/pending_empty"
PENDING_FILE=$work/pending_empty run_listed not_listed fail scripts/route_overflow.sh "$work/one_edge/global_route"
PENDING_FILE=$pending run_listed no_figure fail false

if [ $misses -ne 0 ]; then
    echo "bounds: FAIL  $misses runs ended wrongly (logs in $work)"
    exit 1
fi
echo "bounds: every bad input failed, and the real reports and the listed edge passed"
