#!/usr/bin/env bash
# Integration checks

set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failed_steps=""

# Run one step, log it, and count it
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
    echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log"
  fi
  grep -h "^SIGNOFF \|^PASS \|^FAIL \|^OPEN \|figures:" "build/ci/$name.log" | sed 's/^/    /' || true
}

step vectors make vectors-check
step tile-place make tile-place
step tile-abstract make tile-abstract
step bench-tile signoff run signoff/lbist_tile.toml --only lock,design,bench --out build/signoff/bench-tile
# The top reads the placed tile's abstract here, since CI routes no tile
placed_tile="-D tile_views=build/tile/results/asap7/lbist_tile/base"

step bench-top signoff run signoff/lbist_top.toml $placed_tile --only lock,design,bench --out build/signoff/bench-top
step bench-faults make bench-faults
step mutants-tile signoff run signoff/lbist_tile.toml --only mutants --out build/signoff/mutants-tile -j 12
step coverage-tile signoff run signoff/lbist_tile.toml --only coverage --out build/signoff/coverage-tile -j 4
step coverage-top signoff run signoff/lbist_top.toml $placed_tile --only coverage --out build/signoff/coverage-top -j 4
step mutants-top signoff run signoff/lbist_top.toml $placed_tile --only mutants --out build/signoff/mutants-top -j 12
step early-tile signoff run signoff/lbist_tile.toml --early build/tile/results/asap7/lbist_tile/base/3_place.odb --out build/signoff/early-tile -j 8
step top-synth make top-synth
step top-floorplan make top-floorplan
step check-top-floorplan make check-top-floorplan
step check-top-floorplan-fault make check-top-floorplan-fault
step early-top signoff run signoff/lbist_top.toml $placed_tile --early build/top/results/asap7/lbist_top/base/1_2_yosys.v --out build/signoff/early-top -j 8
step check-floorplan make check-floorplan
step check-floorplan-fault make check-floorplan-fault

echo "ci: failed steps:${failed_steps:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
