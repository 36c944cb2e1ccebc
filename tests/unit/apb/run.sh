#!/usr/bin/env bash
# Register and clock-crossing unit testbench in Verilator
# Usage: tests/unit/apb/run.sh [build folder] [seeds...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/unit/apb}
shift || true
seeds=${*:-1 2 3}
mkdir -p "$out"
cd "$root"

flags=(--binary --timing -j 2 --timescale 1ps/1ps --x-initial unique --x-assign unique
       -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-ZERODLY --top tb_apb_cdc)

echo "[apb] building the bench with the RTL synchronizers"
verilator "${flags[@]}" -f tests/unit/apb/files.f -Mdir "$out/plain" -o tb_apb_cdc > "$out/plain.build.log" 2>&1 \
    || { tail -20 "$out/plain.build.log"; exit 1; }
echo "[apb] building the bench with late-resolving synchronizers"
verilator "${flags[@]}" +define+METASTABLE -f tests/unit/apb/files_metastable.f -Mdir "$out/metastable" \
    -o tb_apb_cdc > "$out/metastable.build.log" 2>&1 || { tail -20 "$out/metastable.build.log"; exit 1; }

failed=0
for variant in plain metastable; do
    for seed in $seeds; do
        log="$out/$variant.seed$seed.log"
        extra=()
        if [ "$variant" = metastable ]; then
            extra=(+metastable)
        fi
        if "$out/$variant/tb_apb_cdc" +seed="$seed" "${extra[@]}" +verilator+seed+"$seed" +verilator+rand+reset+2 \
            > "$log" 2>&1 && grep -q "^RESULT: PASS" "$log"; then
            echo "[apb] $variant seed $seed: $(grep '^\[end\].*errors' "$log")"
        else
            echo "[apb] $variant seed $seed: FAIL, see $log"
            grep -m 5 "^ERROR" "$log" || tail -5 "$log"
            failed=1
        fi
    done
done
exit $failed
