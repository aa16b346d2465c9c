#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/reset
mkdir -p "$out"

# BUILD
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if ! iverilog -g2012 -gsupported-assertions -o "$out/reset.vvp" -s reset_tb \
    tests/reset/reset_tb.sv $files models/*.sv tb/cells/*.v > "$out/build.log" 2>&1; then
  cat "$out/build.log"
  exit 1
fi

# RUN
# Arguments go to the bench; +no_reset keeps both resets high and must fail.
vvp -n "$out/reset.vvp" "$@" > "$out/run.log" 2>&1 || true
cat "$out/run.log"
grep -q '^RESET PASS$' "$out/run.log"
