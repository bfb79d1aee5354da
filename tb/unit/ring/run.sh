#!/usr/bin/env bash
# Ring unit test: ring_pack, both ring_ctrl buses, arbiter and staging

set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
work="$root/build/tb-units/ring"
mkdir -p "$work"

sources=(
  "$root/tb/models/sram_unit_model.sv"
  "$root/sim/prims/ecp5_prims.sv"
  "$root/rtl/common/corridor_pkg.sv"
  "$root/rtl/common/sync_bit.sv"
  "$root/rtl/ring/sram_io.sv"
  "$root/rtl/ring/ring_pack.sv"
  "$root/rtl/ring/ring_ctrl.sv"
  "$root/rtl/ring/ring_arbiter.sv"
  "$root/rtl/staging/staging.sv"
  "$root/tb/unit/ring/tb_ring.sv"
)
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "ring test: $file is missing"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Build once
echo "ring test: Verilator build in $work"
if ! verilator --binary --timing -j 2 -O3 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_ring --Mdir "$work/obj" -o tb_ring \
    "$root/flow/lint.vlt" "${sources[@]}" > "$work/build.log" 2>&1; then
  tail -n 30 "$work/build.log"
  echo "ring test: build FAILED"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run the five groups, three at a time
groups=${RING_GROUPS:-"normal lap reset wrap abort"}
echo "ring test: running groups $groups"
printf '%s\n' $groups | xargs -P 3 -I{} sh -c \
  "rm -f '$work/{}.words'; timeout 900 stdbuf -oL '$work/obj/tb_ring' +group={} +wordlog='$work/{}.words' > '$work/{}.log' 2>&1; echo \$? > '$work/{}.rc'"

passed=0
failed=0
for group in $groups; do
  log="$work/$group.log"
  rc=$(cat "$work/$group.rc" 2>/dev/null || echo missing)
  grep -E '^ring tb: (PASS|FAIL)' "$log" | sed "s/^ring tb:/ring $group:/"
  last=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ -z "$last" ] || [ "$rc" != 0 ]; then
    echo "ring test: group $group ended without a result line (exit $rc), see $log"
    tail -n 5 "$log"
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + $(echo "$last" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$last" | cut -d' ' -f3)))
done

# Check every logged SRAM write with the Python ring model
words=()
for group in $groups; do
  words+=("$work/$group.words")
done
if python3 "$root/tb/unit/ring/check_words.py" "${words[@]}"; then
  echo "ring test: PASS SRAM words match model/corridor/ring.py"
  passed=$((passed + 1))
else
  echo "ring test: FAIL SRAM words differ from model/corridor/ring.py"
  failed=$((failed + 1))
fi

echo "ring test: logs in $work"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
