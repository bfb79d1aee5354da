#!/usr/bin/env bash
# Run count crossing test and its planted faults

set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/tb-units/gray_count
bench=$root/tb/unit/gray_count/tb_gray_count.sv
rtl=$root/rtl/common/gray_count_cdc.sv
mkdir -p "$work"

passed=0
failed=0

# Build and run one copy of the module, leaving its log
simulate() {
    local source=$1 name=$2
    if verilator --binary --timing -j 2 -Wall -Wno-fatal --timescale 1ps/1ps --top-module tb_gray_count --Mdir "$work/$name" -o vtb \
            "$source" "$bench" > "$work/$name.build.log" 2>&1; then
        timeout 300 "$work/$name/vtb" > "$work/$name.log" 2>&1
    else
        grep -E "%Error" "$work/$name.build.log" | head -n 10 > "$work/$name.log"
    fi
}

command -v verilator >/dev/null || { echo "gray_count test: verilator not found"; echo "0 passed, 1 failed"; exit 1; }

echo "gray_count test: Verilator build and run"
simulate "$rtl" bench
if grep -E "%Warning" "$work/bench.build.log" | grep -q "gray_count_cdc.sv"; then
    grep -E "%Warning" "$work/bench.build.log" | head -n 10
    echo "gray_count test: the build warned on the RTL"
    failed=$((failed + 1))
fi
grep -E "^gray_count test:" "$work/bench.log"
last=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/bench.log" | tail -n 1)
if [ -n "$last" ] && [ "${last##*, }" = "0 failed" ] && [ "${last%% passed*}" -gt 0 ]; then
    echo "gray_count test: bench $last"
    passed=$((passed + 1))
else
    echo "gray_count test: bench FAILED (${last:-no result line}, see $work/bench.log)"
    failed=$((failed + 1))
fi

# Plant one fault per check in a copy, which must fail that check
plants=(
    "random|s/src_hit \&\& !in_run \&\& !src_rst/src_hit \&\& !src_rst/"
    "source_reset|s/^    count <= count_next;/    count <= src_rst ? '0 : count_next;/"
    "fast|s/binary_at_dst\[position + 1\] ^ gray_at_dst\[position\]/gray_at_dst[position]/"
    "random|s/if (src_rst || src_clear)/if (src_rst || src_clear || !src_hit)/"
)
number=0
for plant in "${plants[@]}"; do
    check=${plant%%|*}
    edit=${plant#*|}
    number=$((number + 1))
    copy=$work/plant$number.sv
    sed "$edit" "$rtl" > "$copy"
    if cmp -s "$rtl" "$copy"; then
        echo "gray_count test: FAIL plant $number ($edit) changed nothing"
        failed=$((failed + 1))
        continue
    fi
    simulate "$copy" "plant$number"
    count=$(sed -n "s/^gray_count test: check $check failed \([0-9]*\) times$/\1/p" "$work/plant$number.log")
    if [ "${count:-0}" -gt 0 ]; then
        echo "gray_count test: plant $number ($edit) caught by check $check, $count failures"
        passed=$((passed + 1))
    else
        echo "gray_count test: FAIL plant $number ($edit) not caught by check $check (see $work/plant$number.log)"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
