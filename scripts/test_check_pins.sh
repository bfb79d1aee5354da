#!/usr/bin/env bash
# Pin check self-test

set -euo pipefail

repository=$(cd "$(dirname "$0")/.." && pwd)
lpf="$repository/constr/corridor.lpf"
work="$repository/build/pins/check_cases"
failures=0

rm -rf "$work"
mkdir -p "$work"

# Extract the top-level ports once
echo "extracting ports of corridor_top"
datdir=$(yosys-config --datdir)
sources=$(grep -v -e '^[[:space:]]*#' -e '^[[:space:]]*$' "$repository/flow/rtl_files.txt" | sed "s|^|$repository/|" | tr '\n' ' ')
yosys -q -p "read_verilog -lib $datdir/ecp5/cells_sim.v; read_slang -v $datdir/ecp5/cells_bb.v -v $repository/flow/ccu2c_bb.v --top corridor_top $sources; hierarchy -top corridor_top; select -module corridor_top; write_json -selected $work/ports.json"

# Accept the real LPF
echo "case corridor.lpf: expect PASS"
if python3 "$repository/scripts/check_pins.py" --ports "$work/ports.json" "$lpf" > "$work/corridor.log" 2>&1; then
    echo "  ok"
else
    echo "  FAILED: the real LPF is rejected"
    cat "$work/corridor.log"
    failures=$((failures + 1))
fi

# Reject every broken variant for its own reason
for case_file in "$repository"/tests/cases/pins/*.sed; do
    name=$(basename "$case_file" .sed)
    expected=$(sed -n 's/^# expect: //p' "$case_file" | head -n 1)
    variant="$work/$name.lpf"
    echo "case $name: expect rejection with \"$expected\""

    if [ -z "$expected" ]; then
        echo "  FAILED: no '# expect:' line"
        failures=$((failures + 1))
        continue
    fi

    sed -f "$case_file" "$lpf" > "$variant"
    if cmp -s "$lpf" "$variant"; then
        echo "  FAILED: the edit does not apply to the current LPF"
        failures=$((failures + 1))
        continue
    fi

    status=0
    python3 "$repository/scripts/check_pins.py" --ports "$work/ports.json" "$variant" > "$work/$name.log" 2>&1 || status=$?
    if [ "$status" -ne 1 ]; then
        echo "  FAILED: exit status $status, expected 1"
        cat "$work/$name.log"
        failures=$((failures + 1))
    elif ! grep -qF -- "$expected" "$work/$name.log"; then
        echo "  FAILED: rejected, but not for the expected reason"
        sed -n '/^FAIL/,$p' "$work/$name.log"
        failures=$((failures + 1))
    else
        echo "  ok"
    fi
done

# Refuse to run without the Trellis database
echo "case missing database: expect exit status 2"
status=0
TRELLIS_DB="$work/no_database" python3 "$repository/scripts/check_pins.py" --ports "$work/ports.json" "$lpf" \
    > "$work/no_database.log" 2>&1 || status=$?
if [ "$status" -eq 2 ] && grep -q "cannot run" "$work/no_database.log"; then
    echo "  ok"
else
    echo "  FAILED: exit status $status"
    cat "$work/no_database.log"
    failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
    echo "test_check_pins: $failures case(s) FAILED"
    exit 1
fi
echo "test_check_pins: all cases passed"
