#!/bin/sh
# Regenerate the routed fixtures of the I/O check's test from io_pins.v: io_pins.lpf (the image's
# own lines for these ports), and routed.json and delays.json in good/ and, with the address
# register planted in the fabric, in fabric_address/. The outputs are committed; rerun this after
# changing the design or the pin plan.
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$here/../../..
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

ports='osc_clk_i|rxa_clk_i|rxa_frame_i|sram_dq_io\[[01]\]|sram_clk_o\[[01]\]|sram_addr_o\[[01]\]|sram_we_n_o'
ports="$ports|emu_clk_i|emu_rx_data_i\[[01]\]|emu_tx_data_o\[[01]\]|emu_rst_n_i|emu_link_rst_n_o"
{
    echo "# Lines of constraints/trace_top.lpf for the ports of io_pins.v, written by make_fixture.sh."
    grep -E '^SYSCONFIG' "$root/constraints/trace_top.lpf"
    grep -E "\"($ports)\"" "$root/constraints/trace_top.lpf"
} > "$here/io_pins.lpf"

fixture() {
defines=$1
dest=$2
mkdir -p "$dest"
yosys -q -p "read_verilog $defines $here/io_pins.v; synth_ecp5 -top io_pins -json $work/synth.json"
ROUTED_DELAYS="$work/delays.json" nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$work/synth.json" \
    --lpf "$here/io_pins.lpf" --seed 1 \
    --write "$work/routed.json" \
    --post-route "$root/flow/routed_delays.py" \
    -q -l "$work/nextpnr.log"

python3 - "$work" "$dest" <<'PY'
import json, sys
work, dest = sys.argv[1:]
# Keep only what the check reads, so the fixture stays small.
with open(f"{work}/routed.json") as handle:
    design = json.load(handle)
for module in design["modules"].values():
    for key in list(module):
        if key not in ("cells", "netnames"):
            del module[key]
    for cell in module["cells"].values():
        connected = {port for port, bits in cell["connections"].items() if bits}
        cell["connections"] = {port: bits for port, bits in cell["connections"].items() if port in connected}
        cell["port_directions"] = {port: way for port, way in cell["port_directions"].items() if port in connected}
        cell["parameters"] = {name: value for name, value in cell.get("parameters", {}).items()
                              if not name.startswith("INITVAL")}
        cell["attributes"] = {name: value for name, value in cell.get("attributes", {}).items()
                              if name in ("IO_TYPE", "LOC", "NEXTPNR_BEL")}
        for key in list(cell):
            if key not in ("type", "connections", "port_directions", "parameters", "attributes"):
                del cell[key]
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
with open(f"{dest}/routed.json", "w") as handle:
    json.dump(design, handle, indent=0, sort_keys=True)
with open(f"{work}/delays.json") as handle:
    delays = json.load(handle)
with open(f"{dest}/delays.json", "w") as handle:
    json.dump(delays, handle, indent=0, sort_keys=True)
PY
}

fixture "" "$here/good"
fixture "-DFABRIC_ADDRESS" "$here/fabric_address"
