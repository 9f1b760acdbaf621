#!/bin/bash
# Sign-off of both levels and the project's own checks. Every step runs; any failure fails the whole.
out=build/signoff_steps
mkdir -p $out
passed=0
failed=0
jobs=${SIGNOFF_JOBS:-8}

step() {
  local name=$1
  shift
  echo "signoff: $name"
  if "$@" > $out/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "signoff: $name passed"
  else
    failed=$((failed + 1))
    echo "signoff: $name FAILED, log in $out/$name.log"
  fi
  tail -n 3 $out/$name.log
}

# the tile first, since the top's levels check and its power read the tile's run
step tile signoff run signoff/efpga_tile.toml -j $jobs
step top signoff run signoff/efpga_top.toml -j $jobs

for check in scan-sim four-state flat-timing skew pulse-width borrow ir-sum vt-share arc-table; do
  step $check make --no-print-directory $check
done

echo "signoff: $passed passed, $failed failed"
[ $failed -eq 0 ]
