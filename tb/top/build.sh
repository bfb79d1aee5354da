#!/usr/bin/env bash
# Build the top-level testbench with Verilator

set -uo pipefail
cd "$(dirname "$0")/../.."

variant=${TB_TOP_VARIANT:-sim}
rtl_list=${RTL_LIST:-flow/rtl_files.txt}
work=build/tb-top/$variant
mkdir -p "$work"

# Let one build run at a time in this folder
exec 9> "$work/lock"
flock 9

mapfile -t rtl < <(grep -v -e '^[[:space:]]*#' -e '^[[:space:]]*$' "$rtl_list")
sources=(sim/prims/ecp5_prims.sv "${rtl[@]}" tb/models/adc_lvds_model.sv tb/models/sram_model.sv
         tb/models/rgmii_phy_model.sv tb/top/tb_top.sv)
flags=(--binary --timing --assert -Wall -Wno-fatal --top-module tb_top -j "${TB_TOP_JOBS:-2}" -O2
       -CFLAGS -O2 -CFLAGS -fno-var-tracking-assignments)
if [ "$variant" = coverage ]; then
    flags+=(--coverage-line)
fi
if [ "${TB_TOP_THREADS:-1}" -gt 1 ]; then
    flags+=(--threads "$TB_TOP_THREADS")
fi

# The simulation spends most of its time in Verilator's scheduler, which a
# profile-guided, link-time optimized build runs about 1.8 times as fast. The
# profile comes from one run of a short case on an instrumented build.
training_inputs=()
profile=${TB_TOP_PROFILE:-$([ "$variant" = sim ] && echo 1 || echo 0)}
training=${TB_TOP_TRAINING:-registers}
if [ "$profile" = 1 ]; then
    flags+=(-CFLAGS "-flto=${TB_TOP_JOBS:-2}" -LDFLAGS "-flto=${TB_TOP_JOBS:-2}" -LDFLAGS -O2)
    training_inputs=(tests/cases/top/$training.json tb/top/make_case.py)
fi

# Rebuild only when a source or the options change
# The job counts are left out of the stamp, because they do not change the
# binary, and a build with another TB_TOP_JOBS would be made again.
options=$(echo "${flags[*]}" | sed -E 's/-j [0-9]+//; s/-flto=[0-9]+/-flto/g')
stamp=$(cat "${sources[@]}" flow/lint.vlt tb/top/tb.vlt "$rtl_list" "${training_inputs[@]}" | sha256sum | cut -c1-16)-$(echo "$options" | sha256sum | cut -c1-8)
if [ -x "$work/tb_top" ] && [ "$(cat "$work/stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "build: $variant testbench is up to date"
    exit 0
fi
for file in "${sources[@]}"; do
    [ -f "$file" ] || { echo "build: $file is missing"; exit 1; }
done

# Verilate and compile with extra options
compile() {
    if ! verilator "${flags[@]}" "$@" -Mdir "$work/obj" -o ../tb_top flow/lint.vlt tb/top/tb.vlt "${sources[@]}" \
            >> "$work/build.log" 2>&1; then
        grep -E "%Error|error:" "$work/build.log" | head -n 30
        echo "build: FAILED (see $work/build.log)"
        exit 1
    fi
}

echo "build: verilator on ${#sources[@]} files, variant $variant"
started=$(date +%s)
rm -f "$work/stamp" "$work/build.log"
if [ "$profile" = 1 ]; then
    # Build with profile counters and run the training case
    rm -rf "$work/obj" "$work/training"
    compile -CFLAGS -fprofile-generate -CFLAGS -fprofile-update=single -LDFLAGS -fprofile-generate
    echo "build: instrumented build done after $(( $(date +%s) - started )) s, training on case $training"
    python3 tb/top/make_case.py "tests/cases/top/$training.json" --out "$work/training" > "$work/training.log" 2>&1 ||
        { cat "$work/training.log"; echo "build: FAILED, the training case could not be built"; exit 1; }
    mapfile -t plusargs < "$work/training/plusargs.txt"
    timeout 600 "$work/tb_top" +script="$work/training/script.txt" +capture="$work/training/capture.txt" \
        +events="$work/training/events.txt" +stimulus="$work/training/stimulus.bin" "${plusargs[@]}" \
        >> "$work/training.log" 2>&1
    echo "build: training run ended with exit $? ($(grep -E '^tb_top: (PASS|FAIL)' "$work/training.log" | head -n 1));" \
        "the case itself is checked when it runs"

    # Rebuild every object from the profile
    profiles=$(find "$work/obj" -name '*.gcda' | wc -l)
    if [ "$profiles" -eq 0 ]; then
        echo "build: FAILED, the training run wrote no profile (see $work/training.log)"
        exit 1
    fi
    rm -f "$work/obj"/*.o "$work/obj"/*.a "$work/obj"/*.gch "$work/tb_top"
    compile -CFLAGS -fprofile-use -CFLAGS -fprofile-partial-training -CFLAGS -Wno-missing-profile
    echo "build: optimized with $profiles profiles"
else
    compile
fi
grep -c "%Warning" "$work/build.log" | xargs -I{} echo "build: {} warnings (see $work/build.log)"
echo "$stamp" > "$work/stamp"
echo "build: done in $(( $(date +%s) - started )) s"
