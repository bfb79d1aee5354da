#!/usr/bin/env bash
# Time base unit test

set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
bench="$root/tb/unit/timebase"
work="$root/build/tb-units/timebase"
rtl="$root/rtl"
cases="$root/tests/cases/timebase"
jobs=${TIMEBASE_JOBS:-2}
only=()
while [ $# -gt 0 ]; do
  case "$1" in
    --work) work="$2"; shift 2 ;;
    --rtl) rtl="$2"; shift 2 ;;
    --case) only+=("$2"); shift 2 ;;
    *) echo "timebase test: unknown option $1"; echo "0 passed, 1 failed"; exit 2 ;;
  esac
done
mkdir -p "$work"

fail() {
  echo "timebase test: $1"
  echo "0 passed, 1 failed"
  exit 1
}

# Check the tools and sources
for tool in verilator python3; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
sources=("$rtl/common/corridor_pkg.sv" "$rtl/loop/loop_pkg.sv" "$rtl/common/sync_bit.sv"
         "$rtl/common/ctl_to_pool.sv" "$rtl/common/pool_phase.sv" "$rtl/timebase/reference_monitor.sv"
         "$rtl/timebase/pps_output.sv" "$rtl/timebase/timebase.sv" "$bench/tb_timebase.sv")
for file in "${sources[@]}" "$bench/clock_driver.cpp" "$bench/reference.py" "$bench/timebase_bench.py"; do
  [ -f "$file" ] || fail "$file is missing"
done
if [ ${#only[@]} -gt 0 ]; then
  scenarios=()
  for name in "${only[@]}"; do
    scenarios+=("$cases/$name.json")
  done
else
  scenarios=("$cases"/*.json)
fi
for file in "${scenarios[@]}"; do
  [ -f "$file" ] || fail "scenario $file is missing"
done

# Build with every lint warning of the RTL fatal
echo "timebase test: Verilator build in $work"
if ! verilator --cc --exe --build -O3 -CFLAGS -O2 -Wall --timescale 1ns/1ps -j 2 --top-module tb_timebase \
    --Mdir "$work/obj" -o tb_timebase "$root/flow/lint.vlt" "$bench/lint.vlt" "${sources[@]}" \
    "$bench/clock_driver.cpp" > "$work/build.log" 2>&1; then
  tail -n 30 "$work/build.log"
  fail "build FAILED"
fi

# Run one scenario, then check its trace against the reference
run_scenario() {
  local file=$1 name folder status
  name=$(basename "$file" .json)
  folder="$work/$name"
  rm -rf "$folder"
  mkdir -p "$folder"
  if ! python3 "$bench/timebase_bench.py" events "$file" "$folder" > "$folder/check.log" 2>&1; then
    echo "timebase test: $name: events could not be made" >> "$folder/check.log"
    echo "0 passed, 1 failed" >> "$folder/check.log"
    return
  fi
  timeout 1800 "$work/obj/tb_timebase" +events="$folder/events.txt" > "$folder/trace.txt" 2>&1
  status=$?
  if [ "$status" -ne 0 ]; then
    echo "timebase test: $name: simulation ended with status $status" >> "$folder/check.log"
  fi
  python3 "$bench/timebase_bench.py" check "$file" "$folder" >> "$folder/check.log" 2>&1
  [ "$status" -eq 0 ] || echo "0 passed, 1 failed" >> "$folder/check.log"
}

for file in "${scenarios[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    sleep 1
  done
  echo "timebase test: scenario $(basename "$file" .json) started"
  run_scenario "$file" &
done
wait

# Add up the scenarios
passed=0
failed=0
for file in "${scenarios[@]}"; do
  name=$(basename "$file" .json)
  log="$work/$name/check.log"
  cat "$log"
  last=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ -z "$last" ]; then
    echo "timebase test: $name: no result line"
    failed=$((failed + 1))
    continue
  fi
  count=${last%% passed*}
  wrong=${last##*, }
  passed=$((passed + count))
  failed=$((failed + ${wrong%% failed}))
  echo "timebase test: $name: $last"
done
echo "timebase test: logs in $work"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
