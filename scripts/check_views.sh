#!/bin/bash
# Read-back check of the hand-off views
# Run from the project root: scripts/check_views.sh [--only PART] VIEWS   (PART: files, model, timing:MODE:CORNER)
#                        or: scripts/check_views.sh --bad-inputs VIEWS   (each part must fail on an edited copy)
# CHECK_VIEWS_DIR sets the work folder (default VIEWS/check).
set -uo pipefail

corners=(ss tt ff)
modes=(func shift)
only=""
bad=0
case "${1:-}" in
    --only) only=$2; shift 2 ;;
    --bad-inputs) bad=1; shift ;;
esac
[ $# -eq 1 ] || { echo "check views: FAIL  name the views folder"; exit 1; }
views=$(realpath -m "$1")
work=$(realpath -m "${CHECK_VIEWS_DIR:-$views/check}")
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

for tool in openroad python3; do
    command -v "$tool" >/dev/null || { echo "check views: FAIL  $tool is not installed"; exit 1; }
done
[ -d "$views" ] || { echo "check views: FAIL  no views folder $views"; exit 1; }
mkdir -p "$work"

# Require the views of the layout as it is now
# The stamp holds the checksums of the database and stream that the views were written from, and no
# view may be older than it.
source_stamp=$views/source.sum
[ -f "$source_stamp" ] || { echo "check views: FAIL  no source stamp $source_stamp, so make views did not write them"; exit 1; }
if ! tail -n +2 "$source_stamp" | sha256sum --check --strict --quiet; then
    echo "check views: FAIL  the layout named in $source_stamp has changed since the views were written"
    exit 1
fi
for file in "$views"/vct*; do
    [ "$file" -ot "$source_stamp" ] && { echo "check views: FAIL  $file is older than $source_stamp"; exit 1; }
done
echo "check views: $(head -1 "$source_stamp") from $(tail -n +2 "$source_stamp" | awk '{ print $2 }' | xargs), as it is now"

# Run a session and fail on a warning while it reads a view
# A region of reading starts at a line with ': reading ' and ends at the next one that reports the
# view read or linked.
run_session() {
    local log=$1
    shift
    "$@" 2>&1 | tee "$log" | grep --line-buffered '^check views'
    local status=${PIPESTATUS[0]}
    local warnings
    warnings=$(awk '/^check views: .*: reading / { strict = 1; next }
        /^check views: .*: (linked|parasitics read|constraints read)/ { strict = 0 }
        strict && /WARNING|ERROR|Error/' "$log")
    if [ -n "$warnings" ]; then
        echo "$warnings" | head -5 | sed 's/^/    /'
        echo "check views: FAIL  $(echo "$warnings" | wc -l) warnings while reading the views (see $log)"
        return 1
    fi
    [ $status -eq 0 ] || echo "check views: FAIL  the session ended with exit $status (see $log)"
    return $status
}

# Stream, netlists and stand-alone constraints
check_files() {
    local status=0
    for file in vct.gds vct.lef vct.v vct.pg.v; do
        [ -f "$views/$file" ] || { echo "check views: FAIL  no file $views/$file"; return 1; }
    done
    echo "check views: stream and netlists"
    python3 scripts/check_view_files.py gds "$views/vct.gds" "$views/vct.lef" || status=1
    python3 scripts/check_view_files.py netlists "$views/vct.v" "$views/vct.pg.v" || status=1
    for mode in "${modes[@]}"; do
        for corner in "${corners[@]}"; do
            local sdc=$views/vct_${mode}_$corner.sdc
            if [ ! -f "$sdc" ]; then
                echo "check views: FAIL  no file $sdc"
                status=1
            elif grep -nE '^\s*source\b|/opt/|at_mean_arrival|mean_clock_arrival' "$sdc"; then
                echo "check views: FAIL  $sdc reaches outside itself"
                status=1
            fi
        done
    done
    [ $status -eq 0 ] && echo "check views: the constraints source nothing"

    # Note whether the corners' parasitics differ, which they do not with the kit's one rule set
    local spefs=()
    for corner in "${corners[@]}"; do
        [ -f "$views/vct_$corner.spef" ] || { echo "check views: FAIL  no file $views/vct_$corner.spef"; return 1; }
        spefs+=("$views/vct_$corner.spef")
    done
    if cmp -s "${spefs[0]}" "${spefs[1]}" && cmp -s "${spefs[0]}" "${spefs[2]}"; then
        echo "check views: note: the parasitics of ${corners[*]} are identical"
    else
        echo "check views: note: the parasitics of ${corners[*]} differ"
    fi
    return $status
}

# Abstract and timing models, each corner in its own session
check_model() {
    local status=0
    python3 scripts/check_view_files.py wrapper "$views/vct.v" "$work/wrapper.v" || return 1
    for corner in "${corners[@]}"; do
        run_session "$work/model_$corner.log" env VIEW_DIR="$views" CHECK_CORNER=$corner CHECK_WRAPPER="$work/wrapper.v" \
            openroad -exit -no_splash scripts/check_view_model.tcl || status=1
    done
    [ $status -eq 0 ] || return 1

    # Require the clock to output delay to fall from the slow to the fast corner
    local delays
    delays=$(for corner in "${corners[@]}"; do awk -v c=$corner '$1 == "model" && $2 == c { print $3 }' "$work/model_$corner.log"; done)
    if [ "$(echo "$delays" | wc -w)" -ne ${#corners[@]} ]; then
        echo "check views: FAIL  a model gave no clock to output delay"
        return 1
    fi
    if ! echo $delays | awk '{ exit !($1 > $2 && $2 > $3) }'; then
        echo "check views: FAIL  clock to candidate_ready is $(echo $delays) ps at ${corners[*]}, which does not fall from slow to fast"
        return 1
    fi
    echo "check views: clock to candidate_ready falls from slow to fast ($(echo $delays) ps)"
}

# Mend the kit's clock gates for the timer, at one corner
# OpenSTA takes the condition of a gate's falling arc for the whole gate, so a gate that case analysis
# holds open (SE at 1 in shift mode) passes no rising edge, and its registers get no clock. The copies
# drop that condition.
mend_libraries() {
    local process
    process=$(echo "$1" | tr a-z A-Z)
    mkdir -p "$work/liberty"
    for vt in LVT RVT; do
        local name=asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
        python3 - "$FLOW_HOME/platforms/asap7/lib/NLDM/$name" "$work/liberty/$name" <<'PYTHON' || return 1
import re, sys
source, target = sys.argv[1:]
text = open(source).read()
mended, count = re.subn(r'(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";\s*', r"\1", text)
if not count:
    sys.exit(f"check views: FAIL  no held-open condition on a clock gate in {source}")
open(target, "w").write(mended)
print(f"check views: {count} clock gate arcs mended in a copy of {source.rsplit('/', 1)[-1]}")
PYTHON
    done
}

# Netlist, parasitics and constraints of one mode and corner
check_timing() {
    mend_libraries "$2" || return 1
    run_session "$work/timing_$1_$2.log" env VIEW_DIR="$views" CHECK_MODE=$1 CHECK_CORNER=$2 CHECK_LIBERTY="$work/liberty" \
        openroad -exit -no_splash -threads 4 scripts/check_view_timing.tcl
}

check_part() {
    case $1 in
        files) check_files ;;
        model) check_model ;;
        timing:*:*) IFS=: read -r _ mode corner <<< "$1"; check_timing "$mode" "$corner" ;;
        *) echo "check views: FAIL  no part $1"; return 1 ;;
    esac
}

