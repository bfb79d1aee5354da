#!/usr/bin/env bash
# Flow self-test on the two-clock design

set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/flow/selftest
settings=(RTL_LIST=flow/selftest/rtl_files.txt LPF=flow/selftest/two_clock.lpf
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

# Unhook unused carry outputs, and refuse damaged netlists
synth_json=$build/short/synth/two_clock.json
python3 scripts/unhook_carry_out.py $synth_json --top two_clock --out $build/unhooked.json > $build/unhook.out 2>&1
grep -qE "unhook: [0-9]+ CCU2C, [1-9][0-9]* unused carry outputs unhooked" $build/unhook.out \
    && echo "selftest: the short design's unused carry output was unhooked" \
    || { echo "selftest: no unused carry output unhooked in the short design"; failures=$((failures + 1)); }
expect fail unhook_no_top python3 scripts/unhook_carry_out.py $synth_json --top no_such_module \
    --out $build/unhook_no_top.json
python3 - $synth_json $build/unhook_no_cout.json <<'PYTHON'
import json, sys
design = json.load(open(sys.argv[1]))
for cell in design["modules"]["two_clock"]["cells"].values():
    if cell["type"] == "CCU2C":
        del cell["connections"]["COUT"]
        break
json.dump(design, open(sys.argv[2], "w"))
PYTHON
expect fail unhook_no_cout python3 scripts/unhook_carry_out.py $build/unhook_no_cout.json --top two_clock \
    --out $build/unhook_no_cout_out.json

# Map the short design's placement, and refuse an unplaced netlist
expect pass map_placed python3 scripts/placement_map.py $good/routed.json $build/map_placed.png
expect fail map_unplaced python3 scripts/placement_map.py $synth_json $build/map_unplaced.png

# Run the planted-fault runner on its toy tree
bash flow/selftest/faults_toy.sh || failures=$((failures + 1))

echo "selftest: $failures unexpected results"
[ "$failures" -eq 0 ]
