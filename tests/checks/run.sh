#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
pnr_dir=${PNR_DIR:-build/pnr}
odb=${CHECKS_ODB:-$pnr_dir/final.odb}
out=${CHECKS_OUT:-build/checks/bad}
threads=${NUM_CORES:-4}
openroad="openroad -no_splash -exit -threads $threads"
mkdir -p "$out"
misses=0

if [ ! -f "$odb" ]; then
  echo "checks_test: FAIL no database $odb"
  exit 1
fi

# Passes when the command failed and printed the expected line.
expect_failure() {
  check=$1
  status=$2
  pattern=$3
  log=$4
  grep -E "$pattern|FAIL" "$log" | sed 's/^/  /'
  if [ "$status" -ne 0 ] && grep -Eq "$pattern" "$log"; then
    echo "checks_test: $check fails as expected (exit $status)"
  else
    echo "checks_test: FAIL $check did not fail as expected (exit $status), see $log"
    misses=$((misses + 1))
  fi
}

# SCAN SHIFT ON A BROKEN CHAIN
# The bench must see the chain's mismatches, not only the trace.
if SCAN_ODB=$odb SCAN_NETLIST=$out/netlist.v $openroad scripts/scan_shift/write_netlist.tcl > "$out/netlist.log" 2>&1 &&
    python3 tests/checks/break_chain.py "$out/netlist.v" "$out/broken.v" > "$out/break_chain.log" 2>&1; then
  cat "$out/break_chain.log"
  status=0
  SCAN_NETLIST=$out/broken.v SCAN_OUT=$out/scan_shift scripts/scan_shift/run.sh > "$out/scan_shift.log" 2>&1 || status=$?
  expect_failure "scan_shift on a broken chain" $status \
    'chain [0-9]+: [0-9]+ flops, [0-9]+ bits unloaded, [1-9][0-9]* mismatches' "$out/scan_shift.log"
else
  cat "$out/netlist.log" "$out/break_chain.log" 2>/dev/null | tail -n 5
  echo "checks_test: FAIL no broken netlist for scan_shift"
  misses=$((misses + 1))
fi

# CLOCKS WITH A LOWERED INSERTION TARGET
status=0
CLOCK_ODB=$odb CLOCK_OUT=$out/clocks CLOCK_CORNERS=ss CLOCK_CORE_INSERTION=100 \
  $openroad scripts/check_clocks.tcl > "$out/clocks.log" 2>&1 || status=$?
expect_failure "check_clocks with a 100 ps clk_core insertion target" $status \
  'ss func clk_core insertion .* limit 100: FAIL' "$out/clocks.log"

# SLVT SHARE ON A DATABASE WITH RVT SWAPPED FOR SLVT
if CHECKS_ODB=$odb CHECKS_SLVT_ODB=$out/slvt.odb $openroad tests/checks/slvt_copy.tcl > "$out/slvt_copy.log" 2>&1; then
  grep '^slvt_copy:' "$out/slvt_copy.log"
  status=0
  CELLS_ODB=$out/slvt.odb $openroad scripts/check_cells.tcl > "$out/cells_slvt.log" 2>&1 || status=$?
  expect_failure "check_cells on an SLVT copy" $status 'FAIL SLVT share' "$out/cells_slvt.log"
else
  tail -n 5 "$out/slvt_copy.log"
  echo "checks_test: FAIL no SLVT copy of $odb"
  misses=$((misses + 1))
fi

# UTILIZATION WITH A LOWERED LIMIT
status=0
CELLS_ODB=$odb CELLS_MAX_UTILIZATION=40 $openroad scripts/check_cells.tcl > "$out/cells_utilization.log" 2>&1 || status=$?
expect_failure "check_cells with a 40% utilization limit" $status 'FAIL utilization' "$out/cells_utilization.log"

# VERDICT
if [ $misses -gt 0 ]; then
  echo "CHECKS TEST FAIL: $misses checks did not fail on their bad input"
  exit 1
fi
echo "CHECKS TEST PASS"
