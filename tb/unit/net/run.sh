#!/usr/bin/env bash
# Network unit test: RGMII, ARP, register bridge, MDIO and resets, then register readback

set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
work="$root/build/tb-units/net"
mkdir -p "$work"

sources=(
  "$root/sim/prims/ecp5_prims.sv"
  "$root/rtl/common/corridor_pkg.sv"
  "$root/rtl/net/net_pkg.sv"
  "$root/rtl/common/sync_bit.sv"
  "$root/rtl/common/reset_sync.sv"
  "$root/rtl/common/paired_reset.sv"
  "$root/rtl/common/async_fifo.sv"
  "$root/rtl/common/handshake_cdc.sv"
  "$root/rtl/common/ctl_to_pool.sv"
  "$root/rtl/common/pool_to_ctl.sv"
  "$root/rtl/common/pool_phase.sv"
  "$root/rtl/common/simple_dual_port_ram.sv"
)
for file in "${sources[@]}" "$root/rtl/net/network.sv"; do
  if [ ! -f "$file" ]; then
    echo "net test: $file is missing"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
for file in "$root"/rtl/net/*.sv; do
  case "$file" in */net_pkg.sv) ;; *) sources+=("$file") ;; esac
done
sources+=("$root/tb/unit/net/tb_net.sv")

echo "net test: Verilator build in $work"
if ! verilator --binary --timing -j 2 -O3 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_net --Mdir "$work/obj" -o tb_net \
    "$root/flow/lint.vlt" "${sources[@]}" > "$work/build.log" 2>&1; then
  grep -E '%Error' "$work/build.log" | head -n 20
  echo "net test: build FAILED"
  echo "0 passed, 1 failed"
  exit 1
fi

echo "net test: simulation"
status=0
rm -f "$work/frames.hex"
timeout 900 stdbuf -oL "$work/obj/tb_net" +framelog="$work/frames.hex" > "$work/sim.log" 2>&1 || status=$?
grep -E '^net tb: (PASS|FAIL|ERROR)' "$work/sim.log"
last=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/sim.log" | tail -n 1)
if [ -z "$last" ] || [ "$status" -ne 0 ]; then
  tail -n 5 "$work/sim.log"
  echo "net test: no result line (exit $status), FAILED"
  echo "0 passed, 1 failed"
  exit 1
fi
passed=$(echo "$last" | cut -d' ' -f1)
failed=$(echo "$last" | cut -d' ' -f3)

# Check every transmitted frame with the Python packet model; one frame is
# cut short by the pool reset case on purpose
if python3 "$root/tb/unit/net/check_frames.py" "$work/frames.hex" --expect-bad 1; then
  echo "net test: PASS TX frames accepted by model/corridor/packets.py"
  passed=$((passed + 1))
else
  echo "net test: FAIL TX frames rejected by model/corridor/packets.py"
  failed=$((failed + 1))
fi

# Register readback and the status record, with the channelizer's gain port
echo "net test: readback build"
readback_sources=(
  "$root/sim/prims/ecp5_prims.sv"
  "$root/rtl/common/corridor_pkg.sv"
  "$root/rtl/common/sync_bit.sv"
  "$root/rtl/common/reset_sync.sv"
  "$root/rtl/common/paired_reset.sv"
  "$root/rtl/common/simple_dual_port_ram.sv"
  "$root/rtl/common/handshake_cdc.sv"
  "$root/rtl/common/registered_multiplier.sv"
)
for file in pfb fft_butterfly fft_twiddle fft64 requantizer power_meter gain_calculator slot_reorder channelizer; do
  readback_sources+=("$root/rtl/channelizer/$file.sv")
done
readback_sources+=("$root/rtl/top/readback.sv" "$root/rtl/top/status_record.sv" "$root/tb/unit/net/tb_readback.sv")
if ! verilator --binary --timing -j 2 -O3 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_readback --Mdir "$work/readback" -o tb_readback \
    "$root/flow/lint.vlt" "${readback_sources[@]}" > "$work/readback_build.log" 2>&1; then
  grep -E '%Error' "$work/readback_build.log" | head -n 20
  echo "net test: readback build FAILED"
  failed=$((failed + 1))
else
  echo "net test: readback simulation"
  (cd "$root" && timeout 600 "$work/readback/tb_readback") > "$work/readback.log" 2>&1
  grep -E '^readback tb: (PASS|FAIL)' "$work/readback.log"
  last=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/readback.log" | tail -n 1)
  if [ -z "$last" ]; then
    tail -n 5 "$work/readback.log"
    echo "net test: readback gave no result line, FAILED"
    failed=$((failed + 1))
  else
    passed=$((passed + $(echo "$last" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$last" | cut -d' ' -f3)))
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
