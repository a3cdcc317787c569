#!/bin/sh
# Lint and unit testbenches of the SPI register bus slave and the register file's delay registers: run.sh [BUILD]
set -u
build=${1:-build/spi}
mkdir -p "$build"
status=0

verilator --lint-only -Wall rtl/spi_regbus.v rtl/cdc/sync_bit.v || status=1
iverilog -g2005 -o "$build/spi_regbus_tb" tb/unit/spi/spi_regbus_tb.v rtl/spi_regbus.v rtl/cdc/sync_bit.v || status=1
vvp -n "$build/spi_regbus_tb" | tee "$build/spi_regbus_tb.log"
grep -q "^PASS spi_regbus" "$build/spi_regbus_tb.log" || status=1

iverilog -g2005 -o "$build/register_file_tb" tb/unit/spi/register_file_tb.v rtl/register_file.v || status=1
vvp -n "$build/register_file_tb" | tee "$build/register_file_tb.log"
grep -q "^PASS register_file" "$build/register_file_tb.log" || status=1

exit $status
