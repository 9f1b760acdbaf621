#!/bin/bash
# layout picture of the tile: cells coloured by kind
set -e
boxes=${BUILD:?}/image/efpga_tile.boxes
mkdir -p $(dirname $boxes)
INPUT=$INPUT OUTPUT=$boxes openroad -exit -no_init flow/efpga_tile/image.tcl > $BUILD/image/boxes.log 2>&1
$PYTHON_EXE flow/efpga_tile/image.py $boxes $OUTPUT
