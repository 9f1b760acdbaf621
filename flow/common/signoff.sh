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
release=${SIGNOFF_RELEASE:+--release}

# A release compares its figures with the record, so sign-off refuses to record in the same run.
if [ -n "$record" ] && [ -n "$release" ]; then
  echo "signoff: SIGNOFF_RECORD and SIGNOFF_RELEASE exclude each other"
  exit 2
fi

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

# make targets in the background, one after another; their results are counted by collect
background() {
  local group=$1
  shift
  stamp "$group: $*"
  ( for target in "$@"; do
      make --no-print-directory $target > $out/$target.log 2>&1
      echo $? > $out/$target.status
    done ) &
}

collect() {
  for target in "$@"; do
    count $target "$(cat $out/$target.status 2>/dev/null || echo none)"
  done
}

# The arc tables come from the routed tile alone, and the tile's sign-off holds them to the
# committed tables.
step arc-table make --no-print-directory arc-table

# The top's flow and its hand-off views need only the tile's views, so they run beside the tile's
# sign-off.
background top top-bumps handoff
top_group=$!
step tile signoff run signoff/efpga_tile.toml -j $tile_jobs $record $release
wait $top_group
collect top-bumps handoff

# The top's levels check and its power read the tile's run, and its rebuilt check the hand-off
# views. The checks of the tile alone run beside it on the cores that it leaves.
background tile-checks pulse-width borrow
tile_group=$!
step top signoff run signoff/efpga_top.toml -j $top_jobs $record $release
wait $tile_group
collect pulse-width borrow

# checks across both levels, the longer ones side by side
background flat flat-timing
flat_group=$!
background views view-check
views_group=$!
for check in skew tile-check scan-sim four-state ir-sum ir-maps vt-share; do
  step $check make --no-print-directory $check
done
wait $flat_group $views_group
collect flat-timing view-check

# pictures of both layouts
step tile-image make --no-print-directory tile-image
step top-picture make --no-print-directory top-picture

stamp "$passed passed, $failed failed"
[ $failed -eq 0 ]
