#!/bin/sh
# Every unit testbench, each counted once in the closing line.
set -u
mkdir -p build
passed=0
failed=0
failures=""

for runner in tb/unit/link_rx/run.sh tb/unit/decoder/run.sh tb/unit/spi/run.sh \
              tb/unit/compressor/run_compressor_tests.py tb/unit/ring/run.sh tb/unit/decompressor/run.py \
              tb/unit/cdc/run.sh \
              tb/unit/emu_link/run.sh \
              tb/replay/test_replay_tools.py \
              tb/unit/replay_log/run.sh; do
    name=$(basename "$(dirname "$runner")")
    echo "--- $name"
    if [ ! -f "$runner" ]; then
        echo "missing runner $runner"
        status=1
    else
        case "$runner" in
            *.py) python3 "$runner" > "build/unit_$name.log" 2>&1 ;;
            *) sh "$runner" > "build/unit_$name.log" 2>&1 ;;
        esac
        status=$?
        tail -n 3 "build/unit_$name.log"
    fi
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures="$failures $name"
    fi
done

[ -n "$failures" ] && echo "failed units:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
