#!/usr/bin/env bash
# Scheduler unit test: ownership, resets and stale results

set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
work="${SCHED_TB_WORK:-$root/build/tb-units/sched}"
mkdir -p "$work"

sources=(
  "$root/rtl/common/corridor_pkg.sv"
  "$root/rtl/loop/loop_pkg.sv"
  "$root/rtl/regs/register_pkg.sv"
  "$root/rtl/sched/sched_pkg.sv"
  "$root/rtl/common/sync_bit.sv"
  "$root/rtl/common/pool_phase.sv"
  "$root/rtl/common/ctl_to_pool.sv"
  "$root/rtl/common/pool_to_ctl.sv"
  "$root/rtl/common/simple_dual_port_ram.sv"
)
for file in "${sources[@]}" "$root/rtl/sched/scheduler.sv"; do
  if [ ! -f "$file" ]; then
    echo "sched test: $file is missing"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
for file in "$root"/rtl/sched/*.sv; do
  case "$file" in */sched_pkg.sv) ;; *) sources+=("$file") ;; esac
done
sources+=("$root/tb/unit/sched/tb_sched.sv")

echo "sched test: Verilator build in $work"
if ! verilator --binary --timing -j 2 -O3 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_sched --Mdir "$work/obj" -o tb_sched \
    "$root/flow/lint.vlt" "${sources[@]}" > "$work/build.log" 2>&1; then
  grep -E '%Error' "$work/build.log" | head -n 20
  echo "sched test: build FAILED"
  echo "0 passed, 1 failed"
  exit 1
fi

echo "sched test: hand-off vectors from the model"
if ! python3 "$root/tb/unit/sched/make_handoff.py" "$work/handoff.txt"; then
  echo "sched test: vector generation FAILED"
  echo "0 passed, 1 failed"
  exit 1
fi

echo "sched test: simulation"
status=0
timeout 1200 stdbuf -oL "$work/obj/tb_sched" +vectors="$work/handoff.txt" > "$work/sim.log" 2>&1 || status=$?
grep -E '^sched tb: |^%Error' "$work/sim.log" | grep -v '^sched tb: [0-9.]* ms,' | head -n 80
last=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/sim.log" | tail -n 1)
if [ -z "$last" ] || [ "$status" -ne 0 ]; then
  tail -n 5 "$work/sim.log"
  echo "sched test: no result line (exit $status), FAILED"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$last"
case "$last" in
  *" 0 failed") ;;
  *) exit 1 ;;
esac
