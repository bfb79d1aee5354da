#!/usr/bin/env bash
# Lockstep run of a unit against a reference commit

set -uo pipefail

usage() {
  echo "usage: tb/lockstep/run.sh sched|loop <reference-commit> [--root <tree>] [--seeds \"1 2 3\"] [--cycles <n>]"
  echo "       [--no-unit-bench] [--no-random] [--commands-in-search] [--jobs <n>] [--work-name <folder>]"
  exit 2
}

[ $# -ge 2 ] || usage
unit=$1
reference=$2
shift 2

here=$(cd "$(dirname "$0")" && pwd)
bench_root=$(cd "$here/../.." && pwd)
root=$bench_root
seeds="1 2 3"
cycles=""
unit_bench=1
random_bench=1
random_options=""
jobs=3
work_name=""
while [ $# -gt 0 ]; do
  case "$1" in
    --root) root=$(cd "$2" && pwd); shift 2 ;;
    --seeds) seeds=$2; shift 2 ;;
    --cycles) cycles=$2; shift 2 ;;
    --no-unit-bench) unit_bench=0; shift ;;
    --no-random) random_bench=0; shift ;;
    --commands-in-search) random_options="+commands_in_search"; shift ;;
    --jobs) jobs=$2; shift 2 ;;
    --work-name) work_name=$2; shift 2 ;;
    *) usage ;;
  esac
done

# Units: top module, own files, shared files and benches
case "$unit" in
  sched)
    top=scheduler
    own=("rtl/sched/*.sv")
    shared=(rtl/common/corridor_pkg.sv rtl/loop/loop_pkg.sv rtl/regs/register_pkg.sv rtl/common/sync_bit.sv
            rtl/common/pool_phase.sv rtl/common/ctl_to_pool.sv rtl/common/pool_to_ctl.sv
            rtl/common/simple_dual_port_ram.sv)
    unit_top=tb_sched
    unit_sources=("$here/../unit/sched/tb_sched.sv")
    random_top=random_sched
    cycles=${cycles:-20000000}
    activity='^random sched: done, .*, [1-9][0-9]* write-backs, [1-9][0-9]* records'
    ;;
  loop)
    top=loop_processor
    own=("rtl/loop/*.sv")
    shared=(rtl/common/corridor_pkg.sv rtl/common/simple_dual_port_ram.sv rtl/common/registered_multiplier.sv)
    unit_top=tb_loop_processor
    unit_sources=("$here/../unit/loop/tb_loop_processor.sv")
    random_top=random_loop
    cycles=${cycles:-20000000}
    activity='^random loop: done, .*, [1-9][0-9]* measurement words, [1-9][0-9]* telemetry words'
    ;;
  *) usage ;;
esac
[ -z "$random_options" ] || [ "$unit" = sched ] || usage

work="$bench_root/build/lockstep/${work_name:-$unit}"
rm -rf "$work"
mkdir -p "$work"
echo "lockstep: $unit, changed tree $root, reference $reference, work folder $work"

for tool in git yosys verilator python3; do
  command -v "$tool" >/dev/null || { echo "lockstep: $tool not found"; echo "0 passed, 1 failed"; exit 1; }
done

# Export and rename the reference, check the ports, write the checker
# The reference is read from the changed tree's repository, or from this
# one where the changed tree is a plain copy.
repo=$root
git -C "$root" rev-parse --git-dir > /dev/null 2>&1 || repo=$bench_root
masks="$here/$unit.masks"
if ! python3 "$here/make_lockstep.py" --root "$root" --repo "$repo" --reference "$reference" --top "$top" \
    --unit "${own[@]}" --shared "${shared[@]}" --masks "$masks" --out "$work/pair"; then
  echo "lockstep: no lockstep pair for $unit, FAILED"
  echo "0 passed, 1 failed"
  exit 1
fi
mapfile -t pair < "$work/pair/files.txt"

# Build one bench with both units in it
# Registers start at zero, as ECP5 flip-flops and block RAM do after
# configuration, so that both units begin from the same state.
build() {
  local bench=$1
  shift
  echo "lockstep: Verilator build of $bench"
  if ! verilator --binary --timing -j "$jobs" -O3 -Wno-fatal -Wno-lint -Wno-style --x-initial 0 \
      --timescale 1ns/1ps --top-module "$bench" --Mdir "$work/$bench" -o "$bench" \
      "-I$here/../unit/sched" "${pair[@]}" "$@" > "$work/$bench.build.log" 2>&1; then
    grep -E '%Error' "$work/$bench.build.log" | head -n 20
    echo "lockstep: build of $bench FAILED (log $work/$bench.build.log)"
    return 1
  fi
}

passed=0
failed=0
notes=0

