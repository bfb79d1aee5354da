#!/usr/bin/env bash
# Primitive model tests in Icarus and Verilator

set -uo pipefail
cd "$(dirname "$0")/../.."
work=build/prims
mkdir -p "$work"
models=sim/prims/ecp5_prims.sv
passed=0
failed=0

# Record one simulator result from its log
record() {
    local name=$1 log=$2
    if grep -q "$name: PASS" "$log" && ! grep -qiE "error|FAIL" "$log"; then
        echo "prims: $3 $name passed"
        passed=$((passed + 1))
    else
        echo "prims: $3 $name FAILED (see $log)"
        tail -n 5 "$log"
        failed=$((failed + 1))
    fi
}

# Lint the models on their own
if verilator --lint-only -Wall --timing -Wno-MULTITOP flow/lint.vlt $models > $work/lint.log 2>&1; then
    echo "prims: verilator lint clean"
    passed=$((passed + 1))
else
    echo "prims: verilator lint FAILED"
    cat $work/lint.log
    failed=$((failed + 1))
fi

# Run the benches named on the command line, or every bench
benches=()
if [ $# -gt 0 ]; then
    for name in "$@"; do
        benches+=("tb/prims/$name.sv")
    done
else
    benches=(tb/prims/tb_*.sv)
fi

for bench in "${benches[@]}"; do
    name=$(basename "$bench" .sv)
    if [ ! -f "$bench" ]; then
        echo "prims: $bench does not exist"
        failed=$((failed + 1))
        continue
    fi

    iverilog -g2012 -Wall -o $work/$name.vvp $models "$bench" > $work/$name.icarus.log 2>&1 \
        && timeout 60 vvp -n $work/$name.vvp >> $work/$name.icarus.log 2>&1
    record "$name" $work/$name.icarus.log icarus

    timeout 300 verilator --binary --timing -Wno-fatal -Wno-MULTITOP --top-module "$name" \
        -Mdir $work/obj_$name -o $name flow/lint.vlt $models "$bench" > $work/$name.verilator.log 2>&1 \
        && timeout 60 $work/obj_$name/$name >> $work/$name.verilator.log 2>&1
    record "$name" $work/$name.verilator.log verilator
done

# Hold the CCU2C testbench's expected outputs against the Yosys cell library's own model
cells=$(yosys-config --datdir)/ecp5
iverilog -g2012 -DYOSYS_CELL_MODELS -DNO_INCLUDES -o $work/tb_ccu2c_library.vvp "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" \
    $models tb/prims/tb_ccu2c.sv > $work/tb_ccu2c.library.log 2>&1 \
    && timeout 60 vvp -n $work/tb_ccu2c_library.vvp >> $work/tb_ccu2c.library.log 2>&1
record tb_ccu2c $work/tb_ccu2c.library.log "icarus, cell library model,"

# Check that netlist parameter pruning keeps every declared parameter
if python3 tb/top/test_prune_parameters.py > $work/prune_parameters.log 2>&1; then
    echo "prims: prune_parameters case passed"
    passed=$((passed + 1))
else
    echo "prims: prune_parameters case FAILED"
    cat $work/prune_parameters.log
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
