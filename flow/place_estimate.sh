#!/bin/sh
# Place the image on one seed, stop before routing and list the setup paths on estimates.
set -u
seed=${1:-2}
json=${2:-build/synth/trace_top.json}
out=${3:-build/place/seed$seed}
mkdir -p "$out"

ARC_ESTIMATES="$out/estimates.json" timeout 3600 nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json "$json" --lpf constraints/trace_top.lpf \
    --placer static --seed "$seed" \
    --pre-route flow/arc_estimates.py \
    -l "$out/nextpnr.log" > /dev/null 2>&1
[ -f "$out/estimates.json" ] || { echo "no estimates from nextpnr, see $out/nextpnr.log"; exit 1; }

grep "Max frequency for clock" "$out/nextpnr.log"
python3 flow/setup_paths.py "$out/estimates.json" --top 30 > "$out/core_paths.txt"
status=$?
head -n 2 "$out/core_paths.txt"
exit "$status"
