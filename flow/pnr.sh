#!/bin/sh
# Place and route the image on one seed and pack the bitstream when timing is met.
set -u
seed=$1
json=${2:-build/synth/trace_top.json}
out=${3:-build/pnr/seed$seed}
mkdir -p "$out"

# router1 routes this image. router2 weighs congestion by criticality (down to
# 5 % for the most critical arcs), so with core_clk failing at placement its
# overuse turns and grows again. ROUTER=router2 ROUTE_HEATMAP=1 gives its
# congestion by wire type at every iteration.
router=${ROUTER:-router1}
heatmap=""
[ "${ROUTE_HEATMAP:-0}" = 1 ] && heatmap="--router2-heatmap $out/heat"

ROUTED_DELAYS="$out/delays.json" timeout 10800 nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json "$json" --lpf constraints/trace_top.lpf \
    --pre-place constraints/sram_floorplan.py \
    --placer static --router "$router" --threads 2 --seed "$seed" $heatmap \
    --write "$out/routed.json" --report "$out/report.json" \
    --post-route flow/routed_delays.py \
    --textcfg "$out/trace_top.config" \
    -l "$out/nextpnr.log" > /dev/null 2>&1
status=$?
echo "$status" > "$out/exit_status"

if [ "$status" -eq 0 ]; then
    ecppack --compress "$out/trace_top.config" "$out/trace_top.bit"
fi
exit "$status"
