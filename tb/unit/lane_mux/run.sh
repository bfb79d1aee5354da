#!/usr/bin/env bash
# Lane readout multiplexer against its indexed form

set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/unit/lane_mux
mkdir -p "$work"
cd "$root"

# Synthesize one form of the multiplexer
synthesize() {
    local source=$1 out=$2
    yosys -q -l "$work/$out.log" -p "read_verilog -lib +/ecp5/cells_sim.v" \
        -p "read_slang -v flow/ccu2c_bb.v $source rtl/pool/carry_chain.sv --top lane_mux" \
        -p "synth_ecp5 -abc9 -nowidelut -top lane_mux -json $work/$out.json"
}

echo "lane_mux test: synthesizing the design and the indexed form"
synthesize tests/cases/lane_mux/reference.sv reference || { echo "0 passed, 2 failed"; exit 1; }
synthesize rtl/pool/lane_mux.sv design || { echo "0 passed, 2 failed"; exit 1; }

passed=0
failed=0

echo "lane_mux test: proving the design equal to the indexed form"
if python3 scripts/netlist_equiv.py "$work/reference.json" "$work/design.json" --top lane_mux --ports-only \
        --log "$work/equiv.log"; then
    passed=$((passed + 1))
else
    echo "lane_mux test: FAIL the design differs from the indexed form"
    failed=$((failed + 1))
fi

# Leave lane 15 out of the OR in a copy, which the proof must refuse
sed 's/assign in_a\[BASE+HALVES-1\] = chosen\[15\];/assign in_a[BASE+HALVES-1] = 1'"'"'b0;/' rtl/pool/lane_mux.sv \
    > "$work/short.sv"
if cmp -s rtl/pool/lane_mux.sv "$work/short.sv"; then
    echo "lane_mux test: FAIL the planted change found nothing to change"
    failed=$((failed + 1))
elif synthesize "$work/short.sv" short &&
        ! python3 scripts/netlist_equiv.py "$work/reference.json" "$work/short.json" --top lane_mux --ports-only \
        --log "$work/equiv_short.log" > "$work/equiv_short.out" 2>&1; then
    echo "lane_mux test: the copy without lane 15 was refused"
    passed=$((passed + 1))
else
    echo "lane_mux test: FAIL the copy without lane 15 was not refused"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
