#!/usr/bin/env bash
# Flow self-test on the two-clock design

set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/flow/selftest
settings=(RTL_LIST=flow/selftest/rtl_files.txt LPF=flow/selftest/two_clock.lpf FLOORPLAN=
          PNR_CLOCKS="clk_pool=125 clk_ctl=62.5 adc_clk=100" PNR_THREADS=2)
failures=0

# Report a case that must pass or must fail
expect() {
    local want=$1 name=$2
    shift 2
    if "$@" > "$build/$name.out" 2>&1; then got=pass; else got=fail; fi
    if [ "$got" = "$want" ]; then
        echo "selftest: $name: ${got}ed as expected"
    else
        echo "selftest: $name: expected $want, got $got (see $build/$name.out)"
        failures=$((failures + 1))
    fi
}

mkdir -p "$build"

# Run the good design through the whole flow
echo "selftest: short crossing design"
expect pass flow_short make --no-print-directory pnr TOP=two_clock BUILD=$build/short "${settings[@]}"

# Lengthen one ctl to pool path beyond the crossing budget
echo "selftest: long crossing design"
expect fail flow_long make --no-print-directory pnr TOP=two_clock_long SYNTH_FLAGS="-abc9 -nodsp" \
    BUILD=$build/long "${settings[@]}"
grep -qE "clk_ctl -> (core\.)?clk_pool reaches" $build/long/pnr/seed1/crossings.md \
    && echo "selftest: long crossing design failed on the crossing check" \
    || { echo "selftest: long crossing design did not fail on the crossing check"; failures=$((failures + 1)); }

# Feed the checkers damaged reports
good=$build/short/pnr/seed1
head -c 4000 $good/report.json > $build/truncated.json
head -n 100 $good/pnr.log > $build/truncated.log
python3 - $good/report.json $build <<'PYTHON'
import json, sys
report = json.load(open(sys.argv[1]))
for net in report["detailed_net_timings"]:
    for endpoint in net["endpoints"]:
        if net["event"] == endpoint["event"] and net["event"] != "<async>":
            endpoint["delay"][0] = 0.05
json.dump(report, open(f"{sys.argv[2]}/early_arrival.json", "w"))
report = json.load(open(sys.argv[1]))
for net in report["detailed_net_timings"]:
    for endpoint in net["endpoints"]:
        if "toggle_at_pool" in endpoint["cell"]:
            endpoint["delay"][0] = 0.2
json.dump(report, open(f"{sys.argv[2]}/early_toggle.json", "w"))
report = json.load(open(sys.argv[1]))
for path in report["critical_paths"]:
    if "clk_ctl" in path["from"] and "clk_pool" in path["to"]:
        path["to"] = path["to"].replace("posedge", "negedge")
        path["path"][-1]["delay"] += 5.0 - sum(step["delay"] for step in path["path"])
json.dump(report, open(f"{sys.argv[2]}/falling_capture.json", "w"))
report = json.load(open(sys.argv[1]))
del report["detailed_net_timings"]
json.dump(report, open(f"{sys.argv[2]}/no_detail.json", "w"))
PYTHON

expect fail report_truncated python3 scripts/pnr_report.py --report $build/truncated.json --log $good/pnr.log
expect fail report_log_truncated python3 scripts/pnr_report.py --report $good/report.json --log $build/truncated.log
expect fail report_hold python3 scripts/pnr_report.py --report $build/early_arrival.json --log $good/pnr.log
expect fail report_no_detail python3 scripts/pnr_report.py --report $build/no_detail.json --log $good/pnr.log
expect fail report_wrong_target python3 scripts/pnr_report.py --report $good/report.json --log $good/pnr.log \
    --clock clk_pool=125 --clock clk_ctl=70
expect fail report_missing_clock python3 scripts/pnr_report.py --report $good/report.json --log $good/pnr.log \
    --clock rgmii_rxc=125
grep -v "routing clock net .*clk_ctl" $good/pnr.log > $build/ctl_off_global.log
expect fail report_clock_off_global python3 scripts/pnr_report.py --report $good/report.json \
    --log $build/ctl_off_global.log --clock clk_pool=125 --clock clk_ctl=62.5
