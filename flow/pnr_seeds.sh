#!/bin/sh
# Place and route the synthesized image on several seeds side by side, then summarize each.
set -u
json=build/synth/trace_top.json
[ -f "$json" ] || { echo "no netlist at $json, run make synth first"; exit 2; }

for seed in "$@"; do
    sh flow/pnr.sh "$seed" "$json" "build/pnr/seed$seed" &
done
wait

# Sign-off needs every clock and hold met on the committed seed (the first
# one named, seed 2 in the Makefile) and on at least one of the others.
committed_met=0
others_met=0
first=1
for seed in "$@"; do
    out=build/pnr/seed$seed
    echo "## seed $seed (nextpnr exit status $(cat "$out/exit_status"))"
    # A seed counts only when its clocks and hold are met, every crossing is
    # listed and within its bound, and every interface pin has its register in
    # its own I/O cell.
    python3 flow/timing_report.py "$out/nextpnr.log" --json "$out/summary.json" --require-met
    timing=$?
    python3 flow/check_crossings.py "$out/routed.json" "$out/delays.json" > "$out/crossings.txt"
    crossings=$?
    tail -n 1 "$out/crossings.txt"
    python3 flow/check_io.py "$out/routed.json" "$out/delays.json" > "$out/io_pins.txt"
    pins=$?
    tail -n 1 "$out/io_pins.txt"
    if [ "$timing" -eq 0 ] && [ "$crossings" -eq 0 ] && [ "$pins" -eq 0 ]; then
        [ "$first" -eq 1 ] && committed_met=1 || others_met=$((others_met + 1))
    fi
    first=0
    [ -f "$out/trace_top.bit" ] && echo "bitstream: $out/trace_top.bit"
done
echo "committed seed met: $committed_met, other seeds met: $others_met"
[ "$committed_met" -eq 1 ] && [ "$others_met" -ge 1 ]
