#!/usr/bin/env bash
# ADC serial port unit test

set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
work="$root/build/tb-units/adc_spi"

# Take another adc_spi source from the argument, in place of the RTL
source_file="${1:-$root/rtl/top/adc_spi.sv}"
objects="$work/obj"
if [ $# -gt 0 ]; then
  objects="$work/obj-$(basename "$source_file" .sv)"
fi
mkdir -p "$work"

sources=("$source_file" "$root/tb/unit/adc_spi/tb_adc_spi.sv")
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "adc_spi test: $file is missing"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

echo "adc_spi test: Verilator build of $source_file in $objects"
rm -rf "$objects"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_adc_spi --Mdir "$objects" -o tb_adc_spi \
    "${sources[@]}" > "$work/build.log" 2>&1; then
  grep -E '%Error' "$work/build.log" | head -n 20
  echo "adc_spi test: build FAILED"
  echo "0 passed, 1 failed"
  exit 1
fi

echo "adc_spi test: simulation"
status=0
timeout 600 stdbuf -oL "$objects/tb_adc_spi" > "$work/sim.log" 2>&1 || status=$?
grep -E '^adc_spi tb: |^%Error' "$work/sim.log"
last=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/sim.log" | tail -n 1)
if [ -z "$last" ] || [ "$status" -ne 0 ] || grep -q '^%Error' "$work/sim.log"; then
  tail -n 5 "$work/sim.log"
  echo "adc_spi test: no clean result line (exit $status), FAILED"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$last"
failed=${last#*passed, }
[ "${failed%% failed}" -eq 0 ]
