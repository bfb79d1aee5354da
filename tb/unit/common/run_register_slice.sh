#!/usr/bin/env bash
# Register slice test and its planted faults

set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/unit/register_slice
mkdir -p "$work"
cd "$root"

passed=0
failed=0
bench=tb/unit/common/tb_register_slice.sv

# Report one run's result from its log
result() {
    local log=$1 label=$2
    grep -E "^register_slice test: (check|[0-9])" "$log" | sed "s/^/  /"
    if grep -q "^register_slice test PASS" "$log"; then
        echo "register_slice test: $label passed"
        passed=$((passed + 1))
    else
        grep -E "^ERROR" "$log" | head -n 10
        echo "register_slice test: $label FAILED, see $log"
        failed=$((failed + 1))
    fi
}

echo "register_slice test: Icarus"
if iverilog -g2012 -o "$work/tb.vvp" rtl/common/register_slice.sv "$bench" > "$work/icarus_build.log" 2>&1; then
    vvp -n "$work/tb.vvp" > "$work/icarus.log" 2>&1
else
    cat "$work/icarus_build.log" > "$work/icarus.log"
fi
result "$work/icarus.log" Icarus

echo "register_slice test: Verilator"
if verilator --binary --timing -j 2 -Wno-fatal --top-module tb_register_slice --Mdir "$work/obj_dir" -o vtb \
        rtl/common/register_slice.sv "$bench" > "$work/verilator_build.log" 2>&1; then
    "$work/obj_dir/vtb" > "$work/verilator.log" 2>&1
else
    cat "$work/verilator_build.log" > "$work/verilator.log"
fi
result "$work/verilator.log" Verilator

# Plant one fault per check in a copy, which must fail that check
plants=(
    "order|s/out_data <= spare_valid ? spare_data : in_data;/out_data <= in_data;/"
    "refused|s/if (in_valid \&\& in_ready)\$/if (in_valid)/"
    "stall|s/if (!out_valid || out_ready)\$/if (!out_valid || out_ready || in_valid)/"
    "throughput|s/      in_ready    <= 1'b1;/      in_ready    <= !out_valid;/"
    "reset|s/out_valid   <= 1'b0;/out_valid   <= out_valid;/"
    "order|/spare_valid <= 1'b1;/{n;s/in_ready    <= 1'b0;/in_ready    <= 1'b1;/}"
    "reset_ready|0,/in_ready    <= 1'b0;/s//in_ready    <= 1'b1;/"
)
number=0
for plant in "${plants[@]}"; do
    check=${plant%%|*}
    edit=${plant#*|}
    number=$((number + 1))
    copy=$work/plant$number.sv
    sed "$edit" rtl/common/register_slice.sv > "$copy"
    if cmp -s rtl/common/register_slice.sv "$copy"; then
        echo "register_slice test: FAIL plant $number ($edit) changed nothing"
        failed=$((failed + 1))
        continue
    fi
    iverilog -g2012 -o "$work/plant$number.vvp" "$copy" "$bench" > "$work/plant$number.log" 2>&1 &&
        vvp -n "$work/plant$number.vvp" >> "$work/plant$number.log" 2>&1
    count=$(sed -n "s/^register_slice test: check $check failed \([0-9]*\) times$/\1/p" "$work/plant$number.log")
    if [ "${count:-0}" -gt 0 ]; then
        echo "register_slice test: plant $number ($edit) caught by check $check, $count failures"
        passed=$((passed + 1))
    else
        echo "register_slice test: FAIL plant $number ($edit) not caught by check $check (see $work/plant$number.log)"
        failed=$((failed + 1))
    fi
done

echo "register_slice test: $passed passed, $failed failed"
[ $failed -eq 0 ]
