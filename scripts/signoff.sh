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
eco_run=build/signoff/prach_top_eco1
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

# TOP OF RELEASE 1.0, OVER THE TILE'S VIEWS
# Its layout is the start of the ECO. Its own whole run, signed off at release 1.0, comes back with
# RELEASE_1_0=1.
step top-layout make top-gds
if [[ ${RELEASE_1_0:-0} == 1 ]]; then
  signoff_step top-signoff signoff/prach_top.toml "$top_run"
fi

# TOP OF RELEASE 1.1, THE ECO OF THE SEARCH ON THE ROUTED TOP OF RELEASE 1.0
step eco-layout make eco-gds
signoff_step eco-signoff signoff/prach_top_eco1.toml "$eco_run"

# THE PROJECT'S OWN CHECKS, ON THE TOP OF RELEASE 1.1
step flat-timing make flat-timing FLAT_TOP_SIGNOFF=$eco_run FLAT_TILE_SIGNOFF=$tile_run
step flat-timing-refuses make flat-timing-refuses FLAT_TOP_SIGNOFF=$eco_run FLAT_TILE_SIGNOFF=$tile_run
step top-targets make top-targets FLAT_TOP_SIGNOFF=$eco_run FLAT_TILE_SIGNOFF=$tile_run
step top-targets-refuses make top-targets-refuses FLAT_TOP_SIGNOFF=$eco_run FLAT_TILE_SIGNOFF=$tile_run
step tile-scan-shift make scan-shift SCAN_NETLIST=build/prach_tile/5_2_route.v
step tile-scan-shift-refuses make scan-shift-refuses
step top-scan-shift make top-scan-shift TOP_SCAN_NETLIST=build/eco1/detail_route.v
step top-scan-shift-refuses make top-scan-shift-refuses TOP_SCAN_NETLIST=build/eco1/detail_route.v
step four-state make four-state FOUR_STATE_DESIGN=build/eco1/src/design.json
step four-state-refuses make four-state-refuses FOUR_STATE_DESIGN=build/eco1/src/design.json

if ((${#failed[@]})); then
  echo "SIGN-OFF BUILD FAIL: ${failed[*]}"
  exit 1
fi
echo "SIGN-OFF BUILD PASS"