expect fail crossings_truncated python3 scripts/check_crossings.py --report $build/truncated.json \
    --log $good/pnr.log --sync-pair clk_pool:clk_ctl
expect fail crossings_missing_pair python3 scripts/check_crossings.py --report $good/report.json \
    --log $good/pnr.log --sync-pair clk_pool:rgmii_rxc
sed -E 's/(Max delay posedge \$glbnet\$clk_ctl +-> )posedge( \$glbnet\$clk_pool *: )[0-9.]+ ns/\1negedge\25.00 ns/' \
    $good/pnr.log > $build/falling_capture.log
expect fail crossings_falling_capture python3 scripts/check_crossings.py --report $build/falling_capture.json \
    --log $build/falling_capture.log --sync-pair clk_pool:clk_ctl
grep -q "clk_ctl -> clk_pool reaches 5.00 ns" $build/crossings_falling_capture.out \
    && echo "selftest: a 5 ns falling-edge capture failed on the half-period limit" \
    || { echo "selftest: a 5 ns falling-edge capture did not fail on the half-period limit"; failures=$((failures + 1)); }
expect fail crossings_early_toggle python3 scripts/check_crossings.py --report $build/early_toggle.json \
    --log $good/pnr.log --sync-pair clk_pool:clk_ctl
expect fail crossings_no_sampler python3 scripts/check_crossings.py --report $good/report.json \
    --log $good/pnr.log --sync-pair clk_pool:clk_ctl --aligned-capture no_such_sampler
expect fail crossings_async_bound python3 scripts/check_crossings.py --report $good/report.json \
    --log $good/pnr.log --sync-pair clk_pool:clk_ctl --async-bound 0.5

# Route a placement in a second run, which loses the targets of the global
# clock nets, and have the summary refuse the default target
echo "selftest: resumed route"
resumed=$build/resumed
mkdir -p $resumed
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $build/short/netlist/two_clock.json \
    --lpf flow/selftest/two_clock.lpf --no-route --write $resumed/placed.json --log $resumed/place.log -q \
    > $build/resumed_place.out 2>&1 || echo "selftest: placement for the resumed route failed"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $resumed/placed.json --lpf flow/selftest/two_clock.lpf \
    --no-pack --no-place --report $resumed/report.json --detailed-timing-report --log $resumed/route.log -q \
    > $build/resumed_route.out 2>&1 || true
expect fail report_resumed_default_target python3 scripts/pnr_report.py --report $resumed/report.json \
    --log $resumed/route.log
grep -q "is timed against a default target" $build/report_resumed_default_target.out \
    && echo "selftest: the resumed route failed on its default target" \
    || { echo "selftest: the resumed route did not fail on its default target"; failures=$((failures + 1)); }

# Keep nextpnr's exit status when it stops on a missed clock
echo "selftest: out-of-context clocks"
expect pass ooc_two_clocks make --no-print-directory pnr-ooc UNIT=async_fifo CLOCKS="wr_clk=167 rd_clk=83" \
    BUILD=$build/ooc_good
expect fail ooc_missed_clock make --no-print-directory pnr-ooc UNIT=async_fifo CLOCKS="wr_clk=400 rd_clk=400" \
    BUILD=$build/ooc_missed
grep -q "nextpnr exited with status 1" $build/ooc_missed_clock.out \
    && echo "selftest: the missed clock failed on nextpnr's exit status" \
    || { echo "selftest: the missed clock did not fail on nextpnr's exit status"; failures=$((failures + 1)); }
expect fail ooc_clock_without_target make --no-print-directory pnr-ooc UNIT=async_fifo CLOCKS="wr_clk=167" \
    BUILD=$build/ooc_untargeted
expect fail ooc_unknown_clock make --no-print-directory pnr-ooc UNIT=async_fifo CLOCKS="no_such_clock=100" FREQ=100 \
    BUILD=$build/ooc_unknown

# Put a pool and an ADC multiplier into one DSP block, which nextpnr then
# times on one clock, and into two blocks, which it times correctly
echo "selftest: multipliers of two clocks"
dsp_settings=(TOP=dsp_clocks RTL_LIST=flow/selftest/dsp_rtl_files.txt LPF=flow/selftest/two_clock.lpf FLOORPLAN=
              PRE_PLACE=flow/selftest/dsp_sites.py PNR_CLOCKS="clk_pool=125 adc_clk=100" SYNC_PAIR= PNR_THREADS=2)
