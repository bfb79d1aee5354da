#!/bin/bash
# Engine unit test: model self-check, then the RTL against the model
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work="$root/build/model-back/engine"
tables="$root/rtl/pool"
cases="$root/tests/cases/engine/jobs.txt"
while [ $# -gt 0 ]; do
  case "$1" in
    --tables) tables=$(cd "$2" && pwd); shift 2 ;;
    --cases) cases="$2"; shift 2 ;;
    --work) work="$2"; shift 2 ;;
    *) echo "run.sh: unknown option $1"; exit 2 ;;
  esac
done
mkdir -p "$work"

for table in gold_g1.hex gold_g2.hex carrier.hex; do
  if [ ! -f "$tables/$table" ]; then
    echo "engine test: $tables/$table is missing"
    exit 1
  fi
done
if [ ! -f "$root/rtl/pool/engine.sv" ]; then
  echo "engine test: rtl/pool/engine.sv is missing"
  exit 1
fi

echo "engine test: model, reference against vectorized"
python3 "$root/tb/unit/engine/test_model.py" --jobs 24 | tee "$work/model.log"
tail -n 1 "$work/model.log" | grep -q ' 0 failed$' || { echo "engine test: model check FAILED"; exit 1; }

echo "engine test: stimulus from $cases"
python3 "$root/tb/unit/engine/gen_cases.py" --cases "$cases" --out "$work"

echo "engine test: Verilator build"
verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps \
  --top-module tb_engine --Mdir "$work/obj_dir" -o vtb \
  "-GTABLES=\"$tables\"" \
  "$root/sim/prims/ecp5_prims.sv" "$root/rtl/common/corridor_pkg.sv" "$root/rtl/pool/carry_chain.sv" \
  "$root/rtl/pool/carry_fold.sv" "$root/rtl/pool/carry_compare.sv" "$root/rtl/pool/lane_mux.sv" \
  "$root/rtl/pool/engine.sv" "$root/tb/unit/engine/tb_engine.sv" \
  > "$work/verilator_build.log" 2>&1 || { tail -n 30 "$work/verilator_build.log"; echo "engine test: build FAILED"; exit 1; }

echo "engine test: simulation"
status=0
timeout 900 "$work/obj_dir/vtb" "+data=$work" 2>&1 | tee "$work/sim.log" || status=$?
if [ "$status" -ne 0 ]; then
  echo "engine test: simulation exited with $status"
  exit 1
fi
last=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/sim.log" | tail -n 1)
if [ -z "$last" ]; then
  echo "engine test: no result line, FAILED"
  exit 1
fi
case "$last" in
  *" 0 failed") echo "engine test: $last" ;;
  *) echo "engine test: $last, FAILED"; exit 1 ;;
esac
