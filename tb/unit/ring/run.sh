#!/bin/sh
# Lint and unit simulation of the ring manager: run.sh [lint|sim|all] [build folder]
set -eu
step=${1:-all}
out=${2:-build/ring}
mkdir -p "$out"

rtl="rtl/ring_manager.v rtl/ring_arbiter.v rtl/ring_stage.v rtl/ecc_secded.v rtl/sram_phy.v
     rtl/cdc/async_fifo.v rtl/cdc/sync_bit.v rtl/flop_copies.v"

if [ "$step" = lint ] || [ "$step" = all ]; then
    verilator --lint-only -Wall --top-module ring_manager flow/lint.vlt \
        rtl/ring_manager.v rtl/ring_arbiter.v rtl/ring_stage.v rtl/ecc_secded.v \
        rtl/cdc/async_fifo.v rtl/cdc/sync_bit.v rtl/flop_copies.v sim/ecp5/FD1S3DX.v sim/ecp5/FD1S3BX.v
    verilator --lint-only -Wall --top-module sram_phy flow/lint.vlt rtl/sram_phy.v sim/ecp5/ODDRX1F.v sim/ecp5/BB.v sim/ecp5/FD1S3DX.v sim/ecp5/FD1S3BX.v
    echo "lint passed"
fi

if [ "$step" = sim ] || [ "$step" = all ]; then
    iverilog -g2005 -o "$out/ring_manager_tb.vvp" -s ring_manager_tb \
        tb/unit/ring/ring_manager_tb.v tb/models/sram_zbt.v sim/ecp5/ODDRX1F.v sim/ecp5/BB.v \
        sim/ecp5/FD1S3DX.v sim/ecp5/FD1S3BX.v $rtl
    iverilog -g2005 -o "$out/ecc_secded_tb.vvp" -s ecc_secded_tb tb/unit/ring/ecc_secded_tb.v rtl/ecc_secded.v
    vvp -n "$out/ecc_secded_tb.vvp" | tee "$out/ecc_secded_tb.log"
    vvp -n "$out/ring_manager_tb.vvp" | tee "$out/ring_manager_tb.log"
    grep -q "^RESULT: PASS" "$out/ecc_secded_tb.log"
    grep -q "^RESULT: PASS" "$out/ring_manager_tb.log"
fi