DSP_SITES="pool_multiplier.block=X13/Y10/MULT18_0 adc_multiplier.block=X18/Y10/MULT18_5" \
    expect fail dsp_shared_block make --no-print-directory pnr "${dsp_settings[@]}" BUILD=$build/dsp_shared
grep -q "adc_multiplier.block.A[0-9]* captures on clk_pool in the report and on adc_clk in the netlist" \
        $build/dsp_shared/pnr/seed1/crossings.md \
    && grep -q "DSP block X13/Y10 holds adc_multiplier.block on adc_clk, pool_multiplier.block on clk_pool" \
        $build/dsp_shared/pnr/seed1/crossings.md \
    && echo "selftest: the shared DSP block failed on the netlist clock check" \
    || { echo "selftest: the shared DSP block did not fail on the netlist clock check"; failures=$((failures + 1)); }
DSP_SITES="pool_multiplier.block=X49/Y10/MULT18_0 adc_multiplier.block=X18/Y10/MULT18_5" \
    expect pass dsp_split_blocks make --no-print-directory pnr "${dsp_settings[@]}" BUILD=$build/dsp_split
grep -q "were compared with the netlist: 0 differ. 0 DSP blocks" $build/dsp_split/pnr/seed1/crossings.md \
    && echo "selftest: multipliers in two DSP blocks kept their own clocks" \
    || { echo "selftest: multipliers in two DSP blocks were timed on another clock"; failures=$((failures + 1)); }

# Check floorplans of the multiplier design, apply the good one and refuse
# unmatched prefixes, overfilled regions, shared DSP blocks and loose multipliers
echo "selftest: floorplan cases"
dsp_netlist=$build/dsp_split/netlist/dsp_clocks.json
for case in good unmatched overfilled shared_block two_clocks unconstrained; do
    want=fail
    [ "$case" = good ] && want=pass
    FLOORPLAN_CASE=$case FLOORPLAN_TABLE=flow/selftest/floorplan_small.py FLOORPLAN_CHECK_ONLY=1 \
        expect $want floorplan_$case nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $dsp_netlist \
        --lpf flow/selftest/two_clock.lpf --run scripts/floorplan.py --log $build/floorplan_$case.log -q
done
FLOORPLAN_CASE=good expect pass floorplan_applied make --no-print-directory pnr "${dsp_settings[@]}" FLOORPLAN_MODE=regions \
    FLOORPLAN=scripts/floorplan.py FLOORPLAN_TABLE=flow/selftest/floorplan_small.py PRE_PLACE= \
    BUILD=$build/dsp_floorplan
placed=$build/dsp_floorplan/pnr/seed1
grep -q "floorplan: [1-9][0-9]* cells in 2 regions, 0 outside their region" $build/floorplan_applied.out \
    && echo "selftest: the placed design kept every cell in its region" \
    || { echo "selftest: the placed design left its regions"; failures=$((failures + 1)); }
python3 - $placed/routed.json $placed/floorplan.json $build/floorplan_moved.json <<'PYTHON'
import json, sys
design = json.load(open(sys.argv[1]))
plan = json.load(open(sys.argv[2]))
cells = next(iter(design["modules"].values()))["cells"]
name = next(name for name, region in plan["cells"].items() if cells[name]["type"] == "TRELLIS_FF")
cells[name]["attributes"]["NEXTPNR_BEL"] = "X100/Y80/" + cells[name]["attributes"]["NEXTPNR_BEL"].split("/")[2]
json.dump(design, open(sys.argv[3], "w"))
PYTHON
expect fail floorplan_moved_cell python3 scripts/floorplan.py --verify $build/floorplan_moved.json --top dsp_clocks \
    --assignment $placed/floorplan.json

