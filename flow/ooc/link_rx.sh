#!/bin/sh
# Timing of one receiver: the logic behind the gearing out of context (sclk 200 MHz,
# core_clk 133 MHz), then the whole receiver placed on the link A pins.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD:-$root/build}/link_rx/ooc
seed=${SEED:-1}
mkdir -p "$out"
cd "$root"

rtl="rtl/link_rx_logic.v rtl/link_rx_align.v rtl/link_rx_frame.v rtl/link_rx_crc.v"
rtl="$rtl rtl/link_rx_scan.v rtl/link_rx_seq.v rtl/link_rx_out.v"
rtl="$rtl rtl/cdc/sync_bit.v rtl/cdc/pulse_sync.v rtl/cdc/async_fifo.v rtl/flop_copies.v"

# out of context: the I/O primitives need real pins, so the gearing outputs are ports
yosys -q -l "$out/yosys.log" -p "
    read_verilog $rtl
    synth_ecp5 -nowidelut -top link_rx_logic -json $out/link_rx_logic.json
    tee -q -o $out/synth_stat.txt stat"

cat > "$out/clocks.py" <<CLOCKS
ctx.addClock('sclk', 200.0)
ctx.addClock('core_clk', 133.3)
CLOCKS

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
    --json "$out/link_rx_logic.json" --pre-pack "$out/clocks.py" \
    --seed "$seed" --report "$out/report.json" -l "$out/nextpnr.log" > /dev/null 2>&1 || true

# in context: primitives on the link A pins of the frozen pin plan
yosys -q -l "$out/yosys_pins.log" -p "
    read_verilog flow/ooc/link_rx.v rtl/link_rx.v rtl/link_rx_phy.v $rtl
    synth_ecp5 -nowidelut -top link_rx_pins -json $out/link_rx_pins.json"

grep -E '^(LOCATE|IOBUF) .*"(osc_clk_i|board_rst_n_i|rxa_[a-z_]*(\[[0-9]\])?|spi_sck_i|spi_mosi_i|irq_n_o)"' \
    constraints/trace_top.lpf > "$out/link_rx_pins.lpf"
cat >> "$out/link_rx_pins.lpf" <<LPF
FREQUENCY PORT "osc_clk_i" 133.3 MHZ;
FREQUENCY PORT "rxa_clk_i" 300 MHZ;
FREQUENCY NET "rx.sclk" 200 MHZ;
LPF

nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json "$out/link_rx_pins.json" --lpf "$out/link_rx_pins.lpf" \
    --seed "$seed" -l "$out/nextpnr_pins.log" > /dev/null 2>&1 || true

# results: the last report of each run is the routed one
status=0
for log in nextpnr.log nextpnr_pins.log; do
    echo "== $log"
    grep -E 'TRELLIS_COMB:|TRELLIS_FF:|DP16KD:' "$out/$log" | head -3
    fmax=$(grep -E 'Max frequency for clock' "$out/$log" | tail -2)
    if [ -z "$fmax" ]; then
        echo "no timing result"
        status=1
    fi
    echo "$fmax"
    if echo "$fmax" | grep -q FAIL || grep -q '^ERROR' "$out/$log"; then
        status=1
    fi
done
exit $status
