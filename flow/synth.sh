#!/bin/sh
# Synthesize the whole image for the LFE5U-85F.
set -eu
out=${1:-build/synth}
build_id=${2:-build/build_id.txt}
mkdir -p "$out"
sources=$(find rtl -name '*.v' | sort | tr '\n' ' ')

# commit and modified bit of the sources, read back as BUILD_ID and BUILD_FLAGS
read commit modified < "$build_id"

yosys -l "$out/yosys.log" -q -p "
read_verilog -DSYNTHESIS $sources
hierarchy -top trace_top -chparam BUILD_COMMIT 32'h$commit -chparam BUILD_MODIFIED $modified
synth_ecp5 -nowidelut -top trace_top -json $out/trace_top.json
tee -o $out/stat.txt stat
"