# Trim carry chain ends, prove the rewrite, and refuse damaged netlists
synth_json=$build/short/synth/two_clock.json
python3 scripts/carry_chain_ends.py $synth_json --top two_clock --out $build/trimmed.json > $build/carry.out 2>&1
grep -qE "carry: [0-9]+ CCU2C, [1-9][0-9]* unused carry outputs unhooked" $build/carry.out \
    && echo "selftest: the short design's unused carry output was unhooked" \
    || { echo "selftest: no unused carry output unhooked in the short design"; failures=$((failures + 1)); }
expect fail carry_no_top python3 scripts/carry_chain_ends.py $synth_json --top no_such_module \
    --out $build/carry_no_top.json
python3 - $synth_json $build/carry_no_cout.json <<'PYTHON'
import json, sys
design = json.load(open(sys.argv[1]))
for cell in design["modules"]["two_clock"]["cells"].values():
    if cell["type"] == "CCU2C":
        del cell["connections"]["COUT"]
        break
json.dump(design, open(sys.argv[2], "w"))
PYTHON
expect fail carry_no_cout python3 scripts/carry_chain_ends.py $build/carry_no_cout.json --top two_clock \
    --out $build/carry_no_cout_out.json

# Absorb constant carry inputs of adders, subtractors and counters
echo "selftest: carry chain cases"
yosys -q -l $build/carry_cases.log -p "read_slang tests/cases/flow/carry_ends.sv --top carry_ends" \
    -p "synth_ecp5 -abc9 -nowidelut -top carry_ends -json $build/carry_cases.json"
python3 scripts/carry_chain_ends.py $build/carry_cases.json --top carry_ends --out $build/carry_trimmed.json \
    > $build/carry_cases.out 2>&1
grep -qE "[1-9][0-9]* constant carry inputs absorbed with [1-9][0-9]* sum LUT4" $build/carry_cases.out \
    && echo "selftest: constant carry inputs were absorbed in the carry cases" \
    || { echo "selftest: no constant carry input absorbed in the carry cases"; failures=$((failures + 1)); }
expect pass carry_equiv python3 scripts/netlist_equiv.py $build/carry_cases.json $build/carry_trimmed.json \
    --top carry_ends --log $build/carry_equiv.log
expect pass carry_equiv_local python3 scripts/netlist_local_proof.py $build/carry_cases.json $build/carry_trimmed.json --top carry_ends
expect pass carry_equiv_short python3 scripts/netlist_equiv.py $synth_json $build/trimmed.json \
    --top two_clock --log $build/carry_equiv_short.log
expect pass carry_equiv_short_local python3 scripts/netlist_local_proof.py $synth_json $build/trimmed.json --top two_clock

# Break one carry generator and one sum, which the proof must catch
python3 - $build/carry_trimmed.json $build/carry_bad_generator.json $build/carry_bad_sum.json <<'PYTHON'
import json, sys
for target, path in (("CCU2C", sys.argv[2]), ("LUT4", sys.argv[3])):
    design = json.load(open(sys.argv[1]))
    for name, cell in design["modules"]["carry_ends"]["cells"].items():
        if target == "CCU2C" and cell["type"] == "CCU2C" and cell["connections"]["CIN"] == ["x"]:
            cell["parameters"]["INIT0"] = "0" * 16
            break
        if target == "LUT4" and name.endswith("$carry_in_sum"):
            init = cell["parameters"]["INIT"]
            cell["parameters"]["INIT"] = "".join("1" if bit == "0" else "0" for bit in init)
            break
    json.dump(design, open(path, "w"))
PYTHON
expect fail carry_bad_generator python3 scripts/netlist_equiv.py $build/carry_cases.json \
    $build/carry_bad_generator.json --top carry_ends --log $build/carry_bad_generator.log
expect fail carry_bad_generator_local python3 scripts/netlist_local_proof.py $build/carry_cases.json $build/carry_bad_generator.json --top carry_ends
expect fail carry_bad_sum python3 scripts/netlist_equiv.py $build/carry_cases.json $build/carry_bad_sum.json \
    --top carry_ends --log $build/carry_bad_sum.log
expect fail carry_bad_sum_local python3 scripts/netlist_local_proof.py $build/carry_cases.json $build/carry_bad_sum.json --top carry_ends

