#!/bin/bash
# stage.sh NAME OUTPUT "INPUTS" COMMAND...
# Runs COMMAND when the content of INPUTS or the command line differs from the last good run, or
# OUTPUT is missing. The stamp is kept beside the logs.
set -o pipefail
name=$1
output=$2
inputs=$3
shift 3

build=${BUILD:?}
mkdir -p $build/stamps $build/logs
stamp=$build/stamps/$name.md5
log=$build/logs/$name.log

for input in $inputs; do
  if [ ! -e "$input" ]; then
    echo "$name: missing input $input" >&2
    exit 1
  fi
done
digest=$( (cat $inputs; echo "$*"; env | grep -E '^(ASAP7_USE_VT|SDC|DESIGN|NUM_CORES|LIB_CORNER|GLIBC_TUNABLES)=' | sort) | md5sum | cut -d' ' -f1)

if [ -e "$output" ] && [ -e "$stamp" ] && [ "$(cat $stamp)" = "$digest" ]; then
  echo "$name: up to date"
  exit 0
fi

rm -f $stamp
echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" > $log 2>&1; then
  tail -n 20 $log
  echo "$name: failed, see $log" >&2
  exit 1
fi
echo "$digest" > $stamp
echo "$name: done in $(( $(date +%s) - start )) s"
