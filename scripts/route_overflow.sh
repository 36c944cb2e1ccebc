#!/bin/bash
# Global-route overflow
# Run from the project root: scripts/route_overflow.sh build/vct/global_route/congestion.rpt
# The report holds one entry for each gcell edge over its derated capacity once the global
# route stage has ended; any entry fails.
set -uo pipefail
report=${1:?congestion report}
if [ ! -f "$report" ]; then
    echo "route overflow: FAIL  no congestion report at $report"
    exit 1
fi
edges=$(grep -c '^violation type:' "$report")
tracks=$(grep -o 'congestion:[0-9]*' "$report" | awk -F: '{sum += $2} END {print sum + 0}')
unread=$(grep -v -E '^(violation type:|	srcs:|	comment:|	bbox = )' "$report" | grep -c .)
if [ "$unread" -ne 0 ]; then
    echo "route overflow: FAIL  $unread lines of $report not understood"
    exit 1
fi
if [ "$edges" -ne 0 ]; then
    echo "route overflow: FAIL  $edges gcell edges over capacity by $tracks tracks"
    grep -A3 '^violation type:' "$report" | grep -E 'comment|bbox' | paste - - | head -5 | sed 's/^/    /'
    exit 1
fi
echo "route overflow: pass  no gcell edge over capacity"
