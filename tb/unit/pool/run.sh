#!/usr/bin/env bash
# Pool control test: staging, acquisition groups and tracking sequencer with the engines

set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
# POOL_TB_RTL can point at the rtl folder of another checkout, so that the same
# stimulus measures its switching costs, and POOL_TB_WORK keeps that build apart
work="${POOL_TB_WORK:-$root/build/tb-units/pool}"
rtl="${POOL_TB_RTL:-$root/rtl}"
mkdir -p "$work"

sources=(
  "$rtl/common/corridor_pkg.sv"
  "$rtl/staging/staging.sv"
  "$rtl/pool/carry_chain.sv"
  "$rtl/pool/carry_fold.sv"
  "$rtl/pool/carry_compare.sv"
  "$rtl/pool/lane_mux.sv"
  "$rtl/pool/engine.sv"
  "$rtl/pool/acq_group.sv"
  "$rtl/pool/acq_ctrl.sv"
  "$rtl/pool/track_seq.sv"
  "$rtl/pool/correlator_pool.sv"
)
# Only checkouts that register the pool inputs in a slice have pool_slice.sv
[ -f "$rtl/pool/pool_slice.sv" ] && sources+=("$rtl/pool/pool_slice.sv")
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "pool test: $file is missing"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

echo "pool test: Verilator build in $work"
if ! verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_pool --Mdir "$work/obj" -o tb_pool \
    "$root/sim/prims/ecp5_prims.sv" "${sources[@]}" "$root/tb/unit/pool/tb_pool.sv" > "$work/build.log" 2>&1; then
  grep -E '%Error' "$work/build.log" | head -n 20
  echo "pool test: build FAILED"
  echo "0 passed, 1 failed"
  exit 1
fi

# The engines read their tables from the repository root
echo "pool test: simulation"
status=0
(cd "$root" && timeout 900 "$work/obj/tb_pool") > "$work/sim.log" 2>&1 || status=$?
grep -E '^pool tb: |^%Error|^%Warning' "$work/sim.log" | head -n 40
last=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/sim.log" | tail -n 1)
if [ -z "$last" ] || [ "$status" -ne 0 ] || grep -q '^%Error' "$work/sim.log"; then
  echo "pool test: no clean result (exit $status), FAILED"
  echo "${last:-0 passed, 1 failed}" | sed -E 's/([0-9]+) failed/1 failed/'
  exit 1
fi
echo "$last"
case "$last" in
  *" 0 failed") exit 0 ;;
  *) exit 1 ;;
esac
