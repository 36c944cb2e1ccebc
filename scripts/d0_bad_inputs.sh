#!/bin/bash
# Bad-input runs of D0's values in the layout checks
# Run from the project root: scripts/d0_bad_inputs.sh
# BUILD_D0 and BUILD_C0 name the layout builds (default build/d0 and build/c0), BAD_INPUT_DIR the folder
# for the copies and logs (default BUILD_D0/checks/bad_inputs).
set -uo pipefail

build=$(realpath -m "${BUILD_D0:-build/d0}")
c0_build=$(realpath -m "${BUILD_C0:-build/c0}")
work=$(realpath -m "${BAD_INPUT_DIR:-$build/checks/bad_inputs}")
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

placed=$build/place/vct.def
for def in "$placed" "$c0_build/spares/vct.def" "$c0_build/place/vct.def"; do
    [ -f "$def" ] || { echo "d0 bad input: FAIL  no DEF at $def"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"
misses=0

# Run a check on a bad input and require a non-zero exit with a FAIL line that matches the pattern
expect_failure() {
    local name=$1 pattern=$2
    shift 2
    echo "d0 bad input: $name"
    "$@" > "$work/$name.log" 2>&1
    local status=$?
    grep -E 'FAIL|Fatal|ERROR' "$work/$name.log" | head -6 | sed 's/^/    /'
    if [ $status -eq 0 ]; then
        echo "d0 bad input: $name PASSED on a bad input"
        misses=$((misses + 1))
    elif ! grep -qE "$pattern" "$work/$name.log"; then
        echo "d0 bad input: $name failed (exit $status), but without the line /$pattern/"
        misses=$((misses + 1))
    else
        echo "d0 bad input: $name failed as it must (exit $status)"
    fi
}

# Require a pass on a good input
expect_pass() {
    local name=$1
    shift
    echo "d0 good input: $name"
    "$@" > "$work/$name.log" 2>&1
    local status=$?
    grep -E 'FAIL|Fatal|ERROR|all passed|: pass  .* %' "$work/$name.log" | tail -3 | sed 's/^/    /'
    if [ $status -ne 0 ]; then
        echo "d0 good input: $name FAILED (exit $status)"
        misses=$((misses + 1))
    else
        echo "d0 good input: $name passed"
    fi
}

# Edit a copy of a DEF: move pins, resize the die, or crowd cells into the south rows
read -r -d '' edit_script <<'PYTHON'
import re, sys
source, target, edit, *arguments = sys.argv[1:]
text = open(source).read()

def move_pins(pattern, y=None, dy=0):
    found = re.compile(r"(^    - (" + pattern + r") \+ NET .*\n(?:.*\n){2}\s+\+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)", re.M)
    return found.sub(lambda m: m.group(1) + str(int(y) if y is not None else int(m.group(3)) + int(dy)), text)

def move_pins_x(pattern, dx):
    found = re.compile(r"(^    - (" + pattern + r") \+ NET .*\n(?:.*\n){2}\s+\+ (?:PLACED|FIXED) \( )(-?\d+)", re.M)
    return found.sub(lambda m: m.group(1) + str(int(m.group(3)) + int(dx)), text)

def die(x1, y1):
    return re.sub(r"^DIEAREA \( 0 0 \) \( \d+ \d+ \) ;", f"DIEAREA ( 0 0 ) ( {x1} {y1} ) ;", text, count=1, flags=re.M)

def crowd_south(every, bottom, x, y):
    # Take every so many placed cells north of the read band to one point of the south rows
    count = 0
    def move(match):
        nonlocal count
        if int(match.group(3)) < int(bottom) or match.group(2).startswith("spare_"):
            return match.group(0)
        count += 1
        if count % int(every):
            return match.group(0)
        return match.group(1) + f"( {x} {y} )"
    return re.sub(r"^(    - (\S+) \S+ (?:\+ SOURCE \S+ )?\+ PLACED )\( -?\d+ (-?\d+) \)", move, text, flags=re.M)

edits = {"move_pins": move_pins, "move_pins_x": move_pins_x, "die": die, "crowd_south": crowd_south}
keywords = dict(argument.split("=", 1) for argument in arguments if "=" in argument)
positional = [argument for argument in arguments if "=" not in argument]
edited = edits[edit](*positional, **keywords)
if edited == text:
    sys.exit("d0 bad input: the edit " + edit + " changed nothing in " + source)
open(target, "w").write(edited)
PYTHON
edit_def() {
    python3 -c "$edit_script" "$@" || { echo "d0 bad input: FAIL  could not edit $1"; exit 1; }
}

floorplan_check() {
    CHECK_DEF=$2 FLOORPLAN_PROFILE=$1 openroad -exit -no_splash scripts/check_floorplan.tcl
}

# Hold C0's frozen design to D0's 69 to 71 % at the spares stage
mkdir -p "$work/c0_build/spares"
cp "$c0_build/spares/vct.def" "$work/c0_build/spares/vct.def"
expect_failure utilization_c0 'utilization: FAIL .* outside 69 to 71 %' \
    env BUILD_DIR="$work/c0_build" UTILIZATION_TARGET=70 UTILIZATION_TOLERANCE=1 \
    openroad -exit -no_splash scripts/utilization.tcl

# Move clk to mid-height, A0's rule, where D0's lowest write tier stands
edit_def "$placed" "$work/clock_middle.def" move_pins clk y=128250
expect_failure clock_middle 'FAIL  pins off their edge or span: 1 clk ' floorplan_check d0 "$work/clock_middle.def"

# Move the vectors up by 22.592 um, centred on mid-height and above the read band
edit_def "$placed" "$work/vector_middle.def" move_pins 'vector_\S+' dy=22592
expect_failure vector_middle 'FAIL  pins off their edge or span: [0-9]+ \{vector_' \
    floorplan_check d0 "$work/vector_middle.def"

# Move one candidate input into the clock window
edit_def "$placed" "$work/candidate_high.def" move_pins 'candidate_data\[0\]' y=117500
expect_failure candidate_high 'FAIL  pins off their edge or span: 1 \{candidate_data' \
    floorplan_check d0 "$work/candidate_high.def"

# Move one south pin a track toward its neighbour, one track apart as r36's rounding left 13 pairs
edit_def "$placed" "$work/pins_close.def" move_pins_x 'apb_pwdata\[13\]' dx=-48
expect_failure pins_close 'FAIL  pins closer than 0.096 um along an edge: 1 ' floorplan_check d0 "$work/pins_close.def"

# Grow the die to 161.0 x 257.6 um, 41,473.6 um2 at a ratio of 1.6
edit_def "$placed" "$work/die_large.def" die 161000 257600
expect_failure die_large 'FAIL  die area 41473.6 um2' floorplan_check d0 "$work/die_large.def"

# Crowd a quarter of the northern cells into the south rows, to between D0's 75 % and A0's 80 %
edit_def "$placed" "$work/south_dense.def" crowd_south 4 74640 40000 30000
expect_failure south_dense 'FAIL  row density: south of the read band 7[5-9]\.[0-9] %' \
    floorplan_check d0 "$work/south_dense.def"

# Hold C0's placed layout to D0's values, and D0's to A0's
expect_failure d0_profile_on_c0 'FAIL  utilization 6[0-9]\.[0-9] % \(70 %' floorplan_check d0 "$c0_build/place/vct.def"
if grep -qE 'FAIL  write band pair 1: channel 22\.0[0-9]+ um \(21\.6\)' "$work/d0_profile_on_c0.log"; then
    echo "d0 bad input: d0_profile_on_c0 also failed the middle channel of 21.6 um"
else
    echo "d0 bad input: d0_profile_on_c0 did not fail the middle channel of 21.6 um"
    misses=$((misses + 1))
fi
expect_failure a0_profile_on_d0 'FAIL  utilization 7[0-9]\.[0-9] % \(62 %' floorplan_check a0 "$placed"

# Keep A0's values passing on C0's placed layout
expect_pass c0_default_profile env CHECK_DEF="$c0_build/place/vct.def" openroad -exit -no_splash scripts/check_floorplan.tcl

if [ $misses -ne 0 ]; then
    echo "d0 bad input: FAIL  $misses runs went otherwise than they must (logs in $work)"
    exit 1
fi
echo "d0 bad input: every D0 value failed on its bad input, and A0's values pass on C0 (logs in $work)"
