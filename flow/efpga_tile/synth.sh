#!/bin/bash
# ORFS synthesis of the tile into the build folder, netlist copied to synth/
set -e
build=$(realpath -m ${BUILD:?})
orfs="make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/efpga_tile/config.mk WORK_HOME=$build/orfs \
  SDC_FILE=$PWD/$SDC NUM_CORES=$NUM_CORES CORNER=WC SYNTH_HDL_FRONTEND=slang"
export TMPDIR=/tmp

$orfs clean_synth
$orfs DONT_USE_CELLS="$DONT_USE_CELLS" synth
mkdir -p $build/synth
cp $build/orfs/results/asap7/$DESIGN/base/1_2_yosys.v $build/synth/$DESIGN.v
cp $build/orfs/reports/asap7/$DESIGN/base/synth_stat.txt $build/synth/$DESIGN.stat.txt
