#!/bin/sh
# Regenerate the routed fixtures of the crossing check's test: routed.json and delays.json from
# two_clocks.v here, and the same two from global_reset/global_reset.v in global_reset/. The
# outputs are committed; rerun this after changing a design.
set -eu
here=$(cd "$(dirname "$0")" && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

fixture() {
design=$1
top=$2
dest=$3
yosys -q -p "read_verilog $design; synth_ecp5 -top $top -json $work/synth.json"
cat > "$work/clocks.py" <<'PY'
ctx.addClock("clk_a", 100)
ctx.addClock("clk_b", 150)
PY
ROUTED_DELAYS="$work/delays.json" nextpnr-ecp5 --25k --package CABGA256 --speed 8 --json "$work/synth.json" \
    --pre-pack "$work/clocks.py" --seed 1 \
    --write "$work/routed.json" \
    --post-route "$here/../../../flow/routed_delays.py" \
    -q -l "$work/nextpnr.log"

python3 - "$work" "$dest" <<'PY'
import json, sys
work, here = sys.argv[1:]
# Keep only what the check reads, so the fixture stays small.
with open(f"{work}/routed.json") as handle:
    design = json.load(handle)
for module in design["modules"].values():
    for key in list(module):
        if key not in ("cells", "netnames"):
            del module[key]
    for cell in module["cells"].values():
        for key in list(cell):
            if key not in ("type", "connections", "port_directions", "parameters", "attributes"):
                del cell[key]
        # The mode parameters and the I/O standard give each cell its database arcs.
        cell["parameters"] = {name: value for name, value in cell.get("parameters", {}).items()
                              if not name.startswith("INITVAL")}
        cell["attributes"] = {name: value for name, value in cell.get("attributes", {}).items()
                              if name == "IO_TYPE"}
    for net in module["netnames"].values():
        routing = "ROUTING" in net.get("attributes", {})
        for key in list(net):
            if key not in ("bits", "hide_name"):
                del net[key]
        if routing:
            net["attributes"] = {"ROUTING": "kept"}
for key in list(design):
    if key != "modules":
        del design[key]
with open(f"{here}/routed.json", "w") as handle:
    json.dump(design, handle, indent=0, sort_keys=True)
with open(f"{work}/delays.json") as handle:
    delays = json.load(handle)
with open(f"{here}/delays.json", "w") as handle:
    json.dump(delays, handle, indent=0, sort_keys=True)
PY
}

fixture "$here/two_clocks.v" two_clocks "$here"
fixture "$here/global_reset/global_reset.v" global_reset "$here/global_reset"
