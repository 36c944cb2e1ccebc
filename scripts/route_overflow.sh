#!/bin/bash
# Global-route overflow
# Run from the project root: scripts/route_overflow.sh build/vct/global_route/congestion.rpt [flow/setup.tcl]
# The report holds one entry for each gcell edge over its derated capacity once the global route stage
# has ended; any entry fails. The figures printed are the number of such edges, the most tracks by which
# one edge is over, and the edges whose usage may exceed the real tracks.
set -uo pipefail
report=${1:?congestion report}
setup=${2:-flow/setup.tcl}
for file in "$report" "$setup"; do
    if [ ! -f "$file" ]; then
        echo "route overflow: FAIL  no file at $file"
        exit 1
    fi
done
unread=$(grep -v -E '^(violation type:|	srcs:|	comment: capacity:[0-9]+ usage:[0-9]+ congestion:[0-9]+$|	bbox = )' "$report" | grep -c .)
if [ "$unread" -ne 0 ]; then
    echo "route overflow: FAIL  $unread lines of $report not understood"
    exit 1
fi

# Take the smallest layer derating, so that the real tracks of an edge are never overstated
# An edge's derated capacity is at most its real tracks times one less the derating.
derating=$(awk '$1 == "set_global_routing_layer_adjustment" { print $3 }' "$setup" | sort -g | head -1)
if [ -z "$derating" ]; then
    echo "route overflow: FAIL  no layer derating in $setup"
    exit 1
fi
read -r edges worst short < <(awk -v derating="$derating" '
    /comment: capacity:/ {
        split($2, capacity, ":"); split($3, usage, ":"); split($4, congestion, ":")
        edges++
        if (congestion[2] > worst) worst = congestion[2]
        if (usage[2] > capacity[2] / (1 - derating)) short++
    }
    END { print edges + 0, worst + 0, short + 0 }' "$report")
if [ "$edges" -ne "$(grep -c '^violation type:' "$report")" ]; then
    echo "route overflow: FAIL  entries without a capacity line in $report"
    exit 1
fi
echo "figure edges $edges"
echo "figure worst_edge_tracks $worst"
echo "figure edges_short_of_real $short"
if [ "$edges" -ne 0 ]; then
    echo "route overflow: FAIL  $edges gcell edges over their derated capacity, by up to $worst tracks," \
        "$short perhaps short of real tracks (derating at least $derating)"
    grep -A3 '^violation type:' "$report" | grep -E 'comment|bbox' | paste - - | head -5 | sed 's/^/    /'
    exit 1
fi
echo "route overflow: pass  no gcell edge over capacity"
