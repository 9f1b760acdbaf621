#!/usr/bin/env bash
# usage: scripts/views/check.sh
# Inputs come from the environment (see scripts/views/checks_views.mk). A missing file, a session that
# crashes or times out, and a figure left out all fail the check.
set -u
out=${CHECK_OUT:?}
threads=${CHECK_THREADS:-2}
limit=${CHECK_TIMEOUT:-3600}
corners=${VIEW_CORNERS:-SS TT FF}
mode=func
export ASAP7_USE_VT=${ASAP7_USE_VT:-RVT LVT}
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.txt "$out"/*.rpt

# A port's slack in the view may differ from the flat design's by this much (ps). The view's checks
# are written for an ideal edge at the macro's data pins, while the BUFx2 driver's edge slows the
# first gate inside by up to 5 ps at SS (3 ps at FF). An output's table loses the wire inside the
# macro and is read between its load points, which is under 1 ps at 5 fF. Both ends are timed without
# derates, which the view does not carry. The view keeps only the longest clock-to-output path, so an
# output's hold is compared for that path, and the gap to the shortest path is printed apart.
tolerance=${VIEW_TOLERANCE:-6}

fail() {
  echo "view-check FAIL $*"
  exit 1
}

need() {
  for file in "$@"; do
    [ -s "$file" ] || fail "missing input $file"
  done
}

for name in VIEW_DIR VIEW_LEF TOP_DEF TOP_NETLIST TILE_NETLIST TOP_SPEF_DIR TILE_SPEF_DIR; do
  [ -n "${!name:-}" ] || fail "$name not set"
done
need "$VIEW_LEF" "$TOP_DEF" "$TOP_NETLIST" "$TILE_NETLIST"
for corner in $corners; do
  need "$VIEW_DIR/efpga_top_$corner.lib" "$TOP_SPEF_DIR/$corner.spef" "$TILE_SPEF_DIR/$corner.spef"
done
view_sdc=${VIEW_SDC:-$VIEW_DIR/efpga_top_$mode.sdc}
need "$view_sdc"

# pins of the abstract against the layout
python3 scripts/views/pins.py "$VIEW_LEF" "$TOP_DEF" > "$out/pins.log" 2>&1
pins_status=$?
pins=$(sed -n 's/^figure pins layout \([0-9]*\) view \([0-9]*\) supply \([0-9]*\) failures \([0-9]*\)$/\1 \2 \3 \4/p' "$out/pins.log")
failed=0
if [ -z "$pins" ]; then
  figures="pins:unparsed"
  failed=1
else
  read -r layout_pins view_pins supply_pins pin_failures <<< "$pins"
  figures="pins=$view_pins/$layout_pins,supply=$supply_pins,pin_failures=$pin_failures"
  [ "$pins_status" != 0 ] || [ "$pin_failures" != 0 ] && failed=1
fi

# one corner at a time: joined parasitics, flat timing of the ports, the view in its wrapper
session() {
  local name=$1
  shift
  timeout "$limit" "$@" > "$out/$name.log" 2>&1
  local status=$?
  [ $status = 124 ] && echo "time-out after $limit s" >> "$out/$name.log"
  return $status
}

for corner in $corners; do
  start=$(date +%s)
  mkdir -p "$out/parasitics"
  if ! session join_$corner python3 scripts/timing/join_spef.py --copies 8 \
      "$TOP_SPEF_DIR/$corner.spef" "$TILE_SPEF_DIR/$corner.spef" "$out/parasitics/$corner.spef"; then
    figures="$figures $corner:parasitics_not_joined"
    failed=1
    continue
  fi

  reference_pins=$(sed -n "s/^#   reference $corner \(fclk\|cfgclk\) \(\S*\)$/\1 \2/p" "$view_sdc" | tr '\n' ' ')
  if [ $(wc -w <<< "$reference_pins") != 4 ]; then
    figures="$figures $corner:no_references_in_sdc"
    failed=1
    continue
  fi

  if ! session flat_$corner env LIB_CORNER=$corner VIEW_MODE=$mode VIEW_DERATE=none VIEW_REFERENCE_PINS="$reference_pins" \
      TOP_NETLIST="$TOP_NETLIST" TILE_NETLIST="$TILE_NETLIST" JOINED_SPEF="$out/parasitics/$corner.spef" \
      PORT_TABLE="$out/flat_$corner.txt" openroad -threads "$threads" -no_init -exit scripts/views/flat_ports.tcl \
      || ! grep -q '^figure done$' "$out/flat_$corner.log"; then
    figures="$figures $corner:flat_session_failed"
    failed=1
    continue
  fi
  annotation=$(sed -n 's/^figure annotation unannotated \([0-9]*\) partial \([0-9]*\)$/\1+\2/p' "$out/flat_$corner.log")
  references=""
  for clock in fclk cfgclk; do
    arrival=$(sed -n "s/^figure reference $clock [^ ]* late \(-\?[0-9.]*\) early \(-\?[0-9.]*\)$/\1 \2/p" "$out/flat_$corner.log")
    [ -n "$arrival" ] && references="$references $clock {$arrival}"
  done
  if [ "$annotation" != 0+0 ] || [ $(wc -w <<< "$references") != 6 ]; then
    figures="$figures $corner:flat_unparsed_or_unannotated(${annotation:-none})"
    failed=1
    continue
  fi

  if ! session view_$corner env LIB_CORNER=$corner VIEW_LEF="$VIEW_LEF" VIEW_LIBERTY="$VIEW_DIR/efpga_top_$corner.lib" \
      VIEW_SDC="$view_sdc" PORT_TABLE="$out/view_$corner.txt" openroad -threads 1 -no_init -exit scripts/views/wrapper.tcl \
      || ! grep -q '^figure done$' "$out/view_$corner.log"; then
    figures="$figures $corner:view_session_failed"
    failed=1
    continue
  fi

  python3 scripts/views/compare.py --corner "$corner" --tolerance "$tolerance" \
    "$out/flat_$corner.txt" "$out/view_$corner.txt" > "$out/compare_$corner.log" 2>&1
  compared=$?
  result=$(sed -n "s/^figure corner $corner setup \(-\?[0-9.]*\) \([a-z_]*\) hold \(-\?[0-9.]*\) \([a-z_]*\) difference \([-+][0-9.]*\) tolerance [0-9.]* output_hold_gap \([0-9.]*\) failures \([0-9]*\)$/\1 \2 \3 \4 \5 \6 \7/p" "$out/compare_$corner.log")
  seconds=$(( $(date +%s) - start ))
  if [ -z "$result" ]; then
    figures="$figures $corner:comparison_unparsed"
    failed=1
    continue
  fi
  read -r setup setup_group hold hold_group difference gap count <<< "$result"
  figures="$figures $corner:setup=$setup($setup_group),hold=$hold($hold_group),difference=$difference/$tolerance,output_hold_gap=$gap,time=${seconds}s"
  [ "$compared" != 0 ] || [ "$count" != 0 ] && failed=1
done

if [ $failed = 0 ]; then
  echo "view-check PASS $figures"
else
  grep -h '^failure ' "$out"/pins.log "$out"/compare_*.log 2>/dev/null | head -20
  echo "view-check FAIL $figures"
fi
exit $failed
