#!/bin/bash
# borrow.sh ODB SPEF_DIR OUT: the borrow carry-over check on the tile in each mode at SS and FF
set -uo pipefail
odb=$1
spef_dir=$2
out=$3
mkdir -p $out
status=0
for mode in func load; do
  for corner in SS FF; do
    log=$out/$mode.$corner.log
    if [ ! -s "$odb" ] || [ ! -s "$spef_dir/$corner.spef" ]; then
      echo "borrow: $mode $corner input missing"
      status=1
      continue
    fi
    env ODB=$odb SPEF=$spef_dir/$corner.spef SDC=constraints/efpga_tile/$mode.sdc MODE=$mode LIB_CORNER=$corner \
      ASAP7_USE_VT="${ASAP7_USE_VT:-RVT LVT}" SIGNOFF_CORNER=$corner \
      timeout 1800 openroad -threads ${BORROW_THREADS:-4} -exit -no_init scripts/borrow/borrow.tcl > $log 2>&1
    line=$(grep '^borrow: .* registers ' $log | tail -1)
    if [ -z "$line" ]; then
      echo "borrow: $mode $corner gave no verdict, see $log"
      status=1
      continue
    fi
    echo "$line"
    case "$line" in
      *" pass") ;;
      *) status=1 ;;
    esac
  done
done
exit $status
