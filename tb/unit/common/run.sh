#!/usr/bin/env bash
# Common unit tests

set -uo pipefail
cd "$(dirname "$0")/../../.."

passed=0
failed=0
for test in tb/unit/common/run_async_fifo_designer_test.sh tb/unit/common/run_register_slice.sh; do
    if bash "$test"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
