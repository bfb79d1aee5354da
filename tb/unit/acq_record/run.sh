#!/usr/bin/env bash
# Acquisition record test: detection rule and result codes

set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
work="$root/build/tb-units/acq_record"
mkdir -p "$work"

sources=(
  "$root/rtl/common/corridor_pkg.sv"
  "$root/rtl/loop/loop_pkg.sv"
  "$root/rtl/regs/register_pkg.sv"
  "$root/rtl/sched/sched_pkg.sv"
  "$root/rtl/common/pool_phase.sv"
  "$root/rtl/top/acq_record.sv"
  "$root/tb/unit/acq_record/tb_acq_record.sv"
)
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "acq_record test: $file is missing"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

echo "acq_record test: Verilator build in $work"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_acq_record --Mdir "$work/obj" -o tb_acq_record \
    "$root/flow/lint.vlt" "${sources[@]}" > "$work/build.log" 2>&1; then
  grep -E '%Error' "$work/build.log" | head -n 20
  echo "acq_record test: build FAILED"
  echo "0 passed, 1 failed"
  exit 1
fi

echo "acq_record test: simulation"
status=0
timeout 300 "$work/obj/tb_acq_record" > "$work/sim.log" 2>&1 || status=$?
grep -E '^acq_record tb: |^%Error' "$work/sim.log"
last=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/sim.log" | tail -n 1)
if [ -z "$last" ] || [ "$status" -ne 0 ] || grep -q '^%Error' "$work/sim.log"; then
  tail -n 5 "$work/sim.log"
  echo "acq_record test: no clean result line (exit $status), FAILED"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$last"
failed=${last#*passed, }
[ "${failed%% failed}" -eq 0 ]
