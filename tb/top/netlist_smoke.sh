#!/usr/bin/env bash
# Reset-and-register smoke test on the synthesized netlist

set -uo pipefail
cd "$(dirname "$0")/../.."

name=${1:-netlist_register}
rtl_list=${RTL_LIST:-flow/rtl_files.txt}
work=build/tb-top/netlist
limit=${TB_TOP_TIMEOUT:-1800}
cells=$(yosys-config --datdir)/ecp5
mkdir -p "$work"
mapfile -t rtl < <(grep -v -e '^[[:space:]]*#' -e '^[[:space:]]*$' "$rtl_list")

# Synthesize as the flow does, then write the gate-level netlist
stamp=$(cat "$rtl_list" "${rtl[@]}" flow/ccu2c_bb.v tb/top/io_blackboxes.v | sha256sum | cut -c1-16)
if [ -f "$work/netlist_raw.v" ] && [ "$(cat "$work/stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "netlist: synthesized netlist is up to date"
else
    echo "netlist: yosys synth_ecp5 on ${#rtl[@]} files"
    started=$(date +%s)
    rm -f "$work/stamp"
    if ! yosys -q -l "$work/synth.log" \
            -p "read_slang -v $cells/cells_bb.v -v flow/ccu2c_bb.v -v tb/top/io_blackboxes.v --top corridor_top ${rtl[*]}" \
            -p "hierarchy -top corridor_top" \
            -p "synth_ecp5 -abc9 -top corridor_top" \
            -p "setattr -unset keep t:CCU2C" -p "opt_clean" \
            -p "write_verilog -noattr $work/netlist_raw.v" > /dev/null 2>&1; then
        tail -n 20 "$work/synth.log"
        echo "netlist: FAILED, synthesis"
        exit 1
    fi
    echo "netlist: synthesized in $(( $(date +%s) - started )) s"
    echo "$stamp" > "$work/stamp"
fi
# Every cell needs a simulation model. The library's own DP16KD is only a
# blackbox and its pad buffers would clash with the primitive models, so only
# its logic cells are taken.
models=("$cells/common_sim.vh" "$cells/ccu2c_sim.vh" "$cells/cells_ff.vh" sim/prims/ecp5_prims.sv tb/top/netlist_cells.v)
python3 tb/top/prune_parameters.py "$work/netlist_raw.v" "$work/netlist.v" "${models[@]}" || {
    echo "netlist: FAILED, the netlist cannot be simulated"; exit 1; }

# Build the case and simulate
case_dir=$work/$name
rm -rf "$case_dir"
mkdir -p "$case_dir"
python3 tb/top/make_case.py "tests/cases/top/$name.json" --out "$case_dir" || { echo "netlist: FAILED, no case"; exit 1; }
echo "netlist: compiling with Icarus"
if ! iverilog -g2012 -DNO_INCLUDES -DYOSYS_CELL_MODELS -o "$work/tb_top.vvp" "${models[@]}" "$work/netlist.v" \
        tb/models/adc_lvds_model.sv tb/models/sram_model.sv tb/models/rgmii_phy_model.sv tb/top/tb_top.sv \
        > "$work/iverilog.log" 2>&1; then
    head -n 20 "$work/iverilog.log"
    echo "netlist: FAILED, the netlist does not compile"
    exit 1
fi
echo "netlist: running $name (limit $limit s)"
started=$(date +%s)
mapfile -t plusargs < "$case_dir/plusargs.txt"
timeout "$limit" vvp -n "$work/tb_top.vvp" +script="$case_dir/script.txt" +capture="$case_dir/capture.txt" \
    +events="$case_dir/events.txt" +stimulus="$case_dir/stimulus.bin" +progress_us=20 "${plusargs[@]}" \
    > "$case_dir/sim.log" 2>&1
status=$?
grep -E "^tb_top: (end|cycles|ERROR)" "$case_dir/sim.log" | head -n 20
echo "netlist: $(( $(date +%s) - started )) s of wall time"
if [ $status -eq 124 ]; then
    echo "netlist: FAILED, timed out after $limit s"
    exit 1
fi
if [ $status -ne 0 ] || ! grep -q "^tb_top: PASS" "$case_dir/sim.log"; then
    echo "netlist: FAILED (exit $status, see $case_dir/sim.log)"
    exit 1
fi
python3 tb/top/check_case.py "$case_dir" > "$case_dir/check.log" 2>&1 || {
    tail -n 20 "$case_dir/check.log"; echo "netlist: FAILED, capture check"; exit 1; }
tail -n 1 "$case_dir/check.log"
echo "netlist: passed"
