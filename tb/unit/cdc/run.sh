#!/bin/sh
# Four-state power-up of the clock-crossing FIFO (Icarus, SystemVerilog semantics)
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build}/cdc/unit
mkdir -p "$out"
status=0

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

for width in 4 9; do
    run powerup_a$width -Pasync_fifo_powerup_tb.ADDR_WIDTH=$width \
        "$root/tb/unit/cdc/async_fifo_powerup_tb.v" "$root/rtl/cdc/async_fifo.v"
done
run powerup_slow_write -Pasync_fifo_powerup_tb.WR_PERIOD=13300 -Pasync_fifo_powerup_tb.RD_PERIOD=6700 \
    "$root/tb/unit/cdc/async_fifo_powerup_tb.v" "$root/rtl/cdc/async_fifo.v"

exit $status
