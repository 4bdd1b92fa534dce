#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export TMPDIR=/tmp
threads=${THREADS:-8}
release_flag=
if [[ ${RELEASE:-0} == 1 ]]; then
  release_flag=--release
fi
logs=build/signoff_logs
tile_run=build/signoff/prach_tile
top_run=build/signoff/prach_top
mkdir -p "$logs"
failed=()
echo "commit $(git rev-parse --short HEAD), $(date -u +%Y-%m-%dT%H:%M:%SZ), $threads threads${release_flag:+, $release_flag}"

# step NAME COMMAND..: runs the command, keeps its log and reports its time.
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "PASS  $name  $((SECONDS - start)) s"
  else
    echo "FAIL  $name  $((SECONDS - start)) s"
    tail -25 "$logs/$name.log" | sed 's/^/      /'
    failed+=("$name")
  fi
  grep -h '^SIGNOFF ' "$logs/$name.log" | tail -1 | sed 's/^/      /'
}

# signoff_step NAME CONFIGURATION OUT: only SIGNOFF PASS passes.
signoff_step() {
  local name=$1
  step "$name" bash -c "signoff run $2 $release_flag -j $threads --out $3 | tee /dev/stderr | tail -1 | grep -q '^SIGNOFF PASS'"
}

# TILE, FROM RTL TO GDS AND ITS VIEWS
step tile-layout make tile-gds tile-views tile-abstract THREADS=$threads
signoff_step tile-signoff signoff/prach_tile.toml "$tile_run"

# TOP, OVER THE TILE'S VIEWS
step top-layout make top-gds
signoff_step top-signoff signoff/prach_top.toml "$top_run"

# THE PROJECT'S OWN CHECKS
step flat-timing make flat-timing FLAT_TOP_SIGNOFF=$top_run FLAT_TILE_SIGNOFF=$tile_run
step flat-timing-refuses make flat-timing-refuses FLAT_TOP_SIGNOFF=$top_run FLAT_TILE_SIGNOFF=$tile_run
step top-targets make top-targets FLAT_TOP_SIGNOFF=$top_run FLAT_TILE_SIGNOFF=$tile_run
step top-targets-refuses make top-targets-refuses FLAT_TOP_SIGNOFF=$top_run FLAT_TILE_SIGNOFF=$tile_run
step tile-scan-shift make scan-shift SCAN_NETLIST=build/prach_tile/5_2_route.v
step tile-scan-shift-refuses make scan-shift-refuses
step top-scan-shift make top-scan-shift TOP_SCAN_NETLIST=build/prach_top/detail_route.v
step top-scan-shift-refuses make top-scan-shift-refuses TOP_SCAN_NETLIST=build/prach_top/detail_route.v
step four-state make four-state
step four-state-refuses make four-state-refuses
step reset-window make reset-window RESET_WINDOW_NETLIST=build/prach_top/synth.v
step reset-window-refuses make reset-window-refuses

# FIGURES OF THE ROUTED TOP
# Hold cells by the pins that they pad, and the density of the west column.
step hold-cells make hold-cells
step column-density make column-density

if ((${#failed[@]})); then
  echo "SIGN-OFF BUILD FAIL: ${failed[*]}"
  exit 1
fi
echo "SIGN-OFF BUILD PASS"
