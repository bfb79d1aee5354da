#!/usr/bin/env bash
# LUT charge self-test

set -euo pipefail

repository=$(cd "$(dirname "$0")/.." && pwd)
work="$repository/build/charge_luts_test"
failures=0

rm -rf "$work"
mkdir -p "$work"

# Synthesize a small unit with an adder and a multiplexer
echo "synthesizing the test unit"
cat > "$work/unit.sv" <<'VERILOG'
module unit (
    input  logic        clk,
    input  logic        load,
    input  logic [15:0] step,
    input  logic [15:0] start,
    input  logic [3:0]  pick,
    input  logic [15:0] word,
    output logic [15:0] total,
    output logic        chosen
);
  always_ff @(posedge clk)
    total <= load ? start : total + step;

  always_ff @(posedge clk)
    chosen <= word[pick];
endmodule
VERILOG
TMPDIR=${TMPDIR:-/tmp} yosys -q -p "read_slang --top unit $work/unit.sv" -p "synth_ecp5 -abc9 -nowidelut -top unit -json $work/unit.json"

# Charge every position of the good netlist to the two registers
echo "case good netlist: expect every position on total or chosen"
if python3 "$repository/scripts/charge_luts.py" "$work/unit.json" --top unit --out "$work/good.md" 2> "$work/good.log"; then
    expected=$(python3 -c "
import json, sys
cells = json.load(open(sys.argv[1]))['modules']['unit']['cells'].values()
print(sum({'LUT4': 1, 'CCU2C': 2}.get(c['type'], 0) for c in cells))" "$work/unit.json")
    charged=$(sed -n 's/^| total | | | | \([0-9]*\) |$/\1/p' "$work/good.md")
    others=$(grep '^| `' "$work/good.md" | grep -c -v -e '^| `total` ' -e '^| `chosen` ' || true)
    if [ "$charged" = "$expected" ] && [ "$others" -eq 0 ] && grep -q '^| `total` ' "$work/good.md"; then
        echo "  ok ($charged positions)"
    else
        echo "  FAILED: charged ${charged:-none} of $expected positions, $others other signals"
        cat "$work/good.md"
        failures=$((failures + 1))
    fi
else
    echo "  FAILED: the good netlist is rejected"
    cat "$work/good.log"
    failures=$((failures + 1))
fi

# Cut one LUT4 off from every signal
python3 - "$work/unit.json" "$work/isolated.json" <<'PYTHON'
import json, sys
design = json.load(open(sys.argv[1]))
for cell in design["modules"]["unit"]["cells"].values():
    if cell["type"] == "LUT4":
        for offset, port in enumerate("ABCDZ"):
            cell["connections"][port] = [10_000_000 + offset]
        break
json.dump(design, open(sys.argv[2], "w"))
PYTHON

# Refuse every bad input
check_refused() {
    local name=$1 expected=$2
    shift 2
    echo "case $name: expect refusal with \"$expected\""
    if python3 "$repository/scripts/charge_luts.py" "$@" > "$work/$name.out" 2> "$work/$name.log"; then
        echo "  FAILED: accepted"
        failures=$((failures + 1))
    elif grep -q "$expected" "$work/$name.log"; then
        echo "  ok"
    else
        echo "  FAILED: refused for another reason"
        cat "$work/$name.log"
        failures=$((failures + 1))
    fi
}

check_refused not_json "cannot read" "$work/unit.sv" --top unit
check_refused no_module "module engine not found" "$work/unit.json" --top engine
check_refused no_cells "no LUT4, CCU2C or DPR16X4" "$work/unit.json" --top unit --prefix missing.
check_refused isolated_cell "reach no RTL signal" "$work/isolated.json" --top unit

if [ "$failures" -ne 0 ]; then
    echo "charge self-test: $failures failed"
    exit 1
fi
echo "charge self-test: passed"
