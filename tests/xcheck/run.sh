#!/usr/bin/env bash
# Usage: tests/xcheck/run.sh [RTL_ROOT] ; builds with Icarus and fails unless XCHECK PASS is printed.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root}
work=${XCHECK_WORK:-$root/build/xcheck}
mkdir -p "$work"

sources=$(python3 -c "import json,sys; d=json.load(open('$root/designs/aps_top.json')); print(' '.join('$rtl/'+f for f in d['files']))")
iverilog -g2012 -o "$work/xcheck.vvp" -s aps_xcheck_tb \
  "$root"/models/*.v $sources "$root/tests/xcheck/aps_xcheck_tb.sv" > "$work/build.log" 2>&1 \
  || { cat "$work/build.log"; echo "xcheck: build failed"; exit 1; }
vvp -n "$work/xcheck.vvp" > "$work/run.log" 2>&1 || true
cat "$work/run.log"
grep -q "^XCHECK PASS" "$work/run.log" || { echo "xcheck: failed"; exit 1; }
