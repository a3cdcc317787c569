#!/bin/sh
# Lint, unit testbenches and model cross-check of the capture decoder and time base: run.sh [BUILD]
set -u
build=${1:-build/decoder}
mkdir -p "$build"
status=0
sources="rtl/capture_decoder.v rtl/capture_filter.v rtl/record_fifo.v"

verilator --lint-only -Wall $sources || status=1
verilator --lint-only -Wall rtl/time_base.v || status=1

iverilog -g2005 -o "$build/time_base_tb" tb/unit/decoder/time_base_tb.v rtl/time_base.v || status=1
vvp -n "$build/time_base_tb" | tee "$build/time_base_tb.log"
grep -q "^PASS time_base" "$build/time_base_tb.log" || status=1

iverilog -g2005 -o "$build/capture_decoder_tb" tb/unit/decoder/capture_decoder_tb.v $sources || status=1
vvp -n "$build/capture_decoder_tb" | tee "$build/capture_decoder_tb.log"
grep -q "^PASS capture_decoder" "$build/capture_decoder_tb.log" || status=1

# four more filter terms
iverilog -g2005 -Pcapture_decoder_tb.FILTER_TERMS=20 -o "$build/capture_decoder_tb20" \
    tb/unit/decoder/capture_decoder_tb.v $sources || status=1
vvp -n "$build/capture_decoder_tb20" | tee "$build/capture_decoder_tb20.log"
grep -q "^PASS capture_decoder" "$build/capture_decoder_tb20.log" || status=1

python3 tb/unit/decoder/model_crosscheck.py "$build/model" || status=1

exit $status
