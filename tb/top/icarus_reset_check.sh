#!/usr/bin/env bash
# Four-state reset check of the image in Icarus

set -uo pipefail
cd "$(dirname "$0")/../.."

name=${1:-reset_idle}
rtl_list=${RTL_LIST:-flow/rtl_files.txt}
work=build/tb-top/icarus
limit=${TB_TOP_TIMEOUT:-900}
mkdir -p "$work"

for tool in yosys iverilog vvp python3; do
    command -v $tool > /dev/null || { echo "icarus: $tool is missing"; exit 1; }
done
mapfile -t rtl < <(grep -v -e '^[[:space:]]*#' -e '^[[:space:]]*$' "$rtl_list")

# Write a behavioural netlist, because Icarus does not read all of the RTL's SystemVerilog
echo "icarus: behavioural netlist of corridor_top through yosys read_slang"
if ! yosys -q -l "$work/yosys.log" \
        -p "read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v -v flow/ccu2c_bb.v -v tb/top/io_blackboxes.v --top corridor_top ${rtl[*]}" \
        -p "hierarchy -top corridor_top" -p "proc" -p "tribuf" -p "bwmuxmap" -p "opt_clean" \
        -p "write_verilog -noattr $work/behavioural_raw.v" > /dev/null 2>&1; then
    tail -n 20 "$work/yosys.log"
    echo "icarus: FAILED, yosys could not write the netlist"
    exit 1
fi
python3 tb/top/prune_parameters.py "$work/behavioural_raw.v" "$work/behavioural.v" sim/prims/ecp5_prims.sv tb/top/netlist_cells.v || exit 1

# Build the case and compile
case_dir=$work/$name
rm -rf "$case_dir"
mkdir -p "$case_dir"
python3 tb/top/make_case.py "tests/cases/top/$name.json" --out "$case_dir" || { echo "icarus: FAILED, no case"; exit 1; }
echo "icarus: compiling"
if ! iverilog -g2012 -DBEHAVIOURAL_NETLIST -o "$work/tb_top.vvp" sim/prims/ecp5_prims.sv tb/top/netlist_cells.v "$work/behavioural.v" \
        tb/models/adc_lvds_model.sv tb/models/sram_model.sv tb/models/rgmii_phy_model.sv tb/top/tb_top.sv \
        > "$work/iverilog.log" 2>&1; then
    grep -v "sorry: constant selects" "$work/iverilog.log" | head -n 20
    echo "icarus: FAILED, the netlist does not compile"
    exit 1
fi

# Run four-state and look for unknown outputs
echo "icarus: running $name (limit $limit s)"
started=$(date +%s)
mapfile -t plusargs < "$case_dir/plusargs.txt"
timeout "$limit" vvp -n "$work/tb_top.vvp" +script="$case_dir/script.txt" +capture="$case_dir/capture.txt" \
    +events="$case_dir/events.txt" +stimulus="$case_dir/stimulus.bin" +progress_us=20 "${plusargs[@]}" \
    > "$case_dir/sim.log" 2>&1
status=$?
grep -E "^tb_top: (end|cycles|ADC|ERROR)" "$case_dir/sim.log" | head -n 20
echo "icarus: $(( $(date +%s) - started )) s of wall time"

# Name the unknown pins of the first failing check, in the order of check_outputs in tb_top.sv
first=$(grep -m 1 -o "output pins unknown or floating: [01xz]*" "$case_dir/sim.log" | awk '{ print $NF }')
if [ -n "$first" ]; then
    python3 - "$first" <<'PINS'
import sys
sram = [("clk", 1), ("addr", 20), ("adv_ld_n", 1), ("we_n", 1), ("cen_n", 1), ("ce_n", 1), ("oe_n", 1), ("bw_n", 4)]
pins = [("adc_sclk", 1), ("adc_csn", 1), ("adc_mosi", 1), ("rgmii_txc", 1), ("rgmii_tx_ctl", 1), ("rgmii_txd", 4),
        ("phy_mdc", 1), ("phy_reset_n", 1)]
pins += [(f"sram_a_{name}", width) for name, width in sram] + [(f"sram_b_{name}", width) for name, width in sram]
pins += [("pps_out", 1)]
value = sys.argv[1]
if len(value) != sum(width for _, width in pins):
    sys.exit(f"icarus: {len(value)} output bits in the log do not match the pin list here, so no pin is named")
unknown = []
for name, width in pins:
    bits, value = value[:width], value[width:]
    if "x" in bits or "z" in bits:
        unknown.append(f"{name}={bits}")
print("icarus: first unknown outputs " + " ".join(unknown))
PINS
fi
if [ $status -eq 124 ]; then
    echo "icarus: FAILED, timed out after $limit s"
    exit 1
fi
if [ $status -ne 0 ] || ! grep -q "^tb_top: PASS" "$case_dir/sim.log"; then
    echo "icarus: FAILED (exit $status, see $case_dir/sim.log)"
    exit 1
fi
if ! grep -q " 0 unknown output checks" "$case_dir/sim.log" || ! grep -q "output_check on" "$case_dir/script.txt"; then
    echo "icarus: FAILED, the output check did not run clean"
    exit 1
fi
if grep -q '"sequence"' "$case_dir/checks.json"; then
    python3 tb/top/check_case.py "$case_dir" > "$case_dir/check.log" 2>&1 || {
        tail -n 20 "$case_dir/check.log"; echo "icarus: FAILED, capture check"; exit 1; }
    tail -n 1 "$case_dir/check.log"
fi
echo "icarus: passed, no output pin unknown or floating after reset"
