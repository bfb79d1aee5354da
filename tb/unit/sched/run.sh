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
    --top-module tb_sched --Mdir "$work/obj" -o tb_sched "-I$root/tb/unit/sched" \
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

echo "sched test: directed cases from tests/cases/scheduler/cases.json"
cases_ok=1
if ! python3 "$root/tb/unit/sched/make_cases.py" "$root/tests/cases/scheduler/cases.json" "$work/cases.txt" \
    --names "$work/case_names.txt"; then
  echo "sched test: case generation FAILED"
  cases_ok=0
fi

# Run the main scenario beside the cases, one core each
echo "sched test: simulation"
timeout 1200 stdbuf -oL "$work/obj/tb_sched" +vectors="$work/handoff.txt" > "$work/sim.log" 2>&1 &
main_pid=$!

case_passed=0
case_failed=0
if [ "$cases_ok" -eq 1 ]; then
  while read -r name; do
    log="$work/case_$name.log"
    case_status=0
    timeout 300 "$work/obj/tb_sched" +vectors="$work/handoff.txt" +steps="$work/cases.txt" +case="$name" +verilator+error+limit+100 \
      > "$log" 2>&1 || case_status=$?

    # A case passes only on its own PASS line, a clean exit and no error from the design
    if [ "$case_status" -eq 0 ] && grep -q "^sched case: PASS $name\$" "$log" && ! grep -q '^%Error' "$log"; then
      case_passed=$((case_passed + 1))
      echo "sched case: PASS $name"
    else
      case_failed=$((case_failed + 1))
      grep -E '^sched case: .*(FAILED|failed:|errors|protocol error|selected)|^%Error|^sched tb: ERROR' "$log" | head -n 12
      echo "sched case: FAIL $name (exit $case_status, log $log)"
    fi
  done < "$work/case_names.txt"
else
  case_failed=1
fi

status=0
wait "$main_pid" || status=$?
grep -E '^sched tb: |^%Error' "$work/sim.log" | grep -v '^sched tb: [0-9.]* ms,' | head -n 80
last=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/sim.log" | tail -n 1)
if [ -z "$last" ] || [ "$status" -ne 0 ]; then
  tail -n 5 "$work/sim.log"
  echo "sched test: no result line (exit $status), FAILED"
  echo "$case_passed passed, $((case_failed + 1)) failed"
  exit 1
fi
main_passed=${last%% passed*}
main_failed=${last#*passed, }
main_failed=${main_failed%% failed}
echo "sched test: main scenario $last, directed cases $case_passed passed, $case_failed failed"
passed=$((main_passed + case_passed))
failed=$((main_failed + case_failed))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
