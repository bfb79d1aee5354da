#!/usr/bin/env bash
# Time base equivalence check

set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
work="$root/build/tb-equiv/timebase"
rtl="$root/rtl"
small_cycles=${SMALL_CYCLES:-40000000}
full_cycles=${FULL_CYCLES:-260000000}
while [ $# -gt 0 ]; do
  case "$1" in
    --work) work="$2"; shift 2 ;;
    --rtl) rtl="$2"; shift 2 ;;
    *) echo "timebase equiv: unknown option $1"; echo "0 passed, 1 failed"; exit 2 ;;
  esac
done
mkdir -p "$work"
here="$root/tb/equiv/timebase"
reference="$root/tests/cases/timebase_reference/timebase_reference.sv"
reference_monitor="$root/tests/cases/timebase_reference/reference_monitor_reference.sv"

# Check the tools and sources
if ! command -v verilator >/dev/null; then
  echo "timebase equiv: verilator not found"
  echo "0 passed, 1 failed"
  exit 1
fi
sources=("$rtl/common/sync_bit.sv" "$rtl/loop/loop_pkg.sv" "$rtl/timebase/reference_monitor.sv"
         "$rtl/timebase/timebase.sv" "$reference" "$reference_monitor" "$here/timebase_equiv.sv")
for file in "${sources[@]}" "$here/equiv_main.cpp"; do
  if [ ! -f "$file" ]; then
    echo "timebase equiv: $file is missing"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Small seconds reach holdover, trims and reloads often, the full size checks the real widths
declare -A parameters=(
  [small]="-GNOMINAL_CYCLES=50000 -GNOMINAL_SAMPLES=80000 -GPPS_WINDOW_CYCLES=50050 -GPPS_MARGIN_CYCLES=50 \
           -GSILENCE_CYCLES=16 -GRETURN_CYCLES=64 -GGATE_CYCLES=2500 -GSECOND_EDGES=8000 -GWINDOW_BITS=15"
  [full]=""
)
declare -A defines=(
  [small]="-DNOMINAL_CYCLES=50000 -DNOMINAL_SAMPLES=80000 -DSILENCE_CYCLES=16 -DRETURN_CYCLES=64 \
           -DRESET_RATE=2e-6 -DGAP_RATE=2e-5 -DSTRAY_RATE=2e-5 -DREQUEST_RATE=1e-4 -DDEPOSIT_RATE=1e-4"
  [full]="-DNOMINAL_CYCLES=62500000 -DNOMINAL_SAMPLES=100000000 -DSILENCE_CYCLES=7 -DRETURN_CYCLES=4096 \
          -DRESET_RATE=1e-9 -DGAP_RATE=2e-6 -DSTRAY_RATE=2e-9 -DREQUEST_RATE=2e-5 -DDEPOSIT_RATE=2e-5"
)
declare -A cycles=([small]=$small_cycles [full]=$full_cycles)

passed=0
failed=0
for config in small full; do
  echo "timebase equiv: Verilator build of the $config configuration in $work/$config"
  if ! verilator --cc --exe --build -O2 -j 2 -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-WIDTHEXPAND --public-flat-rw \
      --top-module timebase_equiv --Mdir "$work/$config" -o equiv ${parameters[$config]} \
      -CFLAGS "-O2 -DCONFIG_NAME='\"$config\"' ${defines[$config]}" \
      "$root/flow/lint.vlt" "${sources[@]}" "$here/equiv_main.cpp" > "$work/$config.build.log" 2>&1; then
    tail -n 30 "$work/$config.build.log"
    echo "timebase equiv: $config build FAILED"
    failed=$((failed + 1))
    continue
  fi
  echo "timebase equiv: running $config for ${cycles[$config]} cycles"
  timeout 1200 "$work/$config/equiv" +cycles="${cycles[$config]}" +seed=1 > "$work/$config.log" 2>&1
  status=$?
  cat "$work/$config.log"
  last=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/$config.log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ -n "$last" ] && [ "${last##*, }" = "0 failed" ]; then
    passed=$((passed + 1))
  else
    echo "timebase equiv: $config FAILED (status $status)"
    failed=$((failed + 1))
  fi
done

echo "timebase equiv: logs in $work"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
