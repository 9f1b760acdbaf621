#!/bin/sh
# run.sh cts|trim SCRIPT OUT
# One clock stage of the top on a copy of the build's database, with this case's tile latency, as
# the Makefile runs it otherwise.
set -e
stage=$1
script=$2
out=$3
build=build/efpga_top
views=build/efpga_tile/views
case $stage in
  cts) input=4_place.odb; output=5_cts.odb; latency=clock_tree.tcl; export TOP_CORNERS='SS FF' ;;
  trim) input=7_route.odb; output=7_trim.odb; latency=clock_trim.tcl ;;
  *) echo "run.sh: stage cts or trim" >&2; exit 1 ;;
esac
mkdir -p "$out"
cp $build/$input "$out/$input"
env INPUT="$out/$input" OUTPUT="$out/$output" TILE_LATENCY=tests/cases/lead_gap/$latency \
  ASAP7_USE_VT='RVT LVT' SDC=constraints/efpga_top/func.sdc \
  TILE_LEF=$views/efpga_tile.lef TILE_LIB_SS=$views/efpga_tile_SS.lib \
  TILE_LIB_TT=$views/efpga_tile_TT.lib TILE_LIB_FF=$views/efpga_tile_FF.lib \
  taskset -c ${TOP_CPUS:-8-11} openroad -threads 4 -exit -no_init "$script" > "$out/$stage.log" 2>&1
