#!/usr/bin/env bash
# Sample time function test

set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
work="$root/build/tb-units/sample_time"
rtl="$root/rtl"
while [ $# -gt 0 ]; do
  case "$1" in
    --work) work="$2"; shift 2 ;;
    --rtl) rtl="$2"; shift 2 ;;
    *) echo "sample time test: unknown option $1"; echo "0 passed, 1 failed"; exit 2 ;;
  esac
done
mkdir -p "$work"

# Check the tools and sources
for tool in verilator python3; do
  if ! command -v "$tool" >/dev/null; then
    echo "sample time test: $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
sources=("$rtl/common/corridor_pkg.sv" "$root/tb/unit/sample_time/tb_sample_time.sv")
for file in "${sources[@]}" "$root/tb/unit/sample_time/make_vectors.py"; do
  if [ ! -f "$file" ]; then
    echo "sample time test: $file is missing"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Generate the vectors from the model
echo "sample time test: vectors from model/corridor/timebase.py and the wrap rule"
if ! python3 "$root/tb/unit/sample_time/make_vectors.py" --out "$work/vectors.txt"; then
  echo "sample time test: vector generation FAILED"
  echo "0 passed, 1 failed"
  exit 1
fi

# Build with every lint warning fatal
echo "sample time test: Verilator build in $work"
if ! verilator --binary -Wall -j 2 --top-module tb_sample_time --Mdir "$work/obj" -o tb_sample_time \
    "$root/flow/lint.vlt" "${sources[@]}" > "$work/build.log" 2>&1; then
  tail -n 30 "$work/build.log"
  echo "sample time test: build FAILED"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run and take the closing line
echo "sample time test: running"
timeout 300 "$work/obj/tb_sample_time" +vectors="$work/vectors.txt" > "$work/run.log" 2>&1
status=$?
grep '^sample time tb:' "$work/run.log"
last=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/run.log" | tail -n 1)
if [ "$status" -ne 0 ] || [ -z "$last" ]; then
  echo "sample time test: run ended with status $status and no result line, see $work/run.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "sample time test: log in $work/run.log"
echo "$last"
[ "${last##*, }" = "0 failed" ]
