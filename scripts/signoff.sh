#!/usr/bin/env bash
# Full build and sign-off of both levels

set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff-run

passed=0
failed=0
failed_steps=""

# Run one step, log it, and count it
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "signoff: $name: $*"
  if "$@" > "build/signoff-run/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
    echo "signoff: $name FAILED in $((SECONDS - start)) s; last lines of build/signoff-run/$name.log:"
    tail -n 25 "build/signoff-run/$name.log"
  fi
  grep -h "^SIGNOFF \|^FAIL \|^OPEN \|^PASS:\|^FAIL:\|PASS$" "build/signoff-run/$name.log" | sed 's/^/    /' | head -40 || true
}

# Build and sign off the tile, then the top on the tile's views
step tile-views make tile-views
step signoff-tile signoff run signoff/lbist_tile.toml -j 8
step top-final make top-final
step signoff-top signoff run signoff/lbist_top.toml -j 8

# Run the project's own checks on both routed levels
step layout-checks make layout-checks
step flat-timing make flat-timing
step scan-sim-tile make scan-sim-tile
step scan-sim-top make scan-sim-top
step scan-defs make scan-defs
step view-check make view-check
step handoff-sim make handoff-sim
step xcheck make xcheck

echo "signoff: failed steps:${failed_steps:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
