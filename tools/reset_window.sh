#!/bin/bash
set -uo pipefail
netlist=$1
work=$2
sync=${3:-rtl/prach_reset_sync.sv}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
limit=${RESET_WINDOW_SECONDS:-300}
threads=${RESET_WINDOW_THREADS:-4}

fail() {
  echo "reset window: FAIL, $*"
  exit 1
}

test -s "$netlist" || fail "no top netlist $netlist"
test -s "$sync" || fail "no reset synchronizer $sync"
tile=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/prach_tile.json) \
  || fail "no file list in designs/prach_tile.json"
test -n "$tile" || fail "designs/prach_tile.json names no files"

# The tiles run as RTL, with the SRAM models whether or not the file list names them.
tile=$(printf '%s\n' $tile sim/models/fakeram7_256x32.v sim/models/fakeram7_256x34.v sim/models/fakeram_256x128.v \
  | awk '!seen[$0]++')
for file in $tile tests/reset_window/cells.sv tests/reset_window/prach_reset_window_tb.sv; do
  test -s "$file" || fail "no source $file"
done
mkdir -p "$work/cells"

# COMBINATIONAL CELL MODELS
# The kit models RVT only, so the LVT and SLVT copies are renamed at run time and lose the UDPs that
# the RVT files already define. The sequential file is left out: tests/reset_window/cells.sv
# models those cells with the setup window.
rm -f "$work"/cells/*.v
for kind in AO OA SIMPLE INVBUF; do
  file=$(ls "$cells"/asap7sc7p5t_${kind}_RVT_*.v 2> /dev/null | head -1)
  test -s "$file" || fail "no $kind cell models in $cells"
  cp "$file" "$work/cells/"
  base=$(basename "$file" .v)
  for vt in L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" -e '/^primitive/,/^endprimitive/d' "$file" > "$work/cells/${base}_$vt.v"
  done
done

# SWEEPS
# RESET_WINDOW_SWEEP=chain, report or ring_out runs one sweep alone, which is never a pass.
log=$work/reset_window.log
start=$SECONDS
timeout "$limit" poppy sim -nospecify --threads "$threads" --top prach_reset_window_tb --seed 1 \
  tests/reset_window/cells.sv tests/reset_window/prach_reset_window_tb.sv "$netlist" $tile \
  $(printf -- '-v %s ' "$work"/cells/*.v) ${RESET_WINDOW_SWEEP:+"+sweep=$RESET_WINDOW_SWEEP"} > "$log" 2>&1
status=$?
grep -E '^[a-z_]+/[a-z_]+ trial -?[0-9]+: ' "$log" \
  | grep -vE '^ring_rst_n/chain trial [0-9]+: fall at .*[a-z]$|: FAIL, both|: window unknown in |more registers' | head -80
grep -E '^[a-z_]+/[a-z_]+ trial -?[0-9]+: window unknown in ' "$log" | head -20
grep -E '^[a-z_]+/[a-z_]+ (calibration|coverage)|^summary: |RESET WINDOW (PASS|FAIL|PARTIAL)' "$log"
echo "sweeps: $((SECONDS - start)) s"
((status == 124)) && fail "poppy stopped after $limit s (log $log)"
grep -q 'RESET WINDOW FAIL' "$log" && fail "a sweep failed (log $log)"
((status == 0)) || { tail -20 "$log"; fail "poppy exited $status (log $log)"; }
grep -q '^RESET WINDOW PARTIAL' "$log" && fail "only the ${RESET_WINDOW_SWEEP:-} sweep ran, which is no pass"
grep -q '^RESET WINDOW PASS' "$log" || fail "no verdict in $log"
echo "reset window: PASS on $netlist built with $sync"
