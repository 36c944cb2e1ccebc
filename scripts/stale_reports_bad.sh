#!/bin/bash
# Bad-input runs of the checks that read a stage's reports
# Run from the project root: scripts/stale_reports_bad.sh build/vct [folder]
# Each check must fail where the report that it reads is missing, older than the run that it checks,
# or written by another run, and the overflow check must pass on the reports of a run with no overflow.
set -uo pipefail
build=$(realpath -m "${1:-build/vct}")
work=$(realpath -m "${2:-$build/checks/stale_reports}")
stage=$build/global_route
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

for file in "$stage/overflow.rpt" "$stage/vct.odb" "$build/place/vct.def"; do
    [ -f "$file" ] || { echo "stale reports: FAIL  no file at $file"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"
misses=0

# Take the stage's reports, or where its router found no edge over, a count of 1 and a report of one
# fixed edge with the stage's time
source_overflow=$stage/overflow.rpt
source_report=$stage/congestion.rpt
if [ ! -f "$source_report" ]; then
    mkdir -p "$work/source"
    source_overflow=$work/source/overflow.rpt
    source_report=$work/source/congestion.rpt
    echo "edges over derated capacity: 1" > "$source_overflow"
    printf '%s\n' 'violation type: Vertical congestion' '	srcs: net:one net:two' \
        '	comment: capacity:27 usage:28 congestion:1' '	bbox = (91.7700, 182.9700) - (92.3400, 183.5400) on Layer -' \
        > "$source_report"
    touch -r "$stage/overflow.rpt" "$source_overflow" "$source_report"
fi

# Run a check and require the exit that it must give
expect() {
    local name=$1 expected=$2
    shift 2
    echo "stale reports: $name"
    "$@" > "$work/$name.log" 2>&1
    local status=$?
    grep -E 'FAIL|PASS|pass |spef source|does not exist|No such file' "$work/$name.log" | head -3 | sed 's/^/    /'
    if { [ "$expected" = pass ] && [ $status -eq 0 ]; } || { [ "$expected" = fail ] && [ $status -ne 0 ]; }; then
        echo "stale reports: $name ended as it must (exit $status)"
    else
        echo "stale reports: $name MISSED, exit $status where it must $expected"
        misses=$((misses + 1))
    fi
}

# Copy the global-route reports beside links to the stage's database and inputs, with their times kept
copy_stage() {
    local folder=$work/$1
    mkdir -p "$folder/global_route" "$folder/clock_tree" "$folder/stamps"
    ln -s "$stage/vct.odb" "$folder/global_route/vct.odb"
    ln -s "$stage/../clock_tree/vct.odb" "$folder/clock_tree/vct.odb"
    ln -s "$stage/../stamps/global_route.sum" "$folder/stamps/global_route.sum"
    cp -p "$source_overflow" "$folder/global_route/overflow.rpt"
    cp -p "$source_report" "$folder/global_route/congestion.rpt"
    echo "$folder/global_route"
}
overflow() {
    scripts/run_check.sh route_overflow scripts/route_overflow.sh "$1"
}

# Global route: a run without overflow, whose router writes no report, passes
folder=$(copy_stage clean_run)
rm "$folder/congestion.rpt"
echo "edges over derated capacity: 0" > "$folder/overflow.rpt"
touch -r "$stage/overflow.rpt" "$folder/overflow.rpt"
expect overflow_clean_run pass overflow "$folder"

# Global route: the stage's count removed, and the router's report removed beside its count
folder=$(copy_stage count_removed)
rm "$folder/overflow.rpt"
expect overflow_count_removed fail overflow "$folder"
folder=$(copy_stage report_removed)
rm "$folder/congestion.rpt"
expect overflow_report_removed fail overflow "$folder"

# Global route: reports older than the clock tree that the stage read, as an earlier run left them
folder=$(copy_stage stale)
before=$(( $(stat -L -c %Y "$stage/../clock_tree/vct.odb") - 60 ))
touch -d "@$before" "$folder/overflow.rpt" "$folder/congestion.rpt"
expect overflow_stale fail overflow "$folder"

# Global route: an old router report beside a count of 0, and reports written after the stage's database
folder=$(copy_stage stale_router_report)
echo "edges over derated capacity: 0" > "$folder/overflow.rpt"
touch -r "$stage/overflow.rpt" "$folder/overflow.rpt"
expect overflow_stale_router_report fail overflow "$folder"
folder=$(copy_stage written_later)
touch "$folder/overflow.rpt" "$folder/congestion.rpt"
expect overflow_written_later fail overflow "$folder"

# Placed layout: every check that reads the placed DEF fails without it
missing=$work/missing/place/vct.def
checks=(
    "floorplan env CHECK_DEF=$missing openroad -exit -no_splash scripts/check_floorplan.tcl"
    "p2_reserve env P2_DEF=$missing openroad -exit -no_splash scripts/p2_reserve.tcl"
    "slvt_share env CHECK_DEF=$missing openroad -exit -no_splash scripts/slvt_share.tcl"
    "spare_check env CHECK_DEF=$missing openroad -exit -no_splash scripts/spare_check.tcl"
    "utilization env BUILD_DIR=$work/missing CHECK_DEF=$missing openroad -exit -no_splash scripts/utilization.tcl"
    "scan_shift env SCAN_DIR=$work/scan_shift scripts/scan_shift.sh $missing"
    "power_sources python3 scripts/power_sources.py --def $missing --pitch 21.6 --offset VDD=5.4 --offset VSS=16.2 --output signoff/vct.sources.toml --check"
)
for check in "${checks[@]}"; do
    read -r -a words <<< "$check"
    expect "${words[0]}_def_missing" fail scripts/run_check.sh "${words[@]}"
done

# Routed layout: the sign-off extraction missing, from no finished run, from another run, or of another layout
# The placed DEF stands in for the routed one, since the extraction is refused before any timing.
layout=$build/place/vct.def
fake_run() {
    local folder=$work/$1 name=$2 sum=$3
    mkdir -p "$folder/parasitics"
    echo '*SPEF "ieee 1481-1999"' > "$folder/parasitics/SS.spef"
    printf '{"name": "%s", "inputs": {"%s": "%s"}}\n' "$name" "$layout" "$sum" > "$folder/report.json"
    touch -d '+1 second' "$folder/report.json"
    echo "$folder/parasitics/SS.spef"
}
layout_sum=$(sha256sum "$layout" | cut -d' ' -f1)
spef=$(fake_run own_run vct-a0 "$layout_sum")
expect spef_own_run pass python3 scripts/spef_source.py --run vct-a0 "$layout" "$spef"
expect spef_missing fail python3 scripts/spef_source.py --run vct-a0 "$layout" "$work/none/parasitics/SS.spef"
spef=$(fake_run unfinished_run vct-a0 "$layout_sum")
rm "$(dirname "$(dirname "$spef")")/report.json"
expect spef_unfinished_run fail python3 scripts/spef_source.py --run vct-a0 "$layout" "$spef"
spef=$(fake_run other_run vct-c0 "$layout_sum")
expect spef_other_run fail python3 scripts/spef_source.py --run vct-a0 "$layout" "$spef"
spef=$(fake_run other_layout vct-a0 "$(echo other | sha256sum | cut -d' ' -f1)")
expect spef_other_layout fail python3 scripts/spef_source.py --run vct-a0 "$layout" "$spef"
expect p2_reserve_routed_other_layout fail scripts/run_check.sh p2_reserve_routed env P2_DEF="$layout" \
    P2_SPEF="$spef" P2_RUN=vct-a0 P2_CLOCK_TREE=1 openroad -exit -no_splash scripts/p2_reserve.tcl

if [ $misses -ne 0 ]; then
    echo "stale reports: FAIL  $misses runs ended wrongly (logs in $work)"
    exit 1
fi
echo "stale reports: every check failed on a missing or stale report, and passed on a clean run (logs in $work)"
