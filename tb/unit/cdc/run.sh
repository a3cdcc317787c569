#!/bin/sh
# Dual-clock FIFO, plain and packet: behavior under resets and four-state power-up (Icarus)
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build}/cdc/unit
mkdir -p "$out"
status=0
fifo="$root/rtl/cdc/async_fifo.v"

# -g2012 gives declaration initializers no event at time 0, as the top-level
# four-state run has it, so logic that waits for one stays unknown.
run() {
    name=$1
    shift
    if ! iverilog -g2012 -o "$out/$name.vvp" "$@" > "$out/$name.log" 2>&1; then
        echo "FAIL $name (build, see $out/$name.log)"
        status=1
        return
    fi
    vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1
    if grep -q '^PASS' "$out/$name.log" && ! grep -q '^ERROR' "$out/$name.log"; then
        echo "PASS $name"
    else
        echo "FAIL $name (see $out/$name.log)"
        status=1
    fi
}

# plain FIFO, with the receiver's testbench
run plain_a4 -Pasync_fifo_tb.ADDR_WIDTH=4 -Pasync_fifo_tb.WR_PERIOD=7300 -Pasync_fifo_tb.RD_PERIOD=10100 \
    -Pasync_fifo_tb.SEED=4 "$root/tb/unit/link_rx/async_fifo_tb.v" "$fifo"
run plain_a9 -Pasync_fifo_tb.ADDR_WIDTH=9 -Pasync_fifo_tb.WR_PERIOD=13300 -Pasync_fifo_tb.RD_PERIOD=6700 \
    -Pasync_fifo_tb.SEED=5 "$root/tb/unit/link_rx/async_fifo_tb.v" "$fifo"

# packet FIFO: block RAM and LUT RAM depths, both clock orders
packet="$root/tb/unit/cdc/async_packet_fifo_tb.v $root/rtl/cdc/async_packet_fifo.v $fifo"
run packet_a9 -Pasync_packet_fifo_tb.ADDR_WIDTH=9 -Pasync_packet_fifo_tb.LONGEST=40 \
    -Pasync_packet_fifo_tb.SEED=1 $packet
run packet_lut6 -Pasync_packet_fifo_tb.ADDR_WIDTH=6 -Pasync_packet_fifo_tb.LUT_RAM=1 \
    -Pasync_packet_fifo_tb.SEED=2 $packet
run packet_fast_write -Pasync_packet_fifo_tb.ADDR_WIDTH=6 -Pasync_packet_fifo_tb.WR_PERIOD=6700 \
    -Pasync_packet_fifo_tb.RD_PERIOD=13300 -Pasync_packet_fifo_tb.SEED=3 $packet

# four-state power-up
for width in 4 9; do
    run powerup_a$width -Pasync_fifo_powerup_tb.ADDR_WIDTH=$width \
        "$root/tb/unit/cdc/async_fifo_powerup_tb.v" "$fifo"
done
run powerup_slow_write -Pasync_fifo_powerup_tb.WR_PERIOD=13300 -Pasync_fifo_powerup_tb.RD_PERIOD=6700 \
    "$root/tb/unit/cdc/async_fifo_powerup_tb.v" "$fifo"
run powerup_packet -Pasync_fifo_powerup_tb.PACKET=1 -Pasync_fifo_powerup_tb.ADDR_WIDTH=9 \
    "$root/tb/unit/cdc/async_fifo_powerup_tb.v" "$fifo"

exit $status
