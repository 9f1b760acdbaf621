#!/bin/bash
# gds.sh DESIGN DEF GDS "EXTRA_LEFS" "EXTRA_GDS"
# Streams a routed DEF and merges the kit's cell layouts (and those of any hardened block).
set -euo pipefail
design=$1
def=$2
gds=$3
extra_lefs=${4:-}
extra_gds=${5:-}

platform=$FLOW_HOME/platforms/asap7
work=$(dirname "$def")
mkdir -p "$work" "$(dirname "$gds")"

# cell layouts of every threshold in use
cell_gds=""
cell_lefs=""
for vt in ${ASAP7_USE_VT:?}; do
  tag=$(case $vt in RVT) echo R ;; LVT) echo L ;; SLVT) echo SL ;; esac)
  cell_gds="$cell_gds $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds"
  cell_lefs="$cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef"
done

# The technology file's LEF paths count from the DEF's folder, so it is written beside the DEF.
cp $platform/lef/asap7_tech_1x_201209.lef "$work/klayout_tech.lef"
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt \
  --output "$work/klayout.lyt" \
  --lef-files "$work/klayout_tech.lef" $cell_lefs $extra_lefs \
  --reference-dir "$work"

klayout -zz -rd design_name=$design \
  -rd in_def="$def" \
  -rd in_files="$cell_gds $extra_gds" \
  -rd seal_file="" \
  -rd out_file="$gds" \
  -rd tech_file="$work/klayout.lyt" \
  -rd layer_map="" \
  -rd allow_empty="DFFHQN[VH][24].*" \
  -r $FLOW_HOME/util/def2stream.py

# a stream that lost its vias or cells is not a layout
test -s "$gds"
