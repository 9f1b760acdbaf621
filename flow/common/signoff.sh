#!/bin/bash
# Sign-off of both levels and the project's own checks, from the tile's views on. Every step runs, and
# any failure fails the whole. Thread counts are fixed, so that a run repeats exactly.
#
# A run can be resumed: a step that passes leaves build/signoff_steps/NAME.passed with a key of what
# it read, and a later run on the same build skips a step whose key is unchanged. The key is the
# content of every tracked file less the paths that the step does not read (below), any uncommitted
# change, the sign-off tool's version, the release and record settings, and the content of the
# layouts that the step judges. SIGNOFF_FRESH=1 runs every step again.
out=build/signoff_steps
mkdir -p $out

# tools and processor of this run
python3 flow/common/provenance.py || exit 2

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

# Paths that no step reads: the docs and run records (runs/signoff.csv, the record, stays in), and this
# script, whose command for the step is part of the key instead.
common_skip=':(exclude)doc :(exclude)README.md :(exclude)runs/*.rst :(exclude)flow/common/signoff.sh
  :(exclude)flow/common/signoff_4x4.sh'
# Paths that only the top's flow and hand-off, the view check and the top's own sign-off read; the
# tile's sign-off and the tile's own checks judge the tile alone.
top_only=":(exclude)flow/efpga_top :(exclude)flow/handoff :(exclude)scripts/views :(exclude)views/efpga_top* :(exclude)signoff/efpga_top*
  :(exclude)tests/faults/view_* :(exclude)tests/faults/top_* :(exclude)tests/cases/modes :(exclude)scripts/modes
  :(exclude)scripts/arcs/top_*"
arc_skip="$common_skip $top_only"
# The tile's sign-off holds the committed arc tables, not the script that writes them.
tile_skip="$arc_skip :(exclude)scripts/arcs"
tile_layout="build/efpga_tile/synth/efpga_tile.v build/efpga_tile/final/efpga_tile.odb build/efpga_tile/final/efpga_tile.gds"
top_layout="$tile_layout build/efpga_top/synth/efpga_top.v build/efpga_top/final/efpga_top.odb
  build/efpga_top/final/efpga_top.gds"

# key NAME SKIP LAYOUT: the step's key, or nothing when a file that it names is missing
key() {
  local name=$1 skip=$2 layout=$3 file
  local command=${commands[$name]}
  for file in $layout; do
    [ -f $file ] || return 1
  done
  {
    echo "$name release=$release record=$record $command"
    signoff --version 2>&1
    git ls-files -s -- . $skip
    git diff HEAD -- . $skip
    for file in $layout; do
      sha256sum $file
    done
  } 2>/dev/null | sha256sum | cut -d' ' -f1
}

# done_before NAME SKIP LAYOUT: true when the step passed before with the same key
done_before() {
  local name=$1 now
  [ -n "$SIGNOFF_FRESH" ] && return 1
  [ "$2" = always ] && return 1
  [ -f $out/$name.passed ] || return 1
  now=$(key "$@") || return 1
  [ -n "$now" ] && [ "$(cat $out/$name.passed)" = "$now" ]
}

count() {
  local name=$1 status=$2
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    stamp "$name passed"
    [ -n "${keys[$name]}" ] && echo "${keys[$name]}" > $out/$name.passed
  else
    failed=$((failed + 1))
    stamp "$name FAILED, log in $out/$name.log"
  fi
  tail -n 3 $out/$name.log
}

declare -A keys commands

# step NAME SKIP LAYOUT COMMAND...: runs the command unless it passed before with the same key
step() {
  local name=$1 skip=$2 layout=$3
  shift 3
  commands[$name]="$*"
  if done_before $name "$skip" "$layout"; then
    passed=$((passed + 1))
    stamp "$name passed before with the same key, not run again"
    tail -n 3 $out/$name.log
    return
  fi
  rm -f $out/$name.passed
  keys[$name]=$(key $name "$skip" "$layout")
  stamp "$name"
  "$@" > $out/$name.log 2>&1
  count $name $?
}

# a sign-off step passes only on SIGNOFF PASS, since OPEN and PARTIAL also exit 0
signoff_pass() {
  local log
  log=$(mktemp)
  signoff "$@" 2>&1 | tee $log
  local status=${PIPESTATUS[0]}
  tail -n 1 $log | grep -q '^SIGNOFF PASS'
  local verdict=$?
  rm -f $log
  [ $status = 0 ] && [ $verdict = 0 ]
}

