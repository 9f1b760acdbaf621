#!/bin/bash
# Continuous integration: every step runs, its verdict is counted, and any failure fails the whole.
out=build/ci
mkdir -p $out
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "ci: $name"
  if "$@" > $out/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    tail -n 15 $out/$name.log
    echo "ci: $name FAILED, log in $out/$name.log"
  fi
}

# A mode passes when its session ends cleanly, no endpoint is unconstrained and no name in its
# constraints matches nothing.
tile_mode() {
  local mode=$1
  local log=$out/tile_constraints_$mode.session.log
  env INPUT=$TILE_PLACED SDC=constraints/efpga_tile/$mode.sdc ASAP7_USE_VT="$ASAP7_USE_VT" \
    openroad -threads $NUM_CORES -exit -no_init flow/efpga_tile/ci_checks.tcl > $log 2>&1
  local status=$?
  cat $log
  if [ $status -ne 0 ]; then
    return 1
  fi
  if grep -E 'unconstrained endpoint|STA-(0341|0342|0349|0350|0351|0352|0353)|not found' $log; then
    return 1
  fi
  grep -q 'ci-check faults 0' $log
}

function_groups=lock,design,bench
if [ "${CI_MUTANTS:-1}" = 1 ]; then
  function_groups=$function_groups,mutants
fi

step lock signoff lock
step top_function signoff run signoff/efpga_top.toml --only $function_groups --out build/ci/top_function -j 8
step tile_flow make tile-place
for mode in func load shift; do
  step tile_constraints_$mode tile_mode $mode
done
step tile_early signoff run signoff/efpga_tile.toml --early $TILE_PLACED --out build/ci/tile_early
step top_synth make top-synth
step top_early signoff run signoff/efpga_top.toml --early build/efpga_top/synth/efpga_top.v --out build/ci/top_early
step tile_floorplan make tile-check

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
