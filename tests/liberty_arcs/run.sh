#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${ARCS_OUT:-build/checks/liberty_arcs}
view=${ARCS_VIEW:-}
pin=${ARCS_PIN:-pcs_valid}
constant=${ARCS_CONSTANT:-}
mkdir -p "$out"
misses=0

# Passes when the check failed and named the port.
expect_failure() {
  case=$1
  port=$2
  shift 2
  status=0
  tclsh scripts/check_liberty_arcs.tcl "$@" > "$out/$case.log" 2>&1 || status=$?
  sed 's/^/  /' "$out/$case.log" | cut -c1-200
  if [ $status -ne 0 ] && grep 'ports without arcs:' "$out/$case.log" | tr ' ' '\n' | grep -qxF "$port"; then
    echo "liberty_arcs_test: $case fails as expected (exit $status)"
  else
    echo "liberty_arcs_test: FAIL $case did not fail on $port (exit $status)"
    misses=$((misses + 1))
  fi
}

# SMALL CASES
status=0
tclsh scripts/check_liberty_arcs.tcl tests/cases/liberty_arcs/complete.lib > "$out/complete.log" 2>&1 || status=$?
sed 's/^/  /' "$out/complete.log"
if [ $status -eq 0 ]; then
  echo "liberty_arcs_test: complete case passes"
else
  echo "liberty_arcs_test: FAIL complete case (exit $status)"
  misses=$((misses + 1))
fi
expect_failure missing_arc 'data[0]' tests/cases/liberty_arcs/missing_arc.lib

# BUILT VIEW WITH ONE PORT STRIPPED
if [ -n "$view" ]; then
  if tclsh tests/liberty_arcs/remove_arcs.tcl "$view" "$out/stripped.lib" "$pin"; then
    expect_failure stripped "$pin" -constant "$constant" "$out/stripped.lib"
  else
    echo "liberty_arcs_test: FAIL no copy of $view without the arcs of $pin"
    misses=$((misses + 1))
  fi
fi

# VERDICT
if [ $misses -gt 0 ]; then
  echo "LIBERTY ARCS TEST FAIL: $misses cases"
  exit 1
fi
echo "LIBERTY ARCS TEST PASS"
