#!/bin/bash
# Sign-off of both levels and the project's own checks, from the tile's views on. Every step runs, and
# any failure fails the whole. Thread counts are fixed, so that a run repeats exactly.
out=build/signoff_steps
mkdir -p $out
passed=0
failed=0
tile_jobs=${SIGNOFF_TILE_JOBS:-10}
top_jobs=${SIGNOFF_TOP_JOBS:-12}
record=${SIGNOFF_RECORD:+--record}

stamp() {
  echo "signoff: $(date -u +%H:%M:%S) $*"
}

count() {
  local name=$1 status=$2
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    stamp "$name passed"
  else
    failed=$((failed + 1))
    stamp "$name FAILED, log in $out/$name.log"
  fi
  tail -n 3 $out/$name.log
}

step() {
  local name=$1
  shift
  stamp "$name"
  "$@" > $out/$name.log 2>&1
  count $name $?
}

# The top's flow runs beside the tile's sign-off, since it needs only the tile's views.
stamp "top-flow"
( make --no-print-directory top-bumps > $out/top-flow.log 2>&1; echo $? > $out/top-flow.status ) &
top_flow=$!
step tile signoff run signoff/efpga_tile.toml -j $tile_jobs $record
wait $top_flow
count top-flow "$(cat $out/top-flow.status 2>/dev/null || echo none)"

# The top's levels check and its power read the tile's run. The checks of the tile alone run beside
# the top's sign-off on the cores that it leaves.
stamp "tile checks"
( for check in pulse-width borrow arc-table; do
    make --no-print-directory $check > $out/$check.log 2>&1
    echo $? > $out/$check.status
  done ) &
tile_checks=$!
step top signoff run signoff/efpga_top.toml -j $top_jobs $record
wait $tile_checks
for check in pulse-width borrow arc-table; do
  count $check "$(cat $out/$check.status 2>/dev/null || echo none)"
done

for check in tile-check scan-sim four-state flat-timing skew ir-sum ir-maps vt-share; do
  step $check make --no-print-directory $check
done

# pictures of both layouts
step tile-image make --no-print-directory tile-image
step top-picture make --no-print-directory top-picture

stamp "$passed passed, $failed failed"
[ $failed -eq 0 ]
