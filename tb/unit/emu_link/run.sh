#!/bin/sh
# Endpoint model self-test and the emulator link unit testbench (Icarus)
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build}/emu_link/unit
mkdir -p "$out"
status=0
models=$(ls "$root"/sim/ecp5/*.v | grep -v '_tb\.v$')
link_rtl="$root/rtl/reset_sync.v $(ls "$root"/rtl/cdc/*.v) $(ls "$root"/rtl/replay/emu_link*.v)"

run() {
    name=$1
    shift
    if ! iverilog -g2012 -o "$out/$name.vvp" "$@" > "$out/$name.build.log" 2>&1; then
        echo "FAIL $name (build, see $out/$name.build.log)"
        status=1
        return
    fi
    (cd "$out" && vvp -n "$name.vvp" $plusargs > "$name.log" 2>&1)
    if grep -q '^PASS' "$out/$name.log" && ! grep -q '^ERROR' "$out/$name.log"; then
        echo "PASS $name"
    else
        echo "FAIL $name (see $out/$name.log)"
        grep -E '^(ERROR|FAIL|ok  |TB ERROR)' "$out/$name.log" | head -40
        status=1
    fi
}

# RTL_ONLY=1 runs the link RTL on seed 1 alone, for the planted-fault checks.
rtl_only=${RTL_ONLY:-0}
seeds="1 2"
[ "$rtl_only" = 1 ] && seeds=1

# endpoint model: good traffic, then each rule of the image's side broken once
[ "$rtl_only" = 1 ] || for mode in 0 1 2 3 4 5 6 7; do
    plusargs="+endpoint_script=$root/tb/unit/emu_link/selftest.script +link_log=selftest_$mode.log"
    run endpoint_selftest_$mode -s endpoint_selftest_tb -Pendpoint_selftest_tb.MODE=$mode \
        "$root/tb/unit/emu_link/endpoint_selftest_tb.v" "$root/tb/top/endpoint_model.v"
done

# The testbench itself, first on a behavioral stand-in for the link: it must
# pass there, and each planted pin fault must make it fail.
plusargs=""
reference="$root/tb/unit/emu_link/emu_link_reference.v $root/rtl/reset_sync.v $root/sim/ecp5/FD1S3BX.v"
reference_status=$status
[ "$rtl_only" = 1 ] || run emu_link_reference -s emu_link_tb "$root/tb/unit/emu_link/emu_link_tb.v" "$root/tb/top/endpoint_model.v" $reference
[ "$rtl_only" = 1 ] || for fault in 1 2 3; do
    name=emu_link_reference_fault_$fault
    if [ "$status" -ne "$reference_status" ]; then
        echo "FAIL fault $fault not judged, the testbench fails on the stand-in"
        continue
    fi
    iverilog -g2012 -s emu_link_tb -Pemu_link_tb.FAULT=$fault -o "$out/$name.vvp" \
        "$root/tb/unit/emu_link/emu_link_tb.v" "$root/tb/top/endpoint_model.v" $reference \
        > "$out/$name.build.log" 2>&1 || { echo "FAIL $name (build)"; status=1; continue; }
    (cd "$out" && vvp -n "$name.vvp" > "$name.log" 2>&1)
    if grep -q '^FAIL emu_link' "$out/$name.log"; then
        echo "caught fault $fault: $(grep -c '^FAIL ' "$out/$name.log") failing lines"
    else
        echo "FAIL fault $fault not caught (see $out/$name.log)"
        status=1
    fi
done

# emulator link RTL against the endpoint model, two seeds
for seed in $seeds; do
    run emu_link_$seed -s emu_link_tb -Pemu_link_tb.SEED=$seed "$root/tb/unit/emu_link/emu_link_tb.v" \
        "$root/tb/top/endpoint_model.v" $link_rtl $models
    [ -f "$out/emu_link_$seed.log" ] && grep -E '^(ok  |FAIL) ' "$out/emu_link_$seed.log"
done

exit $status
