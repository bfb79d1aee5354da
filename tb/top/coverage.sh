#!/usr/bin/env bash
# Line coverage of the RTL over the CI set

set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/tb-top/coverage
target=90
mkdir -p "$work"
rm -f "$work/merged.dat"

# Start from no data, or with COVERAGE_KEEP=1 add the named cases to the data
# files that an earlier run left
if [ "${COVERAGE_KEEP:-0}" = 1 ]; then
    echo "coverage: keeping $(ls "$work"/*.dat 2>/dev/null | wc -l) data files of an earlier run"
else
    rm -f "$work"/*.dat
fi

# Run the cases side by side with the coverage build, keeping each case's
# data file
export TB_TOP_VARIANT=coverage
default_cases=$(sed -n '/^cases=(/,/)/p' tb/top/run_all.sh | tr -d '()' | sed 's/^cases=//')
cases=(${COVERAGE_CASES:-$default_cases})
jobs_max=${COVERAGE_JOBS:-8}
for name in "${cases[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs_max" ]; do
        sleep 2
    done
    echo "coverage: case $name started"
    TB_TOP_EXTRA="+verilator+coverage+file+$work/$name.dat" bash tb/top/run.sh "$name" > "$work/$name.log" 2>&1 &
done
wait
missing=()
for name in "${cases[@]}"; do
    grep -q "^run: $name passed" "$work/$name.log" \
        || echo "coverage: case $name failed, its lines still count (see $work/$name.log)"
    [ -f "$work/$name.dat" ] || { echo "coverage: case $name wrote no coverage data"; missing+=("$name"); }
done
[ ${#missing[@]} -lt ${#cases[@]} ] || { echo "coverage: no case wrote coverage data"; exit 1; }

# Merge, then count the RTL's lines only
# Annotate every file, because verilator_coverage leaves out a file with no
# missed line, and its lines would drop out of the count.
echo "coverage: merging $(ls "$work"/*.dat | wc -l) data files"
verilator_coverage --write "$work/merged.dat" "$work"/*.dat > /dev/null || { echo "coverage: merge failed"; exit 1; }
rm -rf "$work/annotated"
verilator_coverage --annotate "$work/annotated" --annotate-all --annotate-min 1 "$work/merged.dat" > "$work/annotate.log" 2>&1 \
    || { echo "coverage: annotation failed"; exit 1; }
python3 - "$work" "$target" "${RTL_LIST:-flow/rtl_files.txt}" "${missing[*]}" <<'PYTHON'
import pathlib
import re
import sys

work = pathlib.Path(sys.argv[1])
target = float(sys.argv[2])
rtl = {pathlib.Path(line.strip()).name for line in pathlib.Path(sys.argv[3]).read_text().splitlines()
       if line.strip() and not line.startswith("#")}
covered = total = 0
rows = []

# verilator_coverage writes each annotated source under its own name
for path in sorted((work / "annotated").rglob("*.sv")):
    if path.name not in rtl:
        continue
    hit = miss = 0
    for line in path.read_text().splitlines():
        # Annotated lines start with a count, marked with % when below the minimum
        match = re.match(r"^([ %])(\d+)\s", line)
        if match:
            if match.group(1) == "%":
                miss += 1
            else:
                hit += 1
    covered += hit
    total += hit + miss
    rows.append(f"{path.name}: {hit} of {hit + miss}")
if total == 0:
    print("coverage: no RTL lines found in the annotation")
    sys.exit(1)
figure = 100.0 * covered / total
missing = sys.argv[4]
note = f", without {missing}" if missing else ""
(work / "summary.txt").write_text("\n".join(rows) + f"\nRTL line coverage {figure:.1f}% ({covered} of {total}){note}\n")
print(f"coverage: RTL line coverage {figure:.1f}% ({covered} of {total} lines){note}, target {target:.0f}%")
print(f"coverage: figure written to {work / 'summary.txt'}")
sys.exit(0 if figure >= target and not missing else 1)
PYTHON
