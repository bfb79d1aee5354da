#!/usr/bin/env bash
# Common unit tests

set -uo pipefail
cd "$(dirname "$0")/../../.."

if bash tb/unit/common/run_async_fifo_designer_test.sh; then
    echo "1 passed, 0 failed"
else
    echo "0 passed, 1 failed"
    exit 1
fi