if [ $bad -eq 0 ]; then
    parts=(files model)
    for mode in "${modes[@]}"; do
        for corner in "${corners[@]}"; do
            parts+=("timing:$mode:$corner")
        done
    done
    [ -n "$only" ] && parts=("$only")
    failed=()
    for part in "${parts[@]}"; do
        echo "check views: $part ($(date +%T))"
        check_part "$part" || failed+=("$part")
    done
    if [ ${#failed[@]} -ne 0 ]; then
        echo "check views: FAIL  ${failed[*]} (logs in $work)"
        exit 1
    fi
    echo "check views: PASS  every view of $views read back (logs in $work)"
    exit 0
fi

# Bad inputs: each case links every view of the good folder but one, which it edits
misses=0
bad_case() {
    local name=$1 part=$2 file=$3 edit=$4
    local folder=$work/bad/$name
    rm -rf "$folder"
    mkdir -p "$folder"
    ln -s "$views"/vct* "$views/source.sum" "$folder"/
    rm "$folder/$file"
    if [ -n "$edit" ]; then
        python3 -c "$edit" "$views/$file" "$folder/$file" || { echo "bad input: FAIL  could not edit $file"; exit 1; }
        cmp -s "$views/$file" "$folder/$file" && { echo "bad input: FAIL  the edit changed nothing in $file"; exit 1; }
    fi
    [ -n "${5:-}" ] && touch -d "$5" "$folder/$file"
    echo "bad input: $name ($file, part $part)"
    CHECK_VIEWS_DIR=$folder/check scripts/check_views.sh --only "$part" "$folder" > "$folder.log" 2>&1
    local status=$?
    grep 'FAIL' "$folder.log" | head -3 | sed 's/^/    /'
    if [ $status -ne 0 ]; then
        echo "bad input: $name failed as it must (exit $status)"
    else
        echo "bad input: $name PASSED on a bad input"
        misses=$((misses + 1))
    fi
}
edit() {
    echo "import re, sys
source, target = sys.argv[1:]
text = open(source, encoding='latin-1').read()
open(target, 'w', encoding='latin-1').write($1)"
}

bad_case lef_pin_dropped model vct.lef "$(edit "re.sub(r'  PIN vector_ready\n.*?  END vector_ready\n', '', text, flags=re.S)")"
bad_case lef_supply_on_m6 model vct.lef "$(edit "re.sub(r'(PIN VDD\n(?:.*\n)*?\s*LAYER )M7', r'\1M6', text, count=1)")"
bad_case model_ff_from_ss model vct_ff.lib "$(edit "open(source.replace('_ff.lib', '_ss.lib'), encoding='latin-1').read()")"
bad_case model_pin_renamed model vct_tt.lib "$(edit "text.replace('pin(\"vector_ready\")', 'pin(\"vector_ready_n\")', 1)")"
bad_case sdc_sources_helper files vct_shift_tt.sdc "$(edit "text.replace('\n# Clocks\n', '\nsource /opt/signoff/sdc.tcl\n\n# Clocks\n', 1)")"
bad_case netlist_supply_missing files vct.pg.v "$(edit "text.replace('.VDD(VDD),', '', 1)")"
bad_case gds_cut_short files vct.gds "$(edit "text[:len(text) // 2]")"
bad_case sdc_port_misspelled timing:func:ss vct_func_ss.sdc "$(edit "text.replace('[get_ports vector_ready]', '[get_ports vector_rdy]', 1)")"
bad_case sdc_arrival_off timing:func:ff vct_func_ff.sdc "$(edit "re.sub(r'(set clk_arrival_late )(\S+)', lambda m: m.group(1) + '%.3f' % (float(m.group(2)) + 5), text, count=1)")"
bad_case spef_net_dropped timing:func:tt vct_tt.spef "$(edit "re.sub(r'\n\*D_NET .*?\*END\n', '\n', text, count=1, flags=re.S)")"
bad_case spef_missing timing:shift:ss vct_ss.spef ""
bad_case source_missing files source.sum ""
bad_case source_changed files source.sum "$(edit "re.sub(r'^[0-9a-f]{64}', '0' * 64, text, count=1, flags=re.M)")"
stamped=$(stat -c %Y "$views/source.sum")
bad_case view_older_than_source files vct_tt.lib "$(edit "text + '\\n'")" "@$((stamped - 60))"

if [ $misses -ne 0 ]; then
    echo "bad input: FAIL  $misses cases passed a bad input (logs in $work/bad)"
    exit 1
fi
echo "bad input: the view check failed on every bad input (logs in $work/bad)"
