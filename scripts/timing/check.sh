#!/usr/bin/env bash
# usage: scripts/timing/check.sh flat|skew|pulse|tile-slews
# Inputs come from the environment (see scripts/timing/checks_timing.mk). Every session runs in
# openroad with its own log, and a session that crashes, times out or leaves a figure out fails the check.
set -u
check=$1
out=${CHECK_OUT:?}
threads=${CHECK_THREADS:-4}
limit=${CHECK_TIMEOUT:-5400}
export ASAP7_USE_VT=${ASAP7_USE_VT:-RVT LVT}
mkdir -p "$out"

need() {
  for file in "$@"; do
    if [ ! -s "$file" ]; then
      echo "$check FAIL missing input $file"
      exit 1
    fi
  done
}

case $check in
  flat)
    sessions="func/SS func/FF load/SS load/FF shift/SS shift/FF"
    script=scripts/timing/flat.tcl ;;
  skew)
    sessions="func/SS func/TT func/FF"
    script=scripts/timing/skew.tcl ;;
  pulse)
    sessions="func/SS func/TT func/FF"
    script=scripts/timing/pulse.tcl
    need "${PULSE_CONSTRAINTS:?}" ;;
  tile-slews)
    sessions="func/SS func/TT func/FF load/SS load/TT load/FF shift/SS shift/TT shift/FF"
    script=scripts/timing/tile_slews.tcl
    need "${TILE_VIEWS:?}/efpga_tile.lef" ;;
  *)
    echo "$check FAIL unknown check"
    exit 1 ;;
esac

for session in $sessions; do
  corner=${session#*/}
  if [ "$check" = tile-slews ]; then
    need "$TILE_VIEWS/efpga_tile_$corner.lib"
  else
    need "$TILE_NETLIST" "$TILE_SPEF_DIR/$corner.spef"
  fi
  if [ "$check" != pulse ]; then
    need "$TOP_NETLIST" "$TOP_SPEF_DIR/$corner.spef"
  fi
done

# one SPEF of both levels per corner
# A hierarchical link looks up a boundary driver's parasitics on the top's module net, while read_spef
# binds a top-level name to the flat net, so the flat and skew sessions link flat and read the top's
# and the tile's files joined at the tile pins. The tile slews are read on the top alone, with the
# tiles as macros.
if [ "$check" = flat ] || [ "$check" = skew ]; then
  : "${TOP_DESIGN:?}"
  tiles=$(grep -c '^ *efpga_tile ' "$TOP_NETLIST")
  joined=$out/parasitics
  mkdir -p "$joined"
  running=0
  for corner in $(for session in $sessions; do echo "${session#*/}"; done | sort -u); do
    rm -f "$joined/$corner.spef" "$joined/$corner.status"
    ( python3 scripts/timing/join_spef.py --copies "$tiles" "$TOP_SPEF_DIR/$corner.spef" "$TILE_SPEF_DIR/$corner.spef" \
        "$joined/$corner.spef" > "$joined/$corner.log" 2>&1
      echo $? > "$joined/$corner.status" ) &
    running=$((running + 1))
    if [ $running -ge "$threads" ]; then
      wait
      running=0
    fi
  done
  wait
  for status in "$joined"/*.status; do
    corner=$(basename "$status" .status)
    if [ "$(cat "$status")" != 0 ]; then
      cat "$joined/$corner.log"
      echo "$check FAIL parasitics of $corner not joined"
      exit 1
    fi
  done
fi

# slews at the gate inputs behind the configuration latches, from the tile alone at each corner
if [ "$check" = flat ]; then
  mkdir -p "$out/slews"
  for corner in $(for session in $sessions; do echo "${session#*/}"; done | sort -u); do
    env LIB_CORNER=$corner TILE_SPEF=$TILE_SPEF_DIR/$corner.spef SLEW_TABLE=$out/slews/$corner.txt \
      timeout "$limit" openroad -threads 1 -no_init -exit scripts/timing/latch_slews.tcl > "$out/slews/$corner.log" 2>&1 &
  done
  wait
  for corner in $(for session in $sessions; do echo "${session#*/}"; done | sort -u); do
    if ! grep -q '^figure slews corner [A-Z]* latches 3428 gate_inputs [1-9][0-9]* worst ' "$out/slews/$corner.log" \
        || [ ! -s "$out/slews/$corner.txt" ]; then
      tail -n 5 "$out/slews/$corner.log"
      echo "$check FAIL configuration latch slews of $corner not measured"
      exit 1
    fi
  done
fi