# Give routed constant pins local drivers, prove the rewrite and pack it
echo "selftest: local constant cases"
yosys -q -l $build/constants_cases.log -p "read_verilog -lib +/ecp5/cells_sim.v" \
    -p "read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v tests/cases/flow/local_constants.sv \
        rtl/common/registered_multiplier.sv --top local_constants" \
    -p "synth_ecp5 -abc9 -nowidelut -top local_constants -json $build/constants_cases.json"
expect pass constants_rewrite python3 scripts/local_constants.py $build/constants_cases.json \
    --top local_constants --out $build/constants_local.json
grep -qE "MULT18X18D [1-9][0-9]* pins .* TRELLIS_DPR16X4 [1-9][0-9]* pins .* TRELLIS_FF [1-9][0-9]* pins" \
        $build/constants_rewrite.out \
    && echo "selftest: multiplier, distributed RAM and FF constants were given local drivers" \
    || { echo "selftest: a constant case was not given a local driver"; failures=$((failures + 1)); }
expect pass constants_equiv python3 scripts/netlist_equiv.py $build/constants_cases.json \
    $build/constants_local.json --top local_constants --log $build/constants_equiv.log
expect pass constants_equiv_local python3 scripts/netlist_local_proof.py $build/constants_cases.json $build/constants_local.json --top local_constants
for netlist in cases local; do
    expect pass constants_pack_$netlist nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
        --json $build/constants_$netlist.json --pack-only --write $build/constants_packed_$netlist.json \
        --log $build/constants_pack_$netlist.log -q
done
expect fail constants_sinks_cases python3 scripts/constant_sinks.py $build/constants_packed_cases.json --limit 0
expect pass constants_sinks_local python3 scripts/constant_sinks.py $build/constants_packed_local.json --limit 0

# Drive the delay line's write enable and the multipliers' high pins low, which the proof must catch
python3 - $build/constants_local.json $build/constants_bad_enable.json $build/constants_bad_multiplier.json <<'PYTHON'
import json, sys
for target, path in (("TRELLIS_DPR16X4", sys.argv[2]), ("MULT18X18D", sys.argv[3])):
    design = json.load(open(sys.argv[1]))
    cells = design["modules"]["local_constants"]["cells"]
    readers = {bit: cell["type"] for cell in cells.values() for bits in cell["connections"].values()
               for bit in bits if isinstance(bit, int) and cell["type"] != "LUT4"}
    for name, cell in cells.items():
        if name.endswith("$local_one") and readers.get(cell["connections"]["Z"][0]) == target:
            cell["parameters"]["INIT"] = "0" * 16
            break
    json.dump(design, open(path, "w"))
PYTHON
expect fail constants_bad_enable python3 scripts/netlist_equiv.py $build/constants_cases.json \
    $build/constants_bad_enable.json --top local_constants --log $build/constants_bad_enable.log
expect fail constants_bad_enable_local python3 scripts/netlist_local_proof.py $build/constants_cases.json $build/constants_bad_enable.json --top local_constants
expect fail constants_bad_multiplier python3 scripts/netlist_equiv.py $build/constants_cases.json \
    $build/constants_bad_multiplier.json --top local_constants --log $build/constants_bad_multiplier.log
expect fail constants_bad_multiplier_local python3 scripts/netlist_local_proof.py $build/constants_cases.json $build/constants_bad_multiplier.json --top local_constants

# Prove a rewrite behind two tristate pads, and catch a wrong enable on each
yosys -q -l $build/tristate.log -p "read_verilog -lib +/ecp5/cells_sim.v" \
    -p "read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v tests/cases/flow/tristate_pad.sv --top tristate_pad" \
    -p "synth_ecp5 -abc9 -nowidelut -top tristate_pad -json $build/tristate.json"
expect pass tristate_rewrite python3 scripts/local_constants.py $build/tristate.json --top tristate_pad \
    --out $build/tristate_local.json
expect pass tristate_equiv python3 scripts/netlist_equiv.py $build/tristate.json $build/tristate_local.json \
    --top tristate_pad --log $build/tristate_equiv.log
