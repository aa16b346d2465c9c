#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/scripts/scan_shift
cd "$root"
pnr_dir=${PNR_DIR:-build/pnr}
out=${SCAN_OUT:-build/checks/scan_shift}
simulator=${SCAN_SIMULATOR:-verilator}
threads=${NUM_CORES:-4}
mkdir -p "$out"

fail() {
  echo "scan_shift: FAIL $1"
  exit 1
}

# NETLIST
# SCAN_NETLIST names a netlist to simulate as it is. Otherwise it is written
# from the database.
netlist=${SCAN_NETLIST:-}
if [ -z "$netlist" ]; then
  odb=${SCAN_ODB:-$pnr_dir/final.odb}
  [ -f "$odb" ] || fail "no database $odb"
  netlist=$out/netlist.v
  if ! SCAN_ODB=$odb SCAN_NETLIST=$netlist openroad -no_splash -exit -threads "$threads" \
      "$here/write_netlist.tcl" > "$out/netlist.log" 2>&1; then
    tail -n 20 "$out/netlist.log"
    fail "the netlist could not be written from $odb"
  fi
  grep '^scan_shift:' "$out/netlist.log"
fi
[ -f "$netlist" ] || fail "no netlist $netlist"

# CHAINS
# The chains' lengths and polarity come from the netlist itself. The bench
# runs even when the trace finds a fault, so the simulation shows it too.
traced=0
SCAN_NETLIST=$netlist SCAN_CHAINS=$out/chains.svh openroad -no_splash -exit -threads "$threads" \
  "$here/chains.tcl" > "$out/chains.log" 2>&1 || traced=$?
grep '^scan_shift:' "$out/chains.log" || true
[ -f "$out/chains.svh" ] || { tail -n 20 "$out/chains.log"; fail "the chains could not be traced"; }

# CELL MODELS
# Zero-delay models from the Liberty functions. Yosys leaves the clock gates
# out, so they are written here from their Liberty type.
libs=
for vt in $VT_FLAVORS; do
  for lib in AO_${vt}VT_SS_nldm_211120 INVBUF_${vt}VT_SS_nldm_220122 OA_${vt}VT_SS_nldm_211120 \
      SIMPLE_${vt}VT_SS_nldm_211120 SEQ_${vt}VT_SS_nldm_220123; do
    file=$(ls "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_$lib.lib* 2>/dev/null | head -n 1)
    [ -n "$file" ] || fail "no Liberty file asap7sc7p5t_$lib"
    libs="$libs $file"
  done
done
reads=
for lib in $libs; do
  reads="$reads read_liberty -ignore_miss_func $lib;"
done
yosys -q -p "$reads write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 ||
  { cat "$out/cells.log"; fail "no cell models from Liberty"; }
for lib in $libs; do
  case $lib in
    *SEQ*) cat "$lib" ;;
  esac
done | awk '/^ *cell *\(/ { name = $0; sub(/.*\( */, "", name); sub(/ *\).*/, "", name) }
  /clock_gating_integrated_cell *: *latch_posedge/ { print name }' | sort -u |
while read -r gate; do
  cat <<EOF
module $gate (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always @*
    if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
EOF
done >> "$out/cells.v"
echo "scan_shift: $(grep -c '^module' "$out/cells.v") cell models from $(echo $libs | wc -w) Liberty files"

# SIMULATION
start=$(date +%s)
case $simulator in
  verilator)
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-LATCH \
      -j "$threads" --output-groups "$threads" -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
      --top-module scan_shift_tb --Mdir "$out/verilator" -o scan_shift_tb -I"$out" \
      "$here/scan_shift_tb.sv" "$netlist" "$out/cells.v" models/*.sv > "$out/build.log" 2>&1 ||
      { tail -n 30 "$out/build.log"; fail "the bench did not build"; }
    timeout 1800 "$out/verilator/scan_shift_tb" > "$out/run.log" 2>&1 || true
    ;;
  icarus)
    iverilog -g2012 -o "$out/scan_shift.vvp" -I"$out" -s scan_shift_tb \
      "$here/scan_shift_tb.sv" "$netlist" "$out/cells.v" models/*.sv > "$out/build.log" 2>&1 ||
      { tail -n 30 "$out/build.log"; fail "the bench did not build"; }
    timeout 3600 vvp -n "$out/scan_shift.vvp" > "$out/run.log" 2>&1 || true
    ;;
  *)
    fail "unknown simulator $simulator"
    ;;
esac
grep '^scan_shift:' "$out/run.log" || true
echo "scan_shift: $simulator build and run took $(( $(date +%s) - start )) s"

# VERDICT
grep -q '^SCAN SHIFT PASS$' "$out/run.log" || fail "$(grep '^SCAN SHIFT' "$out/run.log" || echo 'the simulation did not finish')"
[ "$traced" = 0 ] || fail "the chains in the netlist have faults"
echo "scan_shift: PASS"