# two sessions at a time, with half the threads each
run() {
  local mode=${1%/*} corner=${1#*/}
  local name=${check}_${mode}_$corner
  env FLAT_MODE=$mode LIB_CORNER=$corner CHECK_REPORTS=$out/$name FLAT_REPORTS=$out/$name \
    TILE_SPEF=$TILE_SPEF_DIR/$corner.spef TOP_SPEF=${TOP_SPEF_DIR:-}/$corner.spef \
    JOINED_SPEF=$out/parasitics/$corner.spef LATCH_SLEWS=$out/slews/$corner.txt \
    timeout "$limit" openroad -threads $((threads > 1 ? threads / 2 : 1)) -no_init -exit "$script" \
    > "$out/$name.log" 2>&1
  echo $? > "$out/$name.status"
}
set -- $sessions
while [ $# -gt 0 ]; do
  run "$1" &
  if [ $# -gt 1 ] && [ "$threads" -gt 1 ]; then
    run "$2" &
    shift
  fi
  shift
  wait
done

# verdict
failed=0
figures=""
for session in $sessions; do
  mode=${session%/*}
  corner=${session#*/}
  name=${check}_${mode}_$corner
  log=$out/$name.log
  status=$(cat "$out/$name.status" 2>/dev/null || echo none)
  if [ "$status" != 0 ]; then
    reason="exit $status"
    [ "$status" = 124 ] && reason="time-out after $limit s"
    figures="$figures $mode/$corner:$reason"
    failed=1
    continue
  fi
  case $check in
    flat)
      setup=$(sed -n 's/^figure setup wns \(-\?[0-9.]*\) tns \(-\?[0-9.]*\) failing \([0-9]*\)$/\1 \2 \3/p' "$log")
      hold=$(sed -n 's/^figure hold wns \(-\?[0-9.]*\) tns \(-\?[0-9.]*\) failing \([0-9]*\)$/\1 \2 \3/p' "$log")
      warnings=$(sed -n 's/^figure check_setup_unbounded \([0-9]*\)$/\1/p' "$log")
      uncut=$(sed -n 's/^figure loops_cut_by_timer_alone \([0-9]*\)$/\1/p' "$log")
      annotation=$(sed -n 's/^figure annotation unannotated \([0-9]*\) partial \([0-9]*\)$/\1+\2/p' "$log")
      slews=$(sed -n 's/^figure latch_slews gate_inputs \([0-9]*\)$/\1/p' "$log")
      if [ -z "$setup" ] || [ -z "$hold" ] || [ -z "$warnings" ] || [ -z "$uncut" ] || [ -z "$annotation" ] || [ -z "$slews" ] \
          || ! grep -q '^figure done$' "$log"; then
        figures="$figures $mode/$corner:unparsed"
        failed=1
        continue
      fi
      read -r setup_wns setup_tns setup_failing <<< "$setup"
      read -r hold_wns hold_tns hold_failing <<< "$hold"
      figures="$figures $mode/$corner:setup=$setup_wns/$setup_tns,hold=$hold_wns/$hold_tns,check_setup=$warnings,uncut_loops=$uncut,unannotated=$annotation,latch_slews=$slews"
      if [ "$setup_failing" != 0 ] || [ "$hold_failing" != 0 ] || [ "$warnings" != 0 ] || [ "$uncut" != 0 ] \
          || [ "$annotation" != 0+0 ] \
          || [[ $setup_wns == -* ]] || [[ $hold_wns == -* ]]; then
        failed=1
      fi ;;
    skew)
      result=$(sed -n 's/^figure result corner [A-Z]* tile_fclk \([0-9.]*\) tile_cfgclk \([0-9.]*\) macro_fclk \([0-9.]*\) macro_cfgclk \([0-9.]*\) failures \([0-9]*\)$/\1 \2 \3 \4 \5/p' "$log")
      if [ -z "$result" ]; then
        figures="$figures $corner:unparsed"
        failed=1
        continue
      fi
      read -r tile_fclk tile_cfgclk macro_fclk macro_cfgclk count <<< "$result"
      annotation=$(sed -n 's/^figure annotation unannotated \([0-9]*\) partial \([0-9]*\)$/\1+\2/p' "$log")
      figures="$figures $corner:tile=$tile_fclk/$tile_cfgclk,macro=$macro_fclk/$macro_cfgclk,unannotated=$annotation"
      [ "$count" != 0 ] && failed=1 ;;
    tile-slews)
      result=$(sed -n 's/^figure result mode [a-z]* corner [A-Z]* tiles \([0-9]*\) pins \([0-9]*\) unmeasured \([0-9]*\) worst \([0-9.]*\) at \([^ ]*\) over \([0-9]*\) limit \([0-9.]*\)$/\1 \2 \3 \4 \5 \6 \7/p' "$log")
      annotation=$(sed -n 's/^figure annotation unannotated \([0-9]*\) partial \([0-9]*\)$/\1+\2/p' "$log")
      if [ -z "$result" ] || [ -z "$annotation" ] || [ ! -s "$out/$name/slews.txt" ]; then
        figures="$figures $mode/$corner:unparsed"
        failed=1
        continue
      fi
      read -r tiles pins unmeasured worst worst_pin count slew_limit <<< "$result"
      figures="$figures $mode/$corner:worst=$worst@$worst_pin,over=$count/$pins,unmeasured=$unmeasured,limit=$slew_limit,unannotated=$annotation"
      if [ "$count" != 0 ] || [ "$unmeasured" != 0 ] || [ "$tiles" = 0 ] || [ "$annotation" != 0+0 ]; then
        failed=1
      fi ;;
    pulse)
      result=$(sed -n 's/^figure result corner [A-Z]* widest \([0-9.]*\) W \([0-9.]*\) narrowest \([0-9.]*\) borrow \(-\?[0-9.]*\) limit \([0-9.]*\) width_margin \(-\?[0-9.]*\) failures \([0-9]*\)$/\1 \2 \3 \4 \5 \6 \7/p' "$log")
      if [ -z "$result" ]; then
        figures="$figures $corner:unparsed"
        failed=1
        continue
      fi
      read -r widest width narrowest borrow borrow_limit margin count <<< "$result"
      annotation=$(sed -n 's/^figure annotation unannotated \([0-9]*\) partial \([0-9]*\)$/\1+\2/p' "$log")
      figures="$figures $corner:widest=$widest/W$width,narrowest=$narrowest,borrow=$borrow/$borrow_limit,mpw_margin=$margin,unannotated=$annotation"
      [ "$count" != 0 ] && failed=1 ;;
  esac
done

if [ $failed = 0 ]; then
  echo "$check PASS$figures"
else
  grep -h '^failure \|^unconstrained \|^Error' "$out"/${check}_*.log | head -20
  echo "$check FAIL$figures"
fi
exit $failed