expect pass tristate_equiv_local python3 scripts/netlist_local_proof.py $build/tristate.json $build/tristate_local.json --top tristate_pad
python3 - $build/tristate_local.json $build/tristate_bad <<'PYTHON'
import json, sys
for value, kind in (("1", "buffer"), ("0", "cell")):
    design = json.load(open(sys.argv[1]))
    for name, cell in design["modules"]["tristate_pad"]["cells"].items():
        if name.endswith("$local_one" if value == "1" else "$local_zero"):
            cell["parameters"]["INIT"] = ("0" if value == "1" else "1") * 16
    json.dump(design, open(f"{sys.argv[2]}_{kind}.json", "w"))
PYTHON
for kind in buffer cell; do
    expect fail tristate_bad_$kind python3 scripts/netlist_equiv.py $build/tristate.json \
        $build/tristate_bad_$kind.json --top tristate_pad --log $build/tristate_bad_$kind.log
    expect fail tristate_bad_${kind}_local python3 scripts/netlist_local_proof.py $build/tristate.json $build/tristate_bad_$kind.json --top tristate_pad
done

# Cut out cells without a model, so that logic in front of them is compared
echo "selftest: black box input cases"
yosys -q -l $build/black_box.log -p "read_verilog -lib +/ecp5/cells_bb.v" \
    -p "read_slang tests/cases/flow/black_box_inputs.sv --top black_box_inputs" \
    -p "synth_ecp5 -abc9 -nowidelut -top black_box_inputs -json $build/black_box.json"
python3 scripts/carry_chain_ends.py $build/black_box.json --top black_box_inputs --out $build/black_box_trimmed.json \
    > $build/black_box_trimmed.out 2>&1
expect pass black_box_equiv python3 scripts/netlist_equiv.py $build/black_box.json $build/black_box_trimmed.json \
    --top black_box_inputs --log $build/black_box_equiv.log
expect pass black_box_equiv_local python3 scripts/netlist_local_proof.py $build/black_box.json $build/black_box_trimmed.json --top black_box_inputs
grep -qE "equiv: gate .* [1-9][0-9]* cells without a model cut out" $build/black_box_equiv.out \
    && echo "selftest: the multiplier and the global buffer were cut out" \
    || { echo "selftest: no cell was cut out of the black box case"; failures=$((failures + 1)); }

# Change the LUT in front of one multiplier input and one global buffer input
python3 - $build/black_box_trimmed.json $build/black_box_bad_mult.json $build/black_box_bad_dcca.json <<'PYTHON'
import json, sys
for target, path in (("MULT18X18D", sys.argv[2]), ("DCCA", sys.argv[3])):
    design = json.load(open(sys.argv[1]))
    module = design["modules"]["black_box_inputs"]
    inputs = {bit for cell in module["cells"].values() if cell["type"] == target
              for port, bits in cell["connections"].items() if cell["port_directions"][port] == "input"
              for bit in bits if isinstance(bit, int)}
    lut = next(cell for cell in module["cells"].values()
               if cell["type"] == "LUT4" and cell["connections"]["Z"][0] in inputs)
    lut["parameters"]["INIT"] = "".join("1" if bit == "0" else "0" for bit in lut["parameters"]["INIT"])
    json.dump(design, open(path, "w"))
PYTHON
expect fail black_box_bad_mult python3 scripts/netlist_equiv.py $build/black_box.json $build/black_box_bad_mult.json \
    --top black_box_inputs --log $build/black_box_bad_mult.log
expect fail black_box_bad_mult_local python3 scripts/netlist_local_proof.py $build/black_box.json $build/black_box_bad_mult.json --top black_box_inputs
expect fail black_box_bad_dcca python3 scripts/netlist_equiv.py $build/black_box.json $build/black_box_bad_dcca.json \
    --top black_box_inputs --log $build/black_box_bad_dcca.log
expect fail black_box_bad_dcca_local python3 scripts/netlist_local_proof.py $build/black_box.json $build/black_box_bad_dcca.json --top black_box_inputs

# Move a global buffer's logic sinks to its input, and refuse a gated buffer
echo "selftest: global buffer sink cases"
yosys -q -l $build/global_sinks.log -p "read_verilog -lib +/ecp5/cells_bb.v" \
    -p "read_slang tests/cases/flow/global_sinks.sv --top global_sinks" \
    -p "synth_ecp5 -abc9 -nowidelut -top global_sinks -json $build/global_sinks.json"
