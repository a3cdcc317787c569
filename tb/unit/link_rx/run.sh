#!/bin/sh
# Unit tests of the trace link receiver and the clock-crossing FIFO (Icarus)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build}/link_rx/unit
mkdir -p "$out"
models="$root/sim/ecp5/ECLKSYNCB.v $root/sim/ecp5/CLKDIVF.v $root/sim/ecp5/DELAYF.v $root/sim/ecp5/IDDRX2F.v"
rtl="$root/rtl/link_rx.v $root/rtl/link_rx_phy.v $root/rtl/link_rx_logic.v $root/rtl/link_rx_align.v
     $root/rtl/link_rx_frame.v $root/rtl/link_rx_crc.v $root/rtl/link_rx_scan.v $root/rtl/link_rx_seq.v
     $root/rtl/link_rx_out.v $root/rtl/time_base.v $root/rtl/cdc/sync_bit.v $root/rtl/cdc/pulse_sync.v $root/rtl/cdc/async_fifo.v $root/rtl/flop_copies.v $root/sim/ecp5/FD1S3BX.v $root/sim/ecp5/FD1S3DX.v"
status=0

run() {
    name=$1
    shift
    iverilog -g2005 -o "$out/$name.vvp" "$@"
    vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1 || true
    if grep -q '^PASS' "$out/$name.log" && ! grep -q '^ERROR' "$out/$name.log"; then
        echo "PASS $name"
    else
        echo "FAIL $name (see $out/$name.log)"
        status=1
    fi
}

# FIFO: both clock orders, LUT RAM and block RAM depths
run fifo_a4 -Pasync_fifo_tb.ADDR_WIDTH=4 -Pasync_fifo_tb.WR_PERIOD=7300 -Pasync_fifo_tb.RD_PERIOD=10100 \
    -Pasync_fifo_tb.SEED=1 "$root/tb/unit/link_rx/async_fifo_tb.v" "$root/rtl/cdc/async_fifo.v"
run fifo_b4 -Pasync_fifo_tb.ADDR_WIDTH=4 -Pasync_fifo_tb.WR_PERIOD=10100 -Pasync_fifo_tb.RD_PERIOD=6700 \
    -Pasync_fifo_tb.SEED=2 "$root/tb/unit/link_rx/async_fifo_tb.v" "$root/rtl/cdc/async_fifo.v"
run fifo_a9 -Pasync_fifo_tb.ADDR_WIDTH=9 -Pasync_fifo_tb.WR_PERIOD=6700 -Pasync_fifo_tb.RD_PERIOD=13300 \
    -Pasync_fifo_tb.SEED=3 "$root/tb/unit/link_rx/async_fifo_tb.v" "$root/rtl/cdc/async_fifo.v"

# aligner: lock and loss thresholds
run link_rx_align "$root/tb/unit/link_rx/link_rx_align_tb.v" "$root/rtl/link_rx_align.v"

# receiver: full sequence on two seeds, then the lock time at the largest delay
run link_rx_1 -Plink_rx_tb.SEED=1 "$root/tb/unit/link_rx/link_rx_tb.v" $rtl $models
run link_rx_2 -Plink_rx_tb.SEED=2 "$root/tb/unit/link_rx/link_rx_tb.v" $rtl $models
run link_rx_lock127 -Plink_rx_tb.LOCK_TAPS=127 "$root/tb/unit/link_rx/link_rx_tb.v" $rtl $models

# words lost at a clock stop, 53 stop positions, words on rising and on falling edges
run link_rx_stop_rising -Plink_rx_stop_tb.FALLING=0 "$root/tb/unit/link_rx/link_rx_stop_tb.v" $rtl $models
run link_rx_stop_falling -Plink_rx_stop_tb.FALLING=1 "$root/tb/unit/link_rx/link_rx_stop_tb.v" $rtl $models

exit $status
