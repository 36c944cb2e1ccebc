#!/bin/bash
# Bench build for the large steppings
set -uo pipefail

if [ $# -ne 3 ]; then
    echo "usage: scripts/build_bench.sh FILE_LIST MODEL_DIR LOG"
    exit 2
fi
file_list=$1
model_dir=$2
log=$3

# Translate the bench and the RTL to C++
rm -rf "$model_dir"
if ! verilator --cc --main --exe --timing -Wno-fatal -Wno-TIMESCALEMOD --top-module vct_tb -f "$file_list" \
        --output-groups 4 --output-split-cfuncs 1000 -Mdir "$model_dir" -o vct_tb > "$log" 2>&1; then
    exit 1
fi

# Leave the largest files unoptimized
# The bench's test sequence becomes one function of about 47 MB, which a single compiler process takes
# over 45 minutes to build at -O1, and under 7 at -O0. The design's evaluation is built at -O1, as the
# sign-off's bench build does, which makes the runs about four times faster than at -O0.
large_rules=$model_dir/large_files.mk
: > "$large_rules"
for source in $(find "$model_dir" -maxdepth 1 -name '*.cpp' -size +8M | sort); do
    object=$(basename "${source%.cpp}.o")
    echo "$object: override OPT_FAST := -O0" >> "$large_rules"
    echo "$object: override VK_PCH_I_FAST :=" >> "$large_rules"
    echo "build_bench: $(basename "$source") is built at -O0" >> "$log"
done

# Compile and link
make -j 4 -C "$model_dir" -f Vvct_tb.mk -f large_files.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 vct_tb >> "$log" 2>&1
