#!/usr/bin/env bash
# Run a set of top-level cases

set -uo pipefail
cd "$(dirname "$0")/../.."

# The CI set, longest first, unless cases are named
cases=(telemetry8 vehicles8 snapshot_handover fault_counts snapshot_refusal deskew_request clock_stop_1us clock_stop_3us
       register_map ctl_reset_anchor calibration_reset snapshot_pool_reset registers snapshot resets pll_loss rxc_loss
       reset_release reset_then_request phy_management adc_spi_reset
       adc_tap_reset)
[ $# -eq 0 ] || cases=("$@")
jobs_max=${TB_TOP_CASE_JOBS:-${#cases[@]}}
logs=build/tb-top/run_all
passed=0
failed=0
missed=()

mkdir -p "$logs"

# Run the cases side by side, each simulation on one core. Each case builds
# its stimulus while the first one to finish that builds the testbench, and
# the others wait for that build.
declare -A pid_of=() started=()
for name in "${cases[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs_max" ]; do
        sleep 2
    done
    echo "run_all: case $name started"
    started[$name]=$(date +%s)
    rm -f "$logs/$name.status"
    # Keep each exit status in a file, because bash can forget a job that
    # ended while the loop above waited for a free slot, and wait then fails
    (bash tb/top/run.sh "$name" > "$logs/$name.log" 2>&1; echo $? > "$logs/$name.status") &
    pid_of[$name]=$!
done

# Print each case's log whole, in the order of the list
for name in "${cases[@]}"; do
    wait "${pid_of[$name]}" 2> /dev/null
    status=$(cat "$logs/$name.status" 2> /dev/null || echo "no status")
    echo "run_all: case $name"
    cat "$logs/$name.log"
    if [ "$status" = 0 ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        missed+=("$name")
    fi
    echo "run_all: case $name ended after $(( $(date +%s) - ${started[$name]} )) s"
done

[ $failed -eq 0 ] || echo "run_all: failed cases: ${missed[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
