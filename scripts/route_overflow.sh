#!/bin/bash
# Global-route overflow
# Run from the project root: scripts/route_overflow.sh build/vct/global_route [flow/setup.tcl]
# The stage writes overflow.rpt with the number of gcell edges over their derated capacity once it has
# ended, 0 included, and the router's congestion.rpt with one entry for each such edge. Any edge fails.
# Both reports must come from the run that wrote the stage's database: none may be older than the
# stage's inputs or newer than its database. The figures printed are the number of edges, the most
# tracks by which one edge is over, and the edges whose usage may exceed the real tracks.
set -uo pipefail
stage=${1:?global route folder}
setup=${2:-flow/setup.tcl}
summary=$stage/overflow.rpt
report=$stage/congestion.rpt
database=$stage/vct.odb
inputs=("$stage/../clock_tree/vct.odb" "$stage/../stamps/global_route.sum")

fail() {
    echo "route overflow: FAIL  $*"
    exit 1
}

# Require the stage's count, its database and inputs
for file in "$summary" "$database" "${inputs[@]}" "$setup"; do
    [ -f "$file" ] || fail "no file at $file"
done
count=$(sed -nE 's/^edges over derated capacity: ([0-9]+)$/\1/p' "$summary")
[ -n "$count" ] && [ "$(grep -c . "$summary")" -eq 1 ] || fail "$summary does not state a count of edges"

# Require the reports of the run that wrote the database
reports=("$summary")
[ -f "$report" ] && reports+=("$report")
for file in "${reports[@]}"; do
    for input in "${inputs[@]}"; do
        [ "$file" -ot "$input" ] && fail "$file is older than $input, so an earlier run wrote it"
    done
    [ "$file" -nt "$database" ] && fail "$file is newer than $database, so the run that wrote the database did not write it"
done
[ -f "$report" ] && [ "$report" -nt "$summary" ] && fail "$report is newer than $summary, which counts the edges of that run"
echo "route overflow: the stage counted $count edges ($summary)"

if [ "$count" -eq 0 ]; then
    [ -f "$report" ] && fail "$report lists edges where the stage counted none"
    echo "figure edges 0"
    echo "figure worst_edge_tracks 0"
    echo "figure edges_short_of_real 0"
    echo "route overflow: pass  no gcell edge over capacity"
    exit 0
fi
[ -f "$report" ] || fail "no router report at $report, where the stage counted $count edges"
unread=$(grep -v -E '^(violation type:|	srcs:|	comment: capacity:[0-9]+ usage:[0-9]+ congestion:[0-9]+$|	bbox = )' "$report" | grep -c .)
[ "$unread" -eq 0 ] || fail "$unread lines of $report not understood"

# Take the smallest layer derating, so that the real tracks of an edge are never overstated
# An edge's derated capacity is at most its real tracks times one less the derating.
derating=$(awk '$1 == "set_global_routing_layer_adjustment" { print $3 }' "$setup" | sort -g | head -1)
[ -n "$derating" ] || fail "no layer derating in $setup"
read -r edges worst short < <(awk -v derating="$derating" '
    /comment: capacity:/ {
        split($2, capacity, ":"); split($3, usage, ":"); split($4, congestion, ":")
        edges++
        if (congestion[2] > worst) worst = congestion[2]
        if (usage[2] > capacity[2] / (1 - derating)) short++
    }
    END { print edges + 0, worst + 0, short + 0 }' "$report")
[ "$edges" -eq "$(grep -c '^violation type:' "$report")" ] || fail "entries without a capacity line in $report"
[ "$edges" -eq "$count" ] || fail "$report lists $edges edges where the stage counted $count"
echo "figure edges $edges"
echo "figure worst_edge_tracks $worst"
echo "figure edges_short_of_real $short"
echo "route overflow: FAIL  $edges gcell edges over their derated capacity, by up to $worst tracks," \
    "$short perhaps short of real tracks (derating at least $derating)"
grep -A3 '^violation type:' "$report" | grep -E 'comment|bbox' | paste - - | head -5 | sed 's/^/    /'
exit 1
