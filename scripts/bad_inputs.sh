#!/bin/bash
# Bad-input runs of the project's own layout checks
# Run from the project root: scripts/bad_inputs.sh
# Each check must fail on an edited copy of a layout. BUILD_DIR names the layout build (default build/vct),
# BAD_INPUT_DIR the folder for the copies and logs (default BUILD_DIR/checks/bad_inputs).
set -uo pipefail

build=$(realpath -m "${BUILD_DIR:-build/vct}")
work=$(realpath -m "${BAD_INPUT_DIR:-$build/checks/bad_inputs}")
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

placed=$build/place/vct.def
for def in "$placed" "$build/spares/vct.def" "$build/scan_stitch/vct.def"; do
    [ -f "$def" ] || { echo "bad input: FAIL  no DEF at $def"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"
misses=0

# Run a check on a bad input and require a non-zero exit
expect_failure() {
    local name=$1
    shift
    echo "bad input: $name"
    "$@" > "$work/$name.log" 2>&1
    local status=$?
    grep -E 'FAIL|Fatal|ERROR' "$work/$name.log" | head -4 | sed 's/^/    /'
    if [ $status -ne 0 ]; then
        echo "bad input: $name failed as it must (exit $status)"
    else
        echo "bad input: $name PASSED on a bad input"
        misses=$((misses + 1))
    fi
}

# Edit a copy of a DEF with a Python expression on its text
# Instance names given after the expression stand in it as escaped[i], written as the DEF writes them.
read -r -d '' edit_script <<'PYTHON'
import re, sys
source, target, expression, *names = sys.argv[1:]
text = open(source).read()
escaped = [re.sub(r"([/\[\]])", r"\\\1", name) for name in names]
for name in escaped:
    if " ( " + name + " " not in text:
        sys.exit("bad input: no pin of " + name + " in " + source)
edited = eval(expression)
if edited == text:
    sys.exit("bad input: the edit changed nothing in " + source)
open(target, "w").write(edited)
PYTHON
edit_def() {
    python3 -c "$edit_script" "$@" || { echo "bad input: FAIL  could not edit $1"; exit 1; }
}

openroad_check() {
    CHECK_DEF=$1 openroad -exit -no_splash "$2"
}

# Take every INVx1 and SDFHx1 to SLVT, drop the DEF, and break one of its lines
edit_def "$placed" "$work/slvt_heavy.def" \
    "re.sub(r'^(    - \S+ (?:INVx1|SDFHx1))_ASAP7_75t_L ', r'\1_ASAP7_75t_SL ', text, flags=re.M)"
expect_failure slvt_heavy openroad_check "$work/slvt_heavy.def" scripts/slvt_share.tcl
expect_failure slvt_missing_def openroad_check "$work/none.def" scripts/slvt_share.tcl
edit_def "$placed" "$work/unparsed.def" "re.sub(r'^(COMPONENTS \d+ ;)$', r'\1\n    this is not DEF ;', text, count=1, flags=re.M)"
expect_failure slvt_unparsed_line openroad_check "$work/unparsed.def" scripts/slvt_share.tcl

# Move the spares of a 70 x 60 um window to the core corner, rename 60 clusters, and take a layout without spares
edit_def "$placed" "$work/spares_moved.def" "re.sub(r'^(    - spare_\S+ \S+ \+ PLACED )\( (\d+) (\d+) \)',
    lambda m: m.group(1) + ('( 1080 1620 )' if 40000 <= int(m.group(2)) <= 110000 and 10000 <= int(m.group(3)) <= 70000
    else m.group(0)[len(m.group(1)):]), text, flags=re.M)"
expect_failure spares_moved openroad_check "$work/spares_moved.def" scripts/spare_check.tcl
edit_def "$placed" "$work/spares_renamed.def" "re.sub(r'\bspare_(0[0-5]\d)_', r'former_\1_', text)"
expect_failure spares_short openroad_check "$work/spares_renamed.def" scripts/spare_check.tcl
expect_failure spares_none openroad_check "$build/scan_stitch/vct.def" scripts/spare_check.tcl

# Grow every INVx1 of the frozen design to a BUFx4, and leave that stage out of a build
edit_def "$build/spares/vct.def" "$work/grown.def" \
    "re.sub(r'^(    - \S+ )INVx1_ASAP7_75t_L ', r'\1BUFx4_ASAP7_75t_L ', text, flags=re.M)"
expect_failure utilization_grown env BUILD_DIR="$build" CHECK_DEF="$work/grown.def" \
    openroad -exit -no_splash scripts/utilization.tcl
mkdir -p "$work/partial/place"
cp "$placed" "$work/partial/place/vct.def"
expect_failure utilization_no_stage env BUILD_DIR="$work/partial" openroad -exit -no_splash scripts/utilization.tcl

# Run the scan shift on the unedited layout first, for its chain table and simulation
echo "bad input: scan shift on the unedited layout"
SCAN_DIR=$work/scan_good scripts/scan_shift.sh "$placed" > "$work/scan_good.log" 2>&1
if [ $? -ne 0 ]; then
    tail -5 "$work/scan_good.log"
    echo "bad input: FAIL  the scan shift fails on the unedited layout"
    exit 1
fi
table=$work/scan_good/chains.tsv
first=$(awk -F'\t' '$1 == 3 { print $4 }' "$table")
last=$(awk -F'\t' '$1 == 5 { print $5 }' "$table")

# Disconnect the first scan input of chain 3, which the trace must refuse
edit_def "$placed" "$work/scan_open.def" "text.replace(' ( ' + escaped[0] + ' SI )', '', 1)" "$first"
expect_failure scan_open_link env SCAN_DIR="$work/scan_open" scripts/scan_shift.sh "$work/scan_open.def"

# Tie the shift enable of chain 5's last flip-flop low, which only the simulation sees
edit_def "$placed" "$work/scan_enable.def" "text.replace(' ( ' + escaped[0] + ' SE )', '', 1).replace(
    '    - spare_000_low ', '    - spare_000_low ( ' + escaped[0] + ' SE ) ', 1)" "$last"
expect_failure scan_enable_tied env SCAN_DIR="$work/scan_enable" scripts/scan_shift.sh "$work/scan_enable.def"

# Lengthen chain 7 by one flip-flop and invert chain 9 in the good run's table, then cut a row short
awk -F'\t' -v OFS='\t' '$1 == 7 { $2 += 1 } $1 == 9 { $3 += 1 } { print }' "$table" > "$work/chains_wrong.tsv"
expect_failure scan_wrong_table "$work/scan_good/obj/Vscan_shift_tb" +verilator+rand+reset+2 +chains="$work/chains_wrong.tsv"
printf '3\t1095\n' > "$work/chains_short.tsv"
expect_failure scan_unread_table "$work/scan_good/obj/Vscan_shift_tb" +chains="$work/chains_short.tsv"

if [ $misses -ne 0 ]; then
    echo "bad input: FAIL  $misses checks passed a bad input (logs in $work)"
    exit 1
fi
echo "bad input: every check failed on its bad inputs (logs in $work)"
