#!/usr/bin/env bash
# Gate-level smoke test

set -uo pipefail
cd "$(dirname "$0")/../.."

name=${1:-netlist_register}
work=${GATE_WORK:-build/tb-top/gate}
jobs=${GATE_JOBS:-4}
cells=$(yosys-config --datdir)/ecp5
source_json=build/netlist/corridor_top.json
mkdir -p "$work"

for tool in yosys verilator python3 make /usr/bin/time; do
    command -v $tool > /dev/null || { echo "gate: FAILED, $tool is missing"; exit 1; }
done
[ -f "$cells/common_sim.vh" ] && [ -f "$cells/ccu2c_sim.vh" ] ||
    { echo "gate: FAILED, the Yosys ECP5 simulation models are missing from $cells"; exit 1; }

# Bring the flow's netlist up to date, or take a given Verilog netlist
if [ -n "${GATE_NETLIST_V:-}" ]; then
    [ -f "$GATE_NETLIST_V" ] || { echo "gate: FAILED, $GATE_NETLIST_V does not exist"; exit 1; }
    netlist=$GATE_NETLIST_V
    echo "gate: simulating the given netlist $netlist"
else
    echo "gate: make netlist"
    started=$(date +%s)
    make --no-print-directory netlist > "$work/make_netlist.log" 2>&1 || {
        tail -n 20 "$work/make_netlist.log"; echo "gate: FAILED, make netlist"; exit 1; }
    echo "gate: netlist step done in $(( $(date +%s) - started )) s"

    # Write it as Verilog once per netlist
    stamp=$(sha256sum "$source_json" | cut -c1-16)
    netlist=$work/netlist.v
    if [ -f "$netlist" ] && [ "$(cat "$work/netlist.stamp" 2>/dev/null)" = "$stamp" ]; then
        echo "gate: $netlist is up to date"
    else
        rm -f "$work/netlist.stamp"
        python3 tb/top/netlist_for_simulation.py "$source_json" corridor_top "$work/netlist_named.json" ||
            { echo "gate: FAILED, the netlist's names could not be made readable"; exit 1; }

        # Restore the LVDS complement ports that the flow deletes, unconnected,
        # because the testbench wires both pins of every pair.
        if ! yosys -q -l "$work/write_verilog.log" -p "read_json $work/netlist_named.json" -p "hierarchy -top corridor_top" \
                -p "add -input adc_d_n 12 corridor_top" -p "add -input adc_or_n 1 corridor_top" \
                -p "add -input adc_dco_n 1 corridor_top" \
                -p "write_verilog -noattr -selected $work/netlist_raw.v" > /dev/null 2>&1; then
            tail -n 20 "$work/write_verilog.log"
            echo "gate: FAILED, yosys could not write the netlist"
            exit 1
        fi
        python3 tb/top/prune_parameters.py "$work/netlist_raw.v" "$netlist" "$cells/common_sim.vh" \
            "$cells/ccu2c_sim.vh" sim/prims/ecp5_prims.sv tb/top/netlist_cells.v ||
            { echo "gate: FAILED, the netlist has cells without a model"; exit 1; }
        rm "$work/netlist_raw.v" "$work/netlist_named.json"
        echo "$stamp" > "$work/netlist.stamp"
    fi
    echo "gate: netlist $netlist from $source_json ($(grep -c '^  [A-Z][A-Z0-9_]* ' "$netlist") cells)"
fi

# Build the testbench on the netlist
binary=$work/tb_top
sources=("$cells/common_sim.vh" "$cells/ccu2c_sim.vh" sim/prims/ecp5_prims.sv tb/top/netlist_cells.v "$netlist"
         tb/models/adc_lvds_model.sv tb/models/sram_model.sv tb/models/rgmii_phy_model.sv tb/top/tb_top.sv)
flags=(--binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module tb_top -j "$jobs"
       -DGATE_NETLIST -DYOSYS_CELL_MODELS -DNO_INCLUDES -CFLAGS -O1)
stamp=$(cat "${sources[@]}" tb/top/tb.vlt | sha256sum | cut -c1-16)-$(echo "${flags[*]}" | sha256sum | cut -c1-8)
if [ -x "$binary" ] && [ "$(cat "$work/build.stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "gate: testbench is up to date"
else
    echo "gate: verilator on the netlist, $jobs jobs"
    started=$(date +%s)
    rm -rf "$work/obj" "$work/build.stamp" "$binary"
    if ! /usr/bin/time -v verilator "${flags[@]}" -Mdir "$work/obj" -o ../tb_top tb/top/tb.vlt "${sources[@]}" \
            > "$work/build.log" 2>&1; then
        grep -E "%Error|error:" "$work/build.log" | head -n 30
        echo "gate: FAILED, the testbench does not build (see $work/build.log)"
        exit 1
    fi
    echo "gate: built in $(( $(date +%s) - started )) s, peak memory" \
         "$(awk '/Maximum resident/ { printf "%.1f GB", $NF / 1048576 }' "$work/build.log")"
    echo "$stamp" > "$work/build.stamp"
fi

# Build the case
case_dir=$work/$name
rm -rf "$case_dir"
mkdir -p "$case_dir"
python3 tb/top/make_case.py "tests/cases/top/$name.json" --out "$case_dir" > "$case_dir/make_case.log" 2>&1 ||
    { cat "$case_dir/make_case.log"; echo "gate: FAILED, the case could not be built"; exit 1; }

# Simulate
limit=${TB_TOP_TIMEOUT:-1800}
echo "gate: running $name (limit $limit s)"
started=$(date +%s)
mapfile -t plusargs < "$case_dir/plusargs.txt"
timeout "$limit" "$binary" +script="$case_dir/script.txt" +capture="$case_dir/capture.txt" \
    +events="$case_dir/events.txt" +stimulus="$case_dir/stimulus.bin" +progress_us=20 "${plusargs[@]}" \
    > "$case_dir/sim.log" 2>&1
status=$?
grep -E "^tb_top: (end|cycles|frames|SRAM|ADC|ERROR)" "$case_dir/sim.log" | head -n 20
echo "gate: simulated in $(( $(date +%s) - started )) s"
failed=0
if [ $status -eq 124 ]; then
    echo "gate: simulation timed out after $limit s"
    failed=1
elif [ $status -ne 0 ] || ! grep -q "^tb_top: PASS" "$case_dir/sim.log"; then
    echo "gate: simulation FAILED (exit $status, see $case_dir/sim.log)"
    failed=1
fi
if grep -q "%Warning" "$case_dir/sim.log"; then
    grep "%Warning" "$case_dir/sim.log" | sort | uniq -c | head -n 5
    echo "gate: the simulator warned at run time"
    failed=1
fi

# Check the capture against the requests and the model
if [ -f "$case_dir/capture.txt" ]; then
    python3 tb/top/check_case.py "$case_dir" > "$case_dir/check.log" 2>&1
    check_status=$?
    grep -E "FAIL|ERROR" "$case_dir/check.log" | head -n 20
    tail -n 1 "$case_dir/check.log"
    [ $check_status -eq 0 ] || { echo "gate: capture check FAILED (see $case_dir/check.log)"; failed=1; }
else
    echo "gate: no capture was written"
    failed=1
fi

if [ $failed -ne 0 ]; then
    echo "gate: $name FAILED on the netlist"
    exit 1
fi
echo "gate: $name passed on the netlist"
