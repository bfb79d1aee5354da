#!/usr/bin/env bash
# Capture deskew unit test

set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
bench="$root/tb/unit/capture"
work="$root/build/tb-units/capture"
rtl="$root/rtl"
jobs=${CAPTURE_JOBS:-2}
named=()
while [ $# -gt 0 ]; do
  case "$1" in
    --work) work="$2"; shift 2 ;;
    --rtl) rtl="$2"; shift 2 ;;
    -*) echo "capture test: unknown option $1"; echo "0 passed, 1 failed"; exit 2 ;;
    *) named+=("$1"); shift ;;
  esac
done
mkdir -p "$work"

fail() {
  echo "capture test: $1"
  echo "0 passed, 1 failed"
  exit 1
}

# Check the tool and sources
command -v verilator >/dev/null || fail "verilator not found"
sources=("$bench/capture_prims.sv" "$rtl/common/sync_bit.sv" "$rtl/common/reset_sync.sv"
         "$rtl/common/paired_reset.sv" "$rtl/common/simple_dual_port_ram.sv" "$rtl/common/handshake_cdc.sv"
         "$rtl/capture/adc_capture.sv" "$rtl/top/adc_spi.sv" "$rtl/top/adc_control.sv"
         "$root/tb/models/adc_lvds_model.sv" "$bench/tb_capture.sv")
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done

# Build once for every scenario
echo "capture test: Verilator build in $work"
if ! verilator --binary --timing -O2 -Wall -Wno-fatal -j 2 --top-module tb_capture --Mdir "$work/obj" \
    -o tb_capture "$root/flow/lint.vlt" "${sources[@]}" > "$work/build.log" 2>&1; then
  grep -E "%Error" "$work/build.log" | head -n 20
  fail "build FAILED"
fi
if grep -E "%Warning" "$work/build.log" | grep -q -E "/rtl/"; then
  grep -E "%Warning" "$work/build.log" | grep -E "/rtl/" | head -n 10
  fail "the build warned on the RTL"
fi

# Skew sets: spread over the range, a narrow eye with both edges in range,
# random sets, a stuck pair, an ADC that ignores its serial port, a second
# training on request after tap writes, a training cut by resets, and tap
# writes during a training, a pair without an eye, tap writes to two pairs
# on consecutive cycles, PPS anchors at settled taps, across PPS tap
# writes and across adc resets, the samples across adc resets and tap
# writes with the spread eyes and with those of the I/O budget, tap writes
# inside the eye, and tap writes to every pair cut by ctl resets
scenarios=("spread" "narrow" "random 1" "random 2" "random 3" "stuck" "no_pattern" "request" "interrupted" "written" "no_eye" "tap_pairs"
           "pps_path" "pps_steady" "pps_reset" "resume" "resume_late" "tap_in_eye" "tap_ctl_reset")

# Run only the scenarios named on the command line (tap_pairs, "random 4")
[ ${#named[@]} -eq 0 ] || scenarios=("${named[@]}")

run_scenario() {
  local name=$1 seed=${2:-1} folder
  folder="$work/$name-$seed"
  rm -rf "$folder"
  mkdir -p "$folder"
  timeout 600 "$work/obj/tb_capture" +scenario="$name" +seed="$seed" > "$folder/sim.log" 2>&1
  echo "exit $?" >> "$folder/sim.log"
}

for entry in "${scenarios[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    sleep 1
  done
  echo "capture test: scenario $entry started"
  run_scenario $entry &
done
wait

# Add up the scenarios
passed=0
failed=0
for entry in "${scenarios[@]}"; do
  set -- $entry
  log="$work/$1-${2:-1}/sim.log"
  grep -E "^capture test: (FAIL|.*pair|training|scenario)" "$log" | head -n 60
  last=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ -z "$last" ] || ! grep -q "^exit 0$" "$log"; then
    echo "capture test: $entry: no result line or a bad exit (see $log)"
    failed=$((failed + 1))
    continue
  fi
  count=${last%% passed*}
  wrong=${last##*, }
  passed=$((passed + count))
  failed=$((failed + ${wrong%% failed}))
  echo "capture test: $entry: $last"
done
echo "capture test: logs in $work"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
