#!/bin/bash
# The ECO, then the router's rule check of its database around the changed nets. A violation on a
# changed net gets a blockage in the scratch copy, and the nets are routed again, three rounds at most.
# The blockages found so far are committed in eco/blockages.txt, so a build of the same base routes
# once.
set -euo pipefail
name=${OUTPUT%.odb}
blockages=$name.blockages
# the output folder is new in a build begun empty
mkdir -p "$(dirname "$OUTPUT")"
cp eco/blockages.txt $blockages
for round in 1 2 3; do
  echo "eco: round $round"
  env BLOCKAGES=$blockages openroad -python -threads 4 -exit -no_init eco/lock.py
  env INPUT=$OUTPUT NETS=$name.nets OUTPUT=$name.drc.rpt openroad -threads 4 -exit -no_init eco/check.tcl
  status=0
  python3 eco/markers.py $name.drc.rpt $name.nets $blockages || status=$?
  if [ $status = 0 ]; then
    exit 0
  fi
  if [ $status != 3 ]; then
    exit 1
  fi
done
echo "eco: violations on changed nets are left after three rounds"
exit 1
