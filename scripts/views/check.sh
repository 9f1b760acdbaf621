#!/usr/bin/env bash
# usage: scripts/views/check.sh
# Inputs come from the environment (see scripts/views/checks_views.mk). A missing file, a session that
# crashes or times out, and a figure left out all fail the check.
set -u
out=${CHECK_OUT:?}
threads=${CHECK_THREADS:-2}
limit=${CHECK_TIMEOUT:-3600}
corners=${VIEW_CORNERS:-SS TT FF}
modes=${VIEW_MODES:-func load shift}
export ASAP7_USE_VT=${ASAP7_USE_VT:-RVT LVT}
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.txt "$out"/*.rpt

# A port's figure in the views may differ from the flat design's by this much (ps). The views' checks
# are single values timed for the slew that the BUFx2 driver gives at each data pin on the top with
# the tiles as views, while the wrapper's driver sees the pin as one capacitance. An ideal edge there
# had made them up to 6.9 ps optimistic at SS. An output's tables lose the wire inside the macro and
# are read between their load points, which is under 1 ps at 5 fF, and the early view's tables are
# moved by an amount measured with no load. Both ends are timed without derates, which the views do
# not carry.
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

for name in TOP_DESIGN VIEW_DIR VIEW_LEF TOP_DEF TOP_NETLIST TILE_NETLIST TOP_SPEF_DIR TILE_SPEF_DIR; do
  [ -n "${!name:-}" ] || fail "$name not set"
done
need "$VIEW_LEF" "$TOP_DEF" "$TOP_NETLIST" "$TILE_NETLIST"
macro=$TOP_DESIGN
tiles=$(grep -c '^ *efpga_tile ' "$TOP_NETLIST")
for corner in $corners; do
  need "$TOP_SPEF_DIR/$corner.spef" "$TILE_SPEF_DIR/$corner.spef"
done

# the views that each mode's integration constraints name
declare -A views
for mode in $modes; do
  need "$VIEW_DIR/${macro}_$mode.sdc"
  for corner in $corners; do
    for side in late early; do
      view=$(sed -n "s/^#   view $corner $side \(\S*\.lib\)$/\1/p" "$VIEW_DIR/${macro}_$mode.sdc")
      [ -n "$view" ] || fail "${macro}_$mode.sdc names no $side view at $corner"
      need "$VIEW_DIR/$view"
      views[$mode,$corner,$side]=$VIEW_DIR/$view
    done
  done
done

# pins of the abstract against the layout
python3 scripts/views/pins.py --macro "$macro" "$VIEW_LEF" "$TOP_DEF" > "$out/pins.log" 2>&1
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

# one corner at a time: joined parasitics, then in each mode flat timing of the ports and the views
# in their wrapper
session() {
  local name=$1
  shift
  timeout "$limit" "$@" > "$out/$name.log" 2>&1
  local status=$?
  [ $status = 124 ] && echo "time-out after $limit s" >> "$out/$name.log"
  return $status
}

# the views' instance in a wrapper of the macro's ports
sed "s/^  efpga_top u_macro (/  $macro u_macro (/" scripts/views/efpga_wrapper.v > "$out/wrapper.v"
grep -q "^  $macro u_macro (" "$out/wrapper.v" || fail "no wrapper of $macro"

checked=0
for corner in $corners; do
  mkdir -p "$out/parasitics"
  if ! session join_$corner python3 scripts/timing/join_spef.py --copies "$tiles" \
      "$TOP_SPEF_DIR/$corner.spef" "$TILE_SPEF_DIR/$corner.spef" "$out/parasitics/$corner.spef"; then
    figures="$figures $corner:parasitics_not_joined"
    failed=1
    continue
  fi

  for mode in $modes; do
    start=$(date +%s)
    name=${mode}_$corner
    sdc=$VIEW_DIR/${macro}_$mode.sdc
    reference_pins=$(sed -n "s/^#   reference $corner \(fclk\|cfgclk\) \(\S*\)$/\1 \2/p" "$sdc" | tr '\n' ' ')
    if [ $(wc -w <<< "$reference_pins") != 4 ]; then
      figures="$figures $mode/$corner:no_references_in_sdc"
      failed=1
      continue
    fi

    if ! session flat_$name env LIB_CORNER=$corner VIEW_MODE=$mode VIEW_DERATE=none VIEW_REFERENCE_PINS="$reference_pins" \
        TOP_NETLIST="$TOP_NETLIST" TILE_NETLIST="$TILE_NETLIST" JOINED_SPEF="$out/parasitics/$corner.spef" \
        PORT_TABLE="$out/flat_$name.txt" openroad -threads "$threads" -no_init -exit scripts/views/flat_ports.tcl \
        || ! grep -q '^figure done$' "$out/flat_$name.log"; then
      figures="$figures $mode/$corner:flat_session_failed"
      failed=1
      continue
    fi
    annotation=$(sed -n 's/^figure annotation unannotated \([0-9]*\) partial \([0-9]*\)$/\1+\2/p' "$out/flat_$name.log")
    references=""
    for clock in fclk cfgclk; do
      arrival=$(sed -n "s/^figure reference $clock [^ ]* late \(-\?[0-9.]*\) early \(-\?[0-9.]*\)$/\1 \2/p" "$out/flat_$name.log")
      [ -n "$arrival" ] && references="$references $clock {$arrival}"
    done
    if [ "$annotation" != 0+0 ] || [ $(wc -w <<< "$references") != 6 ]; then
      figures="$figures $mode/$corner:flat_unparsed_or_unannotated(${annotation:-none})"
      failed=1
      continue
    fi

    if ! session view_$name env LIB_CORNER=$corner VIEW_LEF="$VIEW_LEF" VIEW_LATE="${views[$mode,$corner,late]}" \
        VIEW_EARLY="${views[$mode,$corner,early]}" VIEW_SDC="$sdc" PORT_TABLE="$out/view_$name.txt" \
        VIEW_WRAPPER="$out/wrapper.v" \
        openroad -threads 1 -no_init -exit scripts/views/wrapper.tcl \
        || ! grep -q '^figure done$' "$out/view_$name.log"; then
      figures="$figures $mode/$corner:view_session_failed"
      failed=1
      continue
    fi

    python3 scripts/views/compare.py --mode "$mode" --corner "$corner" --tolerance "$tolerance" \
      "$out/flat_$name.txt" "$out/view_$name.txt" > "$out/compare_$name.log" 2>&1
    compared=$?
    result=$(sed -n "s/^figure mode $mode corner $corner setup \(-\?[0-9.]*\) \([a-z_]*\) hold \(-\?[0-9.]*\) \([a-z_]*\) difference \([-+][0-9.]*\) tolerance [0-9.]* clock_to_output \([0-9.]*\) \([0-9.]*\) failures \([0-9]*\)$/\1 \2 \3 \4 \5 \6 \7 \8/p" "$out/compare_$name.log")
    seconds=$(( $(date +%s) - start ))
    if [ -z "$result" ]; then
      figures="$figures $mode/$corner:comparison_unparsed"
      failed=1
      continue
    fi
    read -r setup setup_group hold hold_group difference shortest longest count <<< "$result"
    figures="$figures $mode/$corner:setup=$setup($setup_group),hold=$hold($hold_group),difference=$difference/$tolerance,clock_to_output=$shortest..$longest,time=${seconds}s"
    checked=$((checked + 1))
    [ "$compared" != 0 ] || [ "$count" != 0 ] && failed=1
  done
  rm -f "$out/parasitics/$corner.spef"
done

expected=$(( $(wc -w <<< "$modes") * $(wc -w <<< "$corners") ))
if [ $checked != $expected ] || [ $expected = 0 ]; then
  figures="$figures checked=$checked/$expected"
  failed=1
fi

if [ $failed = 0 ]; then
  echo "view-check PASS $figures"
else
  grep -h '^failure ' "$out"/pins.log "$out"/compare_*.log 2>/dev/null | head -20
  echo "view-check FAIL $figures"
fi
exit $failed
