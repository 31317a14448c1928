#!/usr/bin/env bash
# Full build and sign-off of both levels
#
# Steps that read none of each other's outputs run side by side: the tile's sign-off beside the
# top's build, and the own checks that read only the flow's results beside the top's sign-off.
# The layout checks and flat timing read the netlist and parasitics that the top's sign-off writes
# into its folder, which it empties when it starts, and the view check reads its report, so those
# three run side by side after it. Each step keeps its own log and status file.

set -uo pipefail
cd "$(dirname "$0")/.."
rm -rf build/signoff-run
mkdir -p build/signoff-run
start_all=$SECONDS

# Run one step, log it, and write its status and duration
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "signoff: $name: $* (started at $(date -u +%H:%M:%S) UTC)"
  if "$@" > "build/signoff-run/$name.log" 2>&1; then
    echo "passed $((SECONDS - start))" > "build/signoff-run/$name.status"
    echo "signoff: $name passed in $((SECONDS - start)) s"
  else
    echo "FAILED $((SECONDS - start))" > "build/signoff-run/$name.status"
    echo "signoff: $name FAILED in $((SECONDS - start)) s; last lines of build/signoff-run/$name.log:"
    tail -n 25 "build/signoff-run/$name.log"
  fi
  grep -h "^SIGNOFF \|^FAIL \|^OPEN \|^PASS:\|^FAIL:\|PASS$" "build/signoff-run/$name.log" | sed "s/^/    $name: /" | head -40 || true
}

# Build and sign off the tile; the top builds on the tile's views while the tile's sign-off runs
step tile-views make tile-views
step signoff-tile signoff run signoff/lbist_tile.toml -j 6 &
tile_signoff=$!
step top-final make top-final
wait "$tile_signoff"

# The top's sign-off, with the hand-off views and the own checks on the flow's results beside it
# After a new layout, SIGNOFF_TOP_FLAGS=--record renews the figures in runs/signoff.csv.
step signoff-top signoff run signoff/lbist_top.toml -j 8 ${SIGNOFF_TOP_FLAGS:-} &
top_signoff=$!
for name in handoff scan-sim-tile scan-sim-top scan-defs handoff-sim xcheck; do
  step "$name" make "$name"
done
wait "$top_signoff"

# The own checks that read the top's sign-off folder
pids=""
for name in layout-checks flat-timing view-check; do
  step "$name" make "$name" &
  pids="$pids $!"
done
wait $pids

# Every step must have written its status
passed=0
failed=0
failed_steps=""
for name in tile-views signoff-tile top-final signoff-top handoff layout-checks flat-timing scan-sim-tile \
  scan-sim-top scan-defs handoff-sim xcheck view-check; do
  if [ "$(cut -d' ' -f1 "build/signoff-run/$name.status" 2> /dev/null)" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
  fi
done
echo "signoff: failed steps:${failed_steps:- none}"
echo "$passed passed, $failed failed in $((SECONDS - start_all)) s"
[ "$failed" -eq 0 ]
