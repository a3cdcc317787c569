#!/bin/sh
# Unit testbench of the mismatch log and register block 10 (Icarus)
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build}/replay_log/unit
mkdir -p "$out"
status=0
models=$(ls "$root"/sim/ecp5/*.v | grep -v '_tb\.v$')

for seed in 1 2; do
    name=replay_log_$seed
    if ! iverilog -g2012 -s replay_log_tb -Preplay_log_tb.SEED=$seed -o "$out/$name.vvp" \
            "$root/tb/unit/replay_log/replay_log_tb.v" $(ls "$root"/rtl/replay/replay_log*.v) $models \
            > "$out/$name.build.log" 2>&1; then
        echo "FAIL $name (build, see $out/$name.build.log)"
        status=1
        continue
    fi
    vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1
    grep -E '^(ok  |FAIL) ' "$out/$name.log"
    if grep -q '^PASS' "$out/$name.log" && ! grep -q '^ERROR' "$out/$name.log"; then
        echo "PASS $name"
    else
        echo "FAIL $name (see $out/$name.log)"
        grep -E '^(ERROR|    )' "$out/$name.log" | head -30
        status=1
    fi
done

# planted faults must each fail the testbench
for fault in 1 2 3; do
    name=replay_log_fault_$fault
    iverilog -g2012 -s replay_log_tb -Preplay_log_tb.FAULT=$fault -o "$out/$name.vvp" \
        "$root/tb/unit/replay_log/replay_log_tb.v" $(ls "$root"/rtl/replay/replay_log*.v) $models \
        > "$out/$name.build.log" 2>&1 || { echo "FAIL $name (build)"; status=1; continue; }
    vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1
    if grep -q '^FAIL replay_log' "$out/$name.log"; then
        echo "caught fault $fault: $(grep -c '^FAIL ' "$out/$name.log") failing lines"
    else
        echo "FAIL fault $fault not caught (see $out/$name.log)"
        status=1
    fi
done

exit $status