# background GROUP SKIP LAYOUT TARGET...: make targets in the background, one after another; their
# results are counted by collect, and one that passed before with the same key is not run again
background() {
  local group=$1 skip=$2 layout=$3
  shift 3
  local targets=()
  for target in "$@"; do
    commands[$target]="make $target"
    if done_before $target "$skip" "$layout"; then
      echo 0 > $out/$target.status
      echo before > $out/$target.resumed
    else
      rm -f $out/$target.passed $out/$target.resumed $out/$target.status
      [ "$skip" = always ] || keys[$target]=$(key $target "$skip" "$layout")
      targets+=($target)
    fi
  done
  stamp "$group: ${targets[*]:-nothing to run}"
  ( for target in "${targets[@]}"; do
      make --no-print-directory $target > $out/$target.log 2>&1
      echo $? > $out/$target.status
    done ) &
}

collect() {
  for target in "$@"; do
    if [ -f $out/$target.resumed ]; then
      passed=$((passed + 1))
      stamp "$target passed before with the same key, not run again"
      tail -n 3 $out/$target.log
    else
      count $target "$(cat $out/$target.status 2>/dev/null || echo none)"
    fi
  done
}

# Paths left out of the keys of the top's own checks: the hand-off and view check, which they don't read
checks_skip="$common_skip :(exclude)flow/handoff :(exclude)scripts/views :(exclude)views/efpga_top*"

# The arc tables come from the routed tile and the committed loads and slews of its channel pins in
# place, and the tile's sign-off holds them to the committed tables. The hand-off writes those loads
# and slews again from the final top, and the top's sign-off holds them to the committed copy, so on a
# new layout both are committed once (make tile-pin-loads-commit arc-table handoff-commit) and the run
# is resumed.
step arc-table "$arc_skip" "$tile_layout" make --no-print-directory arc-table

# The derivative's steps run only with SIGNOFF_4X4=1, since its layout is not complete.
top_targets="top-bumps"
if [ -n "$SIGNOFF_4X4" ]; then
  source flow/common/signoff_4x4.sh
  tables_4x4
  top_targets="$top_targets top-4x4-bumps"
fi

# The top's flow and the hand-off views need only the tile's views, so they run beside the tile's
# sign-off. They always run: make redoes a stage only when its inputs' content changed.
background top always "" $top_targets handoff
top_group=$!
step tile "$tile_skip" "$tile_layout" signoff_pass run signoff/efpga_tile.toml -j $tile_jobs $record $release
wait $top_group
collect $top_targets handoff

# The top's levels check and its power read the tile's run, and its rebuilt check the hand-off
# views. The checks of the tile alone run beside it on the cores that it leaves.
background tile-checks "$tile_skip" "$tile_layout" pulse-width borrow
tile_group=$!
step top "$common_skip" "$top_layout" signoff_pass run signoff/efpga_top.toml -j $top_jobs $record $release
wait $tile_group
collect pulse-width borrow

# checks across both levels, the longer ones side by side
background flat "$checks_skip" "$top_layout" flat-timing
flat_group=$!
background views "$common_skip" "$top_layout" view-check
views_group=$!
background modes "$common_skip" "$top_layout" mode-power
modes_group=$!
background routes "$common_skip" "$top_layout" top-arc-path
routes_group=$!
for check in skew tile-slews tile-check scan-sim four-state ir-sum ir-maps vt-share; do
  step $check "$checks_skip" "$top_layout" make --no-print-directory $check
done
step top-arc-check "$common_skip" "" make --no-print-directory top-arc-check
wait $flat_group $views_group $modes_group $routes_group
collect flat-timing view-check mode-power top-arc-path

[ -n "$SIGNOFF_4X4" ] && checks_4x4

# pictures of the layouts
step tile-image "$tile_skip" "$tile_layout" make --no-print-directory tile-image
step top-picture "$checks_skip" "$top_layout" make --no-print-directory top-picture
[ -n "$SIGNOFF_4X4" ] && step top-4x4-picture "$checks_skip" "$top4_layout" make --no-print-directory top-4x4-picture

stamp "$passed passed, $failed failed"
[ $failed -eq 0 ]