expect pass global_sinks python3 scripts/global_fabric_sinks.py $build/global_sinks.json --top global_sinks \
    --out $build/global_sinks_moved.json
grep -qE "global sinks: 1 DCCA, [1-9][0-9]* control pins kept on the global, [1-9][0-9]* other sinks moved" \
    $build/global_sinks.out \
    && echo "selftest: the logic sinks of the global buffer were moved" \
    || { echo "selftest: no logic sink of the global buffer was moved"; failures=$((failures + 1)); }
expect pass global_sinks_equiv python3 scripts/netlist_equiv.py $build/global_sinks.json \
    $build/global_sinks_moved.json --top global_sinks --log $build/global_sinks_equiv.log
expect pass global_sinks_equiv_local python3 scripts/netlist_local_proof.py $build/global_sinks.json $build/global_sinks_moved.json --top global_sinks
expect fail global_sinks_gated python3 scripts/global_fabric_sinks.py $build/black_box.json \
    --top black_box_inputs --out $build/global_sinks_gated.json

# Feed one moved sink from the unregistered clear, which the proof must catch
python3 - $build/global_sinks_moved.json $build/global_sinks_bad.json <<'PYTHON'
import json, sys
design = json.load(open(sys.argv[1]))
module = design["modules"]["global_sinks"]
buffer = next(cell for cell in module["cells"].values() if cell["type"] == "DCCA")
source = buffer["connections"]["CLKI"][0]
clear = module["ports"]["clear"]["bits"][0]
sink = next(cell for cell in module["cells"].values() if cell["type"] == "LUT4"
            and source in [bit for bits in cell["connections"].values() for bit in bits])
for port, bits in sink["connections"].items():
    sink["connections"][port] = [clear if bit == source else bit for bit in bits]
json.dump(design, open(sys.argv[2], "w"))
PYTHON
expect fail global_sinks_bad python3 scripts/netlist_equiv.py $build/global_sinks.json \
    $build/global_sinks_bad.json --top global_sinks --log $build/global_sinks_bad.log
expect fail global_sinks_bad_local python3 scripts/netlist_local_proof.py $build/global_sinks.json $build/global_sinks_bad.json --top global_sinks

# Rename the outputs, which leaves the proof nothing to compare them with
python3 - $build/global_sinks_moved.json $build/global_sinks_renamed.json <<'PYTHON'
import json, sys
design = json.load(open(sys.argv[1]))
module = design["modules"]["global_sinks"]
module["ports"] = {(f"{name}_renamed" if port["direction"] == "output" else name): port
                   for name, port in module["ports"].items()}
module["netnames"] = {(f"{name}_renamed" if name in ("total", "masked") else name): net
                      for name, net in module["netnames"].items()}
json.dump(design, open(sys.argv[2], "w"))
PYTHON
expect fail global_sinks_renamed python3 scripts/netlist_equiv.py $build/global_sinks.json \
    $build/global_sinks_renamed.json --top global_sinks --log $build/global_sinks_renamed.log
expect fail global_sinks_renamed_local python3 scripts/netlist_local_proof.py $build/global_sinks.json $build/global_sinks_renamed.json --top global_sinks

# Map the short design's placement, and refuse an unplaced netlist
expect pass map_placed python3 scripts/placement_map.py $good/routed.json $build/map_placed.png
expect fail map_unplaced python3 scripts/placement_map.py $synth_json $build/map_unplaced.png

# Draw a congestion map, and refuse a table of nets
expect pass congestion_map python3 scripts/congestion_map.py tests/cases/flow/congestion_small.csv \
    $build/congestion_small.png
grep -q "11 overused wire-tiles, peak 5" $build/congestion_map.out \
    && echo "selftest: the congestion map counted the small table" \
    || { echo "selftest: the congestion map miscounted the small table"; failures=$((failures + 1)); }
expect fail congestion_by_net python3 scripts/congestion_map.py tests/cases/flow/congestion_by_net.csv \
    $build/congestion_by_net.png

# Run the planted-fault runner on its toy tree
bash flow/selftest/faults_toy.sh || failures=$((failures + 1))

echo "selftest: $failures unexpected results"
[ "$failures" -eq 0 ]
