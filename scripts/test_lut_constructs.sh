#!/usr/bin/env bash
# Construct charge self-test

set -uo pipefail

repository=$(cd "$(dirname "$0")/.." && pwd)
script="$repository/scripts/lut_constructs.py"
design="$repository/tests/cases/lut_constructs/tally.sv"
work="$repository/build/lut_constructs"
failures=0

rm -rf "$work"
mkdir -p "$work"
export TMPDIR=/tmp

# Synthesize the test design with and without wide-function muxes
echo "synthesizing tally"
datdir=$(yosys-config --datdir)
for flags in "-abc9 -nowidelut:narrow" "-abc9:wide"; do
    if ! yosys -q -p "read_slang -v $datdir/ecp5/cells_bb.v --top tally $design" \
               -p "synth_ecp5 ${flags%%:*} -top tally -json $work/${flags##*:}.json" > "$work/${flags##*:}.log" 2>&1; then
        echo "  FAILED: yosys on tally (${flags%%:*})"
        exit 1
    fi
done

# Charge the counter's carry chain and the word select to their registers
echo "case tally: expect count and chosen to hold every position"
if python3 "$script" "$work/narrow.json" --top tally --unit all > "$work/narrow.md" 2> "$work/narrow.err"; then
    total=$(sed -n 's/^## all: \([0-9,]*\) positions charged.*/\1/p' "$work/narrow.md")
    count=$(sed -n 's/^| count | \([0-9,]*\) |$/\1/p' "$work/narrow.md")
    chosen=$(sed -n 's/^| chosen | \([0-9,]*\) |$/\1/p' "$work/narrow.md")
    expected=$(python3 -c "
import json, sys
cells = json.load(open(sys.argv[1]))['modules']['tally']['cells'].values()
print(sum({'LUT4': 1, 'CCU2C': 2, 'TRELLIS_DPR16X4': 6}.get(cell['type'], 0) for cell in cells))" "$work/narrow.json")
    echo "  $total positions charged of $expected, count ${count:-none}, chosen ${chosen:-none}"
    if [ -z "$total" ] || [ -z "$count" ] || [ -z "$chosen" ] || [ "${total//,/}" != "$expected" ] \
       || [ $(( ${count//,/} + ${chosen//,/} )) -ne "$expected" ] || [ "${count//,/}" -lt 16 ] \
       || [ "${chosen//,/}" -lt 8 ]; then
        echo "  FAILED: the charge does not match the design"
        cat "$work/narrow.md"
        failures=$((failures + 1))
    else
        echo "  ok"
    fi
else
    echo "  FAILED: the script refused the test netlist"
    cat "$work/narrow.err"
    failures=$((failures + 1))
fi

# Refuse every bad input with its own message
head -c 400 "$work/narrow.json" > "$work/truncated.json"
while IFS='|' read -r name expected arguments; do
    echo "case $name: expect rejection with \"$expected\""
    # shellcheck disable=SC2086
    if python3 "$script" $arguments > "$work/$name.out" 2> "$work/$name.err"; then
        echo "  FAILED: accepted"
        failures=$((failures + 1))
    elif ! grep -q "$expected" "$work/$name.err"; then
        echo "  FAILED: rejected for another reason"
        cat "$work/$name.err"
        failures=$((failures + 1))
    else
        echo "  ok"
    fi
done <<CASES
missing_module|module corridor_top not found|$work/narrow.json --top corridor_top --unit all
missing_unit|no LUT4, CCU2C or DPR16X4 cells under sched|$work/narrow.json --top tally --unit sched
missing_net|no net starts with nothing_here|$work/narrow.json --top tally --unit all --nets nothing_here
truncated|cannot read|$work/truncated.json --top tally --unit all
wide_muxes|PFUMX or L6MUX21 cells|$work/wide.json --top tally --unit all
CASES

if [ "$failures" -ne 0 ]; then
    echo "construct charge test: $failures FAILED"
    exit 1
fi
echo "construct charge test: all passed"
