#!/bin/bash
# Scan shift simulation of a layout's netlist
# Run from the project root: scripts/scan_shift.sh [DEF]   (default build/vct/place/vct.def)
# SCAN_DIR sets the work folder (default build/vct/checks/scan_shift), SCAN_SEED the random seed.
set -uo pipefail

fail() {
    echo "scan shift: FAIL  $*"
    exit 1
}

def=$(realpath -m "${1:-build/vct/place/vct.def}")
work=$(realpath -m "${SCAN_DIR:-build/vct/checks/scan_shift}")
seed=${SCAN_SEED:-1}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cd "$(dirname "$0")/.."

[ -f "$def" ] || fail "no DEF at $def"
for tool in openroad verilator python3; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
mkdir -p "$work"

# Write the netlist and trace the chains in the database
echo "scan shift: writing the netlist of $def to $work"
SCAN_DEF=$def SCAN_DIR=$work FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
    openroad -exit -no_splash scripts/scan_netlist.tcl > "$work/netlist.log" 2>&1
status=$?
grep '^scan netlist:' "$work/netlist.log"
[ $status -eq 0 ] || fail "the chains could not be traced (see $work/netlist.log)"

# Model the cells: the project's clock gate and SRAM first, so that they replace the kit's
kit_files=("$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$kit"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$kit"/empty.v)
for file in "${kit_files[@]}"; do
    [ -f "$file" ] || fail "no kit model $file"
done
python3 tests/scan/cell_flavors.py "$work/vct.v" "$work/cells.v" "${kit_files[@]}" || fail "the cell models could not be written"

# Build the simulation
echo "scan shift: building the simulation (log in $work/build.log)"
rm -rf "$work/obj"
verilator --binary --timing -j 3 --build-jobs 3 -CFLAGS -O0 \
    --top-module scan_shift_tb -Mdir "$work/obj" --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x64.v "$work/cells.v" "${kit_files[@]}" \
    "$work/vct.v" tests/scan/scan_shift_tb.sv > "$work/build.log" 2>&1
[ $? -eq 0 ] || { tail -20 "$work/build.log"; fail "the simulation did not build"; }

# Shift through every chain from a random start
echo "scan shift: running with seed $seed"
"$work/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" +chains="$work/chains.tsv" 2>&1 | tee "$work/run.log"
status=${PIPESTATUS[0]}
[ $status -eq 0 ] && grep -q '^scan shift: all 16 chains passed' "$work/run.log" || fail "see $work/run.log"
