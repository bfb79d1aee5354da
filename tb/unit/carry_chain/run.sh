#!/usr/bin/env bash
# Carry chain blocks against the expressions they replace

set -uo pipefail
cd "$(dirname "$0")/../../.."
command -v yosys > /dev/null || { echo "carry_chain test: yosys is missing"; echo "0 passed, 1 failed"; exit 1; }
python3 tb/unit/carry_chain/prove.py
