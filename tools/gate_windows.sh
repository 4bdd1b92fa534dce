#!/bin/bash
set -uo pipefail
work=$1
signoff=$2
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
design=designs/prach_tile.json
limit=${GATE_WINDOWS_SECONDS:-600}

fail() {
  echo "gate windows: FAIL, $*"
  exit 1
}

test -s "$signoff/layout/final.v" || fail "no routed netlist in $signoff/layout"
test -s "$signoff/activity/activity.tcl" || fail "no activity in $signoff/activity"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# WORKLOAD AND SOURCES
# Sign-off takes its power activity from the first bench run whose name holds "workload".
workload=$(python3 -c 'import json, sys; print(next(p for p in json.load(open(sys.argv[1]))["bench"]["plusargs"] if "workload" in p))' "$design") \
  || fail "no workload run in $design"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") \
  || fail "no clock period in $design"
python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' "$design" \
  > "$work/files.f" || fail "no file list in $design"
python3 scripts/gate_windows.py probe "$signoff/layout/final.v" "$work/gates.vcd" > "$work/gate_probe.sv" \
  || fail "no probe from $signoff/layout/final.v"

# WORKLOAD RUN
log=$work/workload.log
timeout "$limit" poppy sim -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4 --seed 1 \
  --top prach_tb --top gate_probe -f "$work/files.f" sim/models/*.v "$work/gate_probe.sv" \
  -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  $workload +period_ns=$period > "$log" 2>&1
status=$?
((status == 124)) && fail "poppy stopped after $limit s (log $log)"
((status == 0)) || { tail -20 "$log"; fail "poppy exited $status (log $log)"; }
grep -q '^BENCH PASS' "$log" || fail "the workload run did not pass (log $log)"

python3 scripts/gate_windows.py windows "$work/gates.vcd" --activity "$signoff/activity/activity.tcl" \
  || fail "no windows from $work/gates.vcd"
