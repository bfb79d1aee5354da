#!/usr/bin/env bash
# Planted faults that the lockstep bench must catch

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
reference=${1:-HEAD}
only=${2:-}
seeds=${LOCKSTEP_FAULT_SEEDS:-1}
work="$root/build/lockstep/faults"
mkdir -p "$work"

# name | unit | file | text as committed | planted text
faults=(
  "abort_late|sched|rtl/sched/scheduler.sv|  assign pool_job_abort  = ctl_reset_at_pool;|  always_ff @(posedge clk_pool) pool_job_abort <= ctl_reset_at_pool;"
  "context_select|sched|rtl/sched/scheduler_pipeline.sv|      written_context[k] = s3_writeback_block[k / 36] ? s3_writeback.fields[k] : predict_context[k];|      written_context[k] = !s3_writeback_block[k / 36] ? s3_writeback.fields[k] : predict_context[k];"
  "epoch_select|sched|rtl/sched/scheduler_pipeline.sv|      external_data <= epoch_selected ? epoch_held : state_read;|      external_data <= !epoch_selected ? epoch_held : state_read;"
  "new_port|sched|rtl/sched/scheduler.sv|    output logic                  queue_overflow|    output logic                  queue_overflow,\n    output logic                  spare_status"
  "last_late|loop|rtl/loop/loop_processor.sv|  assign measurement_last = measurement_count == 4'd15;|  always_ff @(posedge clk_ctl) measurement_last <= measurement_count == 4'd15;"
  "saturation|loop|rtl/loop/loop_processor.sv|      return 18'sd131071;|      return 18'sd131070;"
  "level_reset|loop|rtl/loop/loop_processor.sv|      queue_level <= '0;|      queue_level <= queue_level;"
)

caught=0
missed=0
table=()
for entry in "${faults[@]}"; do
  IFS='|' read -r name unit file old new <<< "$entry"
  [ -z "$only" ] || [ "$only" = "$name" ] || [ "$only" = "$unit" ] || continue
  echo "faults: $name in $file"

  # Plant the fault in a copy of the RTL, and stop if its line has moved
  copy="$work/$name"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$root/rtl" "$copy/rtl"
  if ! python3 - "$copy/$file" "$old" "$new" <<'PY'
import sys
path, old, new = sys.argv[1], sys.argv[2], sys.argv[3].replace("\\n", "\n")
text = open(path).read()
if text.count(old) != 1:
    print(f"faults: the line to change occurs {text.count(old)} times in {path}")
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
PY
  then
    missed=$((missed + 1))
    table+=("| $name | $unit | not planted | - | MISSED |")
    continue
  fi

  log="$work/$name.log"
  bash "$here/run.sh" "$unit" "$reference" --root "$copy" --seeds "$seeds" --work-name "faults/$name.run" \
    ${LOCKSTEP_FAULT_CYCLES:+--cycles "$LOCKSTEP_FAULT_CYCLES"} > "$log" 2>&1
  status=$?
  grep -E '^lockstep: (MISMATCH|FAIL|PASS|port )' "$log" | head -n 8
  failing=$(grep -cE '^lockstep: FAIL .* [0-9]+ mismatches in' "$log")
  runs=$(grep -cE '^lockstep: (PASS|FAIL) ' "$log")
  counts=$(grep -oE 'FAIL [a-z ]+[a-z0-9_ ]*, [0-9]+ mismatches' "$log" | sed -E 's/^FAIL //' | paste -sd ';' -)
  if grep -q "does not keep the reference's ports" "$log" && [ "$status" -ne 0 ]; then
    caught=$((caught + 1))
    table+=("| $name | $unit | refused: $(grep -m1 -E '^lockstep: port ' "$log" | sed 's/^lockstep: //') | - | caught |")
  elif [ "$status" -ne 0 ] && [ "$failing" -gt 0 ]; then
    caught=$((caught + 1))
    table+=("| $name | $unit | $failing of $runs runs differ | $counts | caught |")
  else
    missed=$((missed + 1))
    table+=("| $name | $unit | $failing of $runs runs differ (exit $status) | - | MISSED |")
  fi
done

echo "faults: results"
echo "| Fault | Unit | Runs | Mismatches | Result |"
echo "|---|---|---|---|---|"
printf '%s\n' "${table[@]}"
echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ] && [ "$caught" -gt 0 ]
