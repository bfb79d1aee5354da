#!/bin/bash
# Loop processor unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work="$root/build/model-loops/loop"
rtl="$root/rtl"
cases="$root/tests/cases/loop/cases.json"
only=""
while [ $# -gt 0 ]; do
  case "$1" in
    --work) work="$2"; shift 2 ;;
    --rtl) rtl="$2"; shift 2 ;;
    --cases) cases="$2"; shift 2 ;;
    --case) only="$2"; shift 2 ;;
    *) echo "loop test: unknown option $1"; exit 2 ;;
  esac
done
mkdir -p "$work"

for tool in verilator python3; do
  command -v "$tool" >/dev/null || { echo "loop test: $tool not found"; exit 1; }
done
sources=("$rtl/common/corridor_pkg.sv" "$rtl/loop/loop_pkg.sv" "$rtl/common/simple_dual_port_ram.sv"
         "$rtl/common/registered_multiplier.sv"
         "$rtl/loop/log2_table.sv" "$rtl/loop/loop_processor.sv")
for file in "${sources[@]}" "$cases"; do
  [ -f "$file" ] || { echo "loop test: $file is missing"; exit 1; }
done

# Check the RTL log table against the model
echo "loop test: log2 table against the model"
ROOT="$root" python3 - "$rtl/loop/log2_table.sv" <<'PY'
import os, re, sys
sys.path.insert(0, os.path.join(os.environ["ROOT"], "model"))
from corridor import loops
entries = {int(a): int(b) for a, b in re.findall(r"8'd(\d+): value <= 8'd(\d+);", open(sys.argv[1]).read())}
bad = [m for m in range(256) if entries.get(m) != loops.LOG_TABLE[m]]
if len(entries) != 256 or bad:
    print(f"loop test: log2 table has {len(entries)} entries, {len(bad)} differ from the model, FAILED")
    sys.exit(1)
print("loop test: log2 table matches, 256 entries")
PY

echo "loop test: vectors from $cases"
if [ -n "$only" ]; then
  python3 "$root/tb/unit/loop/make_vectors.py" --cases "$cases" --out "$work" --only "$only"
else
  python3 "$root/tb/unit/loop/make_vectors.py" --cases "$cases" --out "$work"
fi

echo "loop test: Verilator build"
verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps \
  --top-module tb_loop_processor --Mdir "$work/obj_dir" -o vtb \
  "${sources[@]}" "$root/tb/unit/loop/tb_loop_processor.sv" \
  > "$work/verilator_build.log" 2>&1 || { tail -n 30 "$work/verilator_build.log"; echo "loop test: build FAILED"; exit 1; }

status=0
total_passed=0
total_failed=0
while read -r name; do
  [ -n "$name" ] || continue
  echo "loop test: case $name"
  run=0
  timeout 600 "$work/obj_dir/vtb" "+vectors=$work/$name.vec" > "$work/$name.log" 2>&1 || run=$?
  grep -v '^loop test: [0-9]* of' "$work/$name.log" | tail -n 12
  last=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/$name.log" | tail -n 1 || true)
  if [ "$run" -ne 0 ] || [ -z "$last" ]; then
    echo "loop test: case $name ended with status $run and no result line, FAILED"
    total_failed=$((total_failed + 1))
    status=1
    continue
  fi
  total_passed=$((total_passed + ${last%% passed*}))
  failed=${last##*, }
  failed=${failed%% failed}
  total_failed=$((total_failed + failed))
  [ "$failed" -eq 0 ] || status=1
done < "$work/cases.txt"

echo "loop test: all cases"
echo "$total_passed passed, $total_failed failed"
exit $status
