#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export TMPDIR=/tmp
build=build/ci
tile=$build/prach_tile
top=$build/prach_top
mkdir -p "$build/logs"
failed=()

# step NAME COMMAND..: runs the command, keeps its log and reports its time.
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$build/logs/$name.log" 2>&1; then
    echo "PASS  $name  $((SECONDS - start)) s"
  else
    echo "FAIL  $name  $((SECONDS - start)) s"
    tail -25 "$build/logs/$name.log" | sed 's/^/      /'
    failed+=("$name")
  fi
}

# refused PATTERN COMMAND..: the command must fail and say PATTERN.
refused() {
  local pattern=$1
  shift
  local output
  if output=$("$@" 2>&1); then
    echo "$output"
    echo "the bad input was accepted"
    return 1
  fi
  echo "$output"
  grep -qF -- "$pattern" <<< "$output"
}

# MODEL
step model-install python3 -m pip install --quiet -r model/requirements.txt
step model-tests python3 -m pytest -q tests/test_model.py
tail -1 "$build/logs/model-tests.log"

# SOURCES, BENCH AND MUTANTS
step top-bench signoff run signoff/prach_top.toml -j 8 --only lock,design,bench,mutants,coverage --out "$build/signoff/top-bench"
step tile-bench signoff run signoff/prach_tile.toml -j 8 --only lock,design,bench --out "$build/signoff/tile-bench"

step four-state make four-state OWN_BUILD=$build/own_checks
step four-state-refuses make four-state-refuses OWN_BUILD=$build/own_checks

# TILE LAYOUT
step tile-flow make tile TILE_BUILD=$tile
step tile-faults make tile-faults TILE_BUILD=$tile
step tile-equivalence make tile-equivalence TILE_BUILD=$tile
step tile-early make tile-early TILE_BUILD=$tile
step tile-floorplan make tile-check TILE_BUILD=$tile
step tile-floorplan-refuses refused "u_fft_b[0].u_sram.u_macro is placed N" python3 scripts/check_floorplan.py \
  --settings tests/cases/floorplan_bad/settings.tcl --def $tile/3_4_detail_place.def
step scan-shift make scan-shift TILE_BUILD=$tile OWN_BUILD=$build/own_checks
step scan-shift-refuses make scan-shift-refuses TILE_BUILD=$tile OWN_BUILD=$build/own_checks

# TOP
step top-synth make top-synth TOP_BUILD=$top
step reset-window make reset-window RESET_WINDOW_NETLIST=$top/synth.v OWN_BUILD=$build/own_checks
step reset-window-refuses make reset-window-refuses OWN_BUILD=$build/own_checks
step top-early signoff run signoff/prach_top.toml -j 8 --out "$build/signoff/top-early" --early $top/synth.v

if ((${#failed[@]})); then
  echo "CI FAIL: ${failed[*]}"
  exit 1
fi
echo "CI PASS"
