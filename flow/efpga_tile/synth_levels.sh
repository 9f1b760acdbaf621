#!/bin/bash
# Cell counts of the first synthesis by unit (hierarchical) and at three and five clusters, each
# run on one thread in its own work folder.
set -e
build=$(realpath -m ${BUILD:?})
export TMPDIR=/tmp
orfs="make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/efpga_tile/config.mk SDC_FILE=$PWD/$SDC \
  NUM_CORES=1 CORNER=WC SYNTH_HDL_FRONTEND=slang"
targets="clean_synth do-yosys-canonicalize do-yosys"

$orfs WORK_HOME=$build/orfs_hier SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 \
  DONT_USE_CELLS="$DONT_USE_CELLS" $targets > $build/logs/synth_hier.log 2>&1 &
for clusters in 3 5; do
  $orfs WORK_HOME=$build/orfs_c$clusters VERILOG_DEFINES=-DEFPGA_CLUSTERS=$clusters \
    DONT_USE_CELLS="$DONT_USE_CELLS" $targets > $build/logs/synth_c$clusters.log 2>&1 &
done
wait

for folder in orfs_hier orfs_c3 orfs_c5; do
  awk -v folder=$folder '/design hierarchy/ {hierarchy = 1}
    /Chip area for module .\\efpga_tile.:/ && !hierarchy {area = $NF}
    hierarchy && $NF == "efpga_tile" {print folder ": " $1 " cells, " $2 " um2"; done = 1; exit}
    / cells$/ && !hierarchy && !cells {cells = $1}
    END {if (!done) print folder ": " cells " cells, " area " um2"}' \
    $build/$folder/reports/asap7/efpga_tile/base/synth_stat.txt
done
