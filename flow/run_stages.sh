#!/usr/bin/env bash
# Test stage runner

# Stages run side by side, up to STAGE_JOBS at a time. A stage written as
# name:after waits until stage after has passed, and fails without running if
# it failed. Each stage's output goes to its own log, which is printed whole
# when the stage ends so that the logs of parallel stages do not interleave.

set -uo pipefail

jobs_max=${STAGE_JOBS:-4}
logs=${STAGE_LOGS:-build/ci/stages}
mkdir -p "$logs"

names=()
declare -A after=() state=() started=() elapsed=() pid_of=()
for spec in "$@"; do
    name=${spec%%:*}
    names+=("$name")
    after[$name]=""
    [ "$spec" = "$name" ] || after[$name]=${spec#*:}
    state[$name]=waiting
done

# Start one stage in the background
start_stage() {
    local name=$1
    echo "=== $name started"
    started[$name]=$(date +%s)
    make --no-print-directory "$name" > "$logs/$name.log" 2>&1 < /dev/null &
    pid_of[$name]=$!
    state[$name]=running
}

# Record a stage's end and print its log
finish_stage() {
    local name=$1 rc=$2
    elapsed[$name]=$(( $(date +%s) - ${started[$name]} ))
    if [ "$rc" -eq 0 ]; then state[$name]=PASS; else state[$name]=FAIL; fi
    echo "=== $name log"
    cat "$logs/$name.log"
    echo "=== $name: ${state[$name]} in ${elapsed[$name]} s"
}

running=0
while :; do
    # Reap stages that have ended
    for name in "${names[@]}"; do
        [ "${state[$name]}" = running ] || continue
        if ! kill -0 "${pid_of[$name]}" 2> /dev/null; then
            wait "${pid_of[$name]}"
            finish_stage "$name" $?
            running=$((running - 1))
        fi
    done

    # Start stages whose predecessor has passed, and skip those whose predecessor failed
    pending=0
    for name in "${names[@]}"; do
        [ "${state[$name]}" = waiting ] || continue
        before=${after[$name]}
        if [ -n "$before" ] && [ -z "${state[$before]:-}" ]; then
            echo "=== $name: FAIL, it waits for $before, which is not a stage of this run"
            state[$name]=FAIL
            elapsed[$name]=0
            continue
        fi
        if [ -n "$before" ] && [ "${state[$before]}" = FAIL ]; then
            echo "=== $name: FAIL, not run because $before failed"
            state[$name]=FAIL
            elapsed[$name]=0
            continue
        fi
        if [ -z "$before" ] || [ "${state[$before]}" = PASS ]; then
            if [ "$running" -lt "$jobs_max" ]; then
                start_stage "$name"
                running=$((running + 1))
                continue
            fi
        fi
        pending=$((pending + 1))
    done

    [ "$running" -eq 0 ] && [ "$pending" -eq 0 ] && break
    sleep 2
done

passed=0
failed=0
failed_names=()
echo
echo "Stage        Result  Time"
for name in "${names[@]}"; do
    printf '%-12s %-4s %5d s\n' "$name" "${state[$name]}" "${elapsed[$name]}"
    if [ "${state[$name]}" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failed_names+=("$name")
    fi
done
if [ "$failed" -gt 0 ]; then
    echo "Failed stages: ${failed_names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
