#!/bin/bash
# Tests of the ECO scripts, for CI
set -euo pipefail
cd "$(dirname "$0")/../.."
timeout 120 python3 scripts/eco/test_eco.py
