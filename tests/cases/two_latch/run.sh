#!/bin/sh
set -e
cd "$(dirname "$0")"
out=${1:-../../../build/sdc/two_latch}
mkdir -p "$out"
rm -f "$out"/*.log
for corner in SS TT FF; do
  export CORNER=$corner

  # pulse drawn with its width, every latch captured by its own pulse
  export PULSE=width
  VARIANT=ideal MULTICYCLE=0 PROPAGATED=0 sta -no_splash -exit run_sta.tcl > "$out/${corner}_ideal.log" 2>&1 || true
  VARIANT=ideal_mc MULTICYCLE=1 PROPAGATED=0 sta -no_splash -exit run_sta.tcl > "$out/${corner}_ideal_mc.log" 2>&1 || true
  VARIANT=prop_mc MULTICYCLE=1 PROPAGATED=1 sta -no_splash -exit run_sta.tcl > "$out/${corner}_prop_mc.log" 2>&1 || true
  VARIANT=prop_mc_w MULTICYCLE=1 PROPAGATED=1 WIDTH_IN_WAVEFORM=1 \
    sta -no_splash -exit run_sta.tcl > "$out/${corner}_prop_mc_w.log" 2>&1 || true

  # pulse drawn with no width, captured by the next pulse
  export PULSE=zero
  VARIANT=ideal_next MULTICYCLE=0 PROPAGATED=0 sta -no_splash -exit run_sta.tcl > "$out/${corner}_ideal_next.log" 2>&1 || true
  VARIANT=prop_next MULTICYCLE=0 PROPAGATED=1 sta -no_splash -exit run_sta.tcl > "$out/${corner}_prop_next.log" 2>&1 || true
done
if grep -l '^Error' "$out"/*.log; then
  exit 1
fi
grep -h '^PULSE' "$out"/*_ideal.log
grep -h '^CHECK' "$out"/*.log
grep -h '^THROUGH' "$out"/*.log
