#!/bin/bash
set -uo pipefail
work=$1
gate=${2:-rtl/prach_clock_gate.sv}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
limit=${FOUR_STATE_SECONDS:-300}

fail() {
  echo "four-state: FAIL, $*"
  exit 1
}

design=${FOUR_STATE_DESIGN:-design.json}
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || fail "no file list in $design"
test -n "$files" || fail "$design names no files"
test -s "$gate" || fail "no clock gate wrapper $gate"
for file in $files; do
  test -s "$file" || fail "no source $file"
done
mkdir -p "$work"

# The wrapper's ICGx1 comes from the kit's model, whose latch UDP is in the buffer file.
files=$(for file in $files; do [[ $file == */prach_clock_gate.sv || $file == prach_clock_gate.sv ]] && echo "$gate" || echo "$file"; done)
log=$work/four_state.log
timeout "$limit" poppy sim -nospecify --top prach_x_tb --seed 1 tests/four_state/prach_x_tb.sv $files \
  sim/models/*.v -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  > "$log" 2>&1
status=$?
grep -E 'unknown in|cycles checked|^FOUR STATE' "$log"
((status == 124)) && fail "poppy stopped after $limit s (log $log)"
((status == 0)) || { grep -vE "unknown in|cycles checked|^FOUR STATE" "$log" | tail -20; fail "poppy exited $status (log $log)"; }
grep -q '^FOUR STATE PASS' "$log" || fail "no verdict in $log"
echo "four-state: PASS with $gate"
