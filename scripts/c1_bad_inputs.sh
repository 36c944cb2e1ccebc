#!/bin/bash
# Bad-input runs of the checks of a freeze-off ECO layout
# Run from the project root: BAD_STEPPING=c1 BAD_BUILD=build/c1 scripts/c1_bad_inputs.sh
# BAD_SPEF names the sign-off extraction of the layout, and BAD_OTHER_SPEF one of another layout
# (default: D1's for C1, C1's for D1). SRAM_WINDOW is the specification's window ("-5 30").
set -uo pipefail

stepping=${BAD_STEPPING:?set BAD_STEPPING to c1 or d1}
build=$(realpath -m "${BAD_BUILD:?set BAD_BUILD to the build folder}")
spef=${BAD_SPEF:-}
other_stepping=d1
[ "$stepping" = d1 ] && other_stepping=c1
other=${BAD_OTHER_SPEF:-build/signoff/vct-$other_stepping/parasitics/SS.spef}
window=${SRAM_WINDOW:-"-5 30"}
work=$build/checks/bad_inputs
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

def=$build/final/vct.def
record=$build/eco/freeze_off_record.txt
for file in "$def" "$record"; do
    [ -f "$file" ] || { echo "$stepping bad input: FAIL  no $file"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"
misses=0

# Run a check on a bad input and require a non-zero exit with a FAIL line
expect_failure() {
    local name=$1
    shift
    echo "$stepping bad input: $name"
    "$@" > "$work/$name.log" 2>&1
    local status=$?
    grep -E 'FAIL' "$work/$name.log" | head -4 | sed 's/^/    /'
    if [ $status -ne 0 ] && grep -q FAIL "$work/$name.log"; then
        echo "$stepping bad input: $name failed as it must (exit $status)"
    else
        echo "$stepping bad input: $name PASSED on a bad input (exit $status)"
        misses=$((misses + 1))
    fi
}

# Leave a wired spare out of the record, and list a free one as used
used=$(awk '/^Spare cells used/ { on = 1; next } on && /^  spare_/ { print $1; exit }' "$record")
free=$(grep -oE '^    - spare_[0-9]+_nand2x1_[0-9] ' "$def" | awk '{ print $2 }' | grep -vxF -f <(awk '/^  spare_/ { print $1 }' "$record") | head -1)
[ -n "$used" ] && [ -n "$free" ] || { echo "$stepping bad input: FAIL  no used or free spare to edit"; exit 1; }
python3 - "$record" "$work/record_short.txt" "$work/record_long.txt" "$used" "$free" <<'PYTHON'
import re, sys
source, short, long, used, free = sys.argv[1:]
lines = open(source).read().splitlines()
count = next(int(m.group(1)) for m in map(re.compile(r"^Spare cells used \((\d+)\)$").match, lines) if m)
out_short = [re.sub(r"\(\d+\)", f"({count - 1})", l) if l.startswith("Spare cells used") else l
             for l in lines if not l.split()[:1] == [used]]
out_long = []
for l in lines:
    out_long.append(re.sub(r"\(\d+\)", f"({count + 1})", l) if l.startswith("Spare cells used") else l)
    if l.startswith("Spare cells used"):
        out_long.append(f"  {free:<24} NAND2x1  unused_output")
open(short, "w").write("\n".join(out_short) + "\n")
open(long, "w").write("\n".join(out_long) + "\n")
PYTHON
expect_failure spares_unlisted python3 scripts/spares_used.py --def "$def" --record "$work/record_short.txt"
expect_failure spares_free_listed python3 scripts/spares_used.py --def "$def" --record "$work/record_long.txt"

# Open the scan input of the first spare flip-flop that the ECO put into a chain
flop=$(awk '$2 == "SDFHx1" && $1 ~ /^spare_/ { print $1; exit }' "$record")
[ -n "$flop" ] || { echo "$stepping bad input: FAIL  the record lists no spare flip-flop"; exit 1; }
python3 - "$def" "$work/scan_open.def" "$flop" <<'PYTHON'
import sys
source, target, flop = sys.argv[1:]
text = open(source).read()
pin = f" ( {flop} SI )"
if text.count(pin) != 1:
    sys.exit(f"bad input: {flop} SI found {text.count(pin)} times in {source}")
open(target, "w").write(text.replace(pin, "", 1))
PYTHON
expect_failure scan_open_spare env SCAN_DIR="$work/scan_open" scripts/scan_shift.sh "$work/scan_open.def"

# Time the P2 select on another layout's extraction, which the check must refuse
if [ -f "$other" ]; then
    expect_failure p2_reserve_other_spef env P2_DEF="$def" P2_SPEF="$other" P2_RUN=vct-$stepping P2_CLOCK_TREE=1 \
        openroad -exit -no_splash scripts/p2_reserve.tcl
else
    echo "$stepping bad input: FAIL  no other extraction at $other for the P2 reserve"
    misses=$((misses + 1))
fi

# Hold the SRAMs to a window 10 ps shorter at its late end than the specification's
if [ -f "$spef" ]; then
    read -r early late <<< "$window"
    expect_failure sram_window_short env PATHS_DEF="$def" PATHS_SPEF="$spef" PATHS_CORNER=SS \
        PATHS_WINDOW="$early $((late - 10))" openroad -exit -no_splash scripts/sram_clock_paths.tcl
else
    echo "$stepping bad input: FAIL  no extraction at '$spef' for the SRAM window"
    misses=$((misses + 1))
fi

if [ $misses -ne 0 ]; then
    echo "$stepping bad input: FAIL  $misses checks passed a bad input (logs in $work)"
    exit 1
fi
echo "$stepping bad input: every check failed on its bad inputs (logs in $work)"
