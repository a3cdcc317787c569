#!/bin/sh
# Every unit testbench side by side, each counted once in the closing line: run_all.sh [JOBS]
set -u

# longest first, so that the short ones fill in behind them
runners="tb/unit/ring/run.sh tb/unit/link_rx/run.sh tb/unit/emu_link/run.sh
         tb/unit/decompressor/run.py tb/unit/compressor/run_compressor_tests.py
         tb/unit/decoder/run.sh tb/replay/test_replay_tools.py tb/unit/replay_log/run.sh
         tb/unit/spi/run.sh tb/unit/cdc/run.sh"
mkdir -p build

# One runner, its log and its exit status
if [ "${1:-}" = --runner ]; then
    runner=$2
    name=$(basename "$(dirname "$runner")")
    start=$(date +%s)
    if [ ! -f "$runner" ]; then
        echo "missing runner $runner" > "build/unit_$name.log"
        status=1
    else
        case "$runner" in
            *.py) python3 "$runner" > "build/unit_$name.log" 2>&1 ;;
            *) sh "$runner" > "build/unit_$name.log" 2>&1 ;;
        esac
        status=$?
    fi
    echo "$status $(( $(date +%s) - start ))" > "build/unit_$name.status"
    exit 0
fi

jobs=${1:-$(nproc 2>/dev/null || echo 2)}
for runner in $runners; do
    rm -f "build/unit_$(basename "$(dirname "$runner")").status"
done
printf '%s\n' $runners | xargs -P "$jobs" -I '{}' sh "$0" --runner '{}'

passed=0
failed=0
failures=""
for runner in $runners; do
    name=$(basename "$(dirname "$runner")")
    status=1 seconds=-
    [ -f "build/unit_$name.status" ] && read -r status seconds < "build/unit_$name.status"
    echo "--- $name, exit $status in $seconds s"
    if [ "$status" -eq 0 ]; then
        tail -n 3 "build/unit_$name.log"
        passed=$((passed + 1))
    else
        grep -m 10 -E '^(FAIL|ERROR|error|%Error)' "build/unit_$name.log" ||
            tail -n 10 "build/unit_$name.log" 2>/dev/null
        failed=$((failed + 1))
        failures="$failures $name"
    fi
done

[ -n "$failures" ] && echo "failed units:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
