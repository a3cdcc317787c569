#!/bin/sh
# Block RAM models: lint, directed tests, a synthesized netlist against its RTL, and a
# broken model that every testbench must reject: run.sh [BUILD]
set -u
build=${1:-build/ecp5_models}
here=tb/unit/ecp5_models
cells=$(yosys-config --datdir)/ecp5
mkdir -p "$build"
status=0

verilator --lint-only -Wall --top-module PDPW16KD sim/ecp5/PDPW16KD.v sim/ecp5/DP16KD.v || status=1

# The inferred memories must map to every configuration the image uses.
yosys -q -l "$build/yosys.log" -p "read_verilog -DSYNTHESIS $here/memory_styles.v rtl/header_history.v \
    rtl/record_fifo.v rtl/cdc/async_fifo.v; synth_ecp5 -nowidelut -top memory_styles; \
    rename memory_styles memory_styles_netlist; write_verilog -noattr $build/memory_styles_netlist.v" || status=1
for width in 9 18 36; do
    grep -q "DATA_WIDTH_B(32'd$width)" "$build/memory_styles_netlist.v" || { echo "FAIL no DP16KD of width $width"; status=1; }
done
# The 512-word FIFO places three DP16KD of 18 bits with port B's output register.
outreg=$(grep -c 'REGMODE_B("OUTREG")' "$build/memory_styles_netlist.v")
[ "$outreg" -eq 3 ] || { echo "FAIL $outreg DP16KD with REGMODE_B OUTREG, 3 expected"; status=1; }

# the yosys cell models without their empty DP16KD
python3 -c "import re, sys; sys.stdout.write(re.sub(r'(\(\*[^)]*\*\)\s*)?\bmodule\s+DP16KD\b.*?\bendmodule\b', '', open(sys.argv[1]).read(), flags=re.S))" \
    "$cells/cells_sim.v" > "$build/cells_sim_without_dp16kd.v"
grep -q "module DP16KD" "$build/cells_sim_without_dp16kd.v" && { echo "FAIL DP16KD left in the yosys cell models"; status=1; }

# A model with the output register bypassed, to see both testbenches fail.
mkdir -p "$build/broken"
sed 's/REGMODE_B == "OUTREG" ? register_b : latch_b/latch_b/' sim/ecp5/DP16KD.v > "$build/broken/DP16KD.v"
cmp -s sim/ecp5/DP16KD.v "$build/broken/DP16KD.v" && { echo "FAIL the broken model is unchanged"; status=1; }

run() {
    name=$1 models=$2 expect=$3
    iverilog -g2012 -o "$build/primitive_$name.vvp" -s primitive_tb $here/primitive_tb.v "$models" sim/ecp5/PDPW16KD.v || status=1
    vvp -n "$build/primitive_$name.vvp" > "$build/primitive_$name.log"
    iverilog -g2012 -DSYNTHESIS -o "$build/reads_block_$name.vvp" -s reads_block_tb $here/reads_block_tb.v \
        rtl/replay/replay_reads_block.v "$models" || status=1
    vvp -n "$build/reads_block_$name.vvp" > "$build/reads_block_$name.log"
    verilator --binary --timing -O1 --top-module memory_styles_tb -Wno-fatal -Wno-lint -Wno-style -DNO_INCLUDES \
        -I"$cells" -Mdir "$build/styles_$name" $here/memory_styles_tb.v $here/memory_styles.v rtl/header_history.v \
        rtl/record_fifo.v rtl/cdc/async_fifo.v "$build/memory_styles_netlist.v" "$build/cells_sim_without_dp16kd.v" \
        "$models" sim/ecp5/PDPW16KD.v > "$build/styles_$name.build.log" 2>&1 || status=1
    "$build/styles_$name/Vmemory_styles_tb" > "$build/styles_$name.log"
    for log in "$build/primitive_$name.log" "$build/styles_$name.log" "$build/reads_block_$name.log"; do
        grep "^PASS\|^FAIL" "$log" | tail -n 1
        if [ "$expect" = pass ]; then
            grep -q "^PASS" "$log" || status=1
        else
            grep -q "^FAIL" "$log" || { echo "FAIL $log: the broken model passed"; status=1; }
        fi
    done
}

run models sim/ecp5/DP16KD.v pass
run broken "$build/broken/DP16KD.v" fail

[ $status -eq 0 ] && echo "PASS ecp5_models" || echo "FAIL ecp5_models"
exit $status