# Judge one run by its lockstep summary, the bench's own closing line and its exit
judge() {
  local name=$1 log=$2 status=$3 activity=${4:-}
  local summary
  summary=$(grep -E '^lockstep: [a-z_]+, .* [0-9]+ samples, [0-9]+ mismatches$' "$log" | tail -n 1)
  grep -E '^lockstep: (MISMATCH|port )' "$log" | head -n 24
  if [ -z "$summary" ]; then
    tail -n 5 "$log"
    echo "lockstep: FAIL $name, no lockstep summary (exit $status, log $log)"
    failed=$((failed + 1))
    return
  fi

  # A bench that saw its traffic stop fails whatever the comparison says
  local stalled
  stalled=$(grep -E '^random [a-z]+: (STALLED|ERROR)' "$log" | head -n 1)
  if [ -n "$stalled" ]; then
    echo "$stalled"
    echo "lockstep: FAIL $name, the unit stopped moving (log $log)"
    failed=$((failed + 1))
    return
  fi
  local samples=${summary% samples,*}
  samples=${samples##* }
  local mismatches=${summary% mismatches}
  mismatches=${mismatches##* }
  if [ "$samples" -eq 0 ]; then
    echo "lockstep: FAIL $name, no sample compared (log $log)"
    failed=$((failed + 1))
  elif [ "$mismatches" -ne 0 ]; then
    echo "lockstep: FAIL $name, $mismatches mismatches in $samples samples (log $log)"
    failed=$((failed + 1))
  elif [ "$status" -ne 0 ] || grep -v 'Assertion failed' "$log" | grep -q '%Error'; then
    grep -v 'Assertion failed' "$log" | grep -E '%Error' | head -n 5
    echo "lockstep: FAIL $name, the run ended with status $status (log $log)"
    failed=$((failed + 1))
  elif [ -n "$activity" ] && ! grep -qE "$activity" "$log"; then
    echo "lockstep: FAIL $name, the bench moved no traffic (log $log)"
    failed=$((failed + 1))
  else
    local closing
    closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
    echo "lockstep: PASS $name, ${summary#lockstep: }${closing:+ (bench checks: $closing)}"
    passed=$((passed + 1))
  fi

  # Report the units' own simulation checks, which the comparison does not judge
  local changed_errors reference_errors
  changed_errors=$(grep 'Assertion failed' "$log" | grep -vc '\.lockstep\.reference\.')
  reference_errors=$(grep 'Assertion failed' "$log" | grep -c '\.lockstep\.reference\.')
  if [ "$changed_errors" -ne 0 ] || [ "$reference_errors" -ne 0 ]; then
    grep 'Assertion failed' "$log" | head -n 4
    echo "lockstep: NOTE $name, the units' own checks fired: $changed_errors in the changed unit," \
      "$reference_errors in the reference"
    notes=$((notes + 1))
  fi
}

# Run commands side by side, at most $jobs at once
running=0
side_by_side() {
  "$@" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
}

# Unit bench stimulus
if [ "$unit_bench" -eq 1 ]; then
  if build "$unit_top" "${unit_sources[@]}"; then
    if [ "$unit" = sched ]; then
      python3 "$here/../unit/sched/make_handoff.py" "$work/handoff.txt" > "$work/vectors.log" 2>&1 &&
      python3 "$here/../unit/sched/make_cases.py" "$bench_root/tests/cases/scheduler/cases.json" "$work/cases.txt" \
        --names "$work/case_names.txt" >> "$work/vectors.log" 2>&1 ||
        { cat "$work/vectors.log"; echo "lockstep: scheduler vectors FAILED"; failed=$((failed + 1)); }
      if [ -f "$work/case_names.txt" ]; then
        runs=("main")
        mapfile -t -O 1 runs < "$work/case_names.txt"
        for name in "${runs[@]}"; do
          arguments=(+vectors="$work/handoff.txt" +verilator+error+limit+1000000)
          [ "$name" = main ] || arguments+=(+steps="$work/cases.txt" +case="$name")
          side_by_side bash -c "timeout 1200 '$work/$unit_top/$unit_top' ${arguments[*]} > '$work/unit_$name.log' 2>&1; echo \$? > '$work/unit_$name.status'"
        done
        wait
        running=0
        for name in "${runs[@]}"; do
          judge "unit bench $name" "$work/unit_$name.log" "$(cat "$work/unit_$name.status")"
        done
      fi
    else
      if python3 "$here/../unit/loop/make_vectors.py" --cases "$bench_root/tests/cases/loop/cases.json" --out "$work/vectors" \
          > "$work/vectors.log" 2>&1; then
        # The bench draws its stalls at random, so every case runs once per seed
        mapfile -t runs < "$work/vectors/cases.txt"
        for seed in $seeds; do
          for name in "${runs[@]}"; do
            [ -n "$name" ] || continue
            side_by_side bash -c "timeout 600 '$work/$unit_top/$unit_top' +vectors='$work/vectors/$name.vec' +verilator+seed+$seed +verilator+error+limit+1000000 > '$work/unit_${name}_$seed.log' 2>&1; echo \$? > '$work/unit_${name}_$seed.status'"
          done
        done
        wait
        running=0
        for seed in $seeds; do
          for name in "${runs[@]}"; do
            [ -n "$name" ] || continue
            judge "unit bench $name seed $seed" "$work/unit_${name}_$seed.log" "$(cat "$work/unit_${name}_$seed.status")"
          done
        done
      else
        cat "$work/vectors.log"
        echo "lockstep: loop vectors FAILED"
        failed=$((failed + 1))
      fi
    fi
  else
    failed=$((failed + 1))
  fi
fi

# Random legal traffic with stalls and resets, one run per seed
if [ "$random_bench" -eq 1 ]; then
  if build "$random_top" "$here/$random_top.sv"; then
    for seed in $seeds; do
      echo "lockstep: random traffic, seed $seed, $cycles cycles${random_options:+, $random_options}"
      side_by_side bash -c "start=\$(date +%s); timeout 900 '$work/$random_top/$random_top' +seed=$seed +cycles=$cycles $random_options +verilator+error+limit+1000000 > '$work/random_$seed.log' 2>&1; echo \$? > '$work/random_$seed.status'; echo \"lockstep: seed $seed took \$((\$(date +%s) - start)) s\""
    done
    wait
    running=0
    for seed in $seeds; do
      grep -E '^random [a-z]+: done' "$work/random_$seed.log"
      judge "random seed $seed" "$work/random_$seed.log" "$(cat "$work/random_$seed.status")" "$activity"
    done
  else
    failed=$((failed + 1))
  fi
fi

echo "lockstep: $unit against $reference, $notes runs in which the units' own checks fired"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
