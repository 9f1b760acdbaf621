#!/usr/bin/env python3
"""markers.py REPORT NETS BLOCKAGES: a blockage box for every violation on a changed net; exits 0
when there is none, 3 when boxes were added and 1 when the report cannot be read."""
import re
import sys

try:
    text = open(sys.argv[1]).read()
    changed = set(open(sys.argv[2]).read().split())
except OSError as error:
    sys.exit('markers: %s' % error)

found = []
for block in re.split(r'(?=^violation type:)', text, flags=re.M):
    if not block.startswith('violation type:'):
        continue
    kind = re.match(r'violation type: (.*)', block).group(1).strip()
    sources = re.search(r'srcs: (.*)', block)
    box = re.search(r'bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)', block)
    if not sources or not box:
        sys.exit('markers: unparsed violation: %s' % block.strip()[:120])
    nets = {item.split(':', 1)[1] for item in sources.group(1).split() if item.startswith('net:')}
    if nets & changed:
        found.append((kind, sorted(nets), box.groups()))

for kind, nets, (x1, y1, x2, y2, layer) in found:
    print('markers: %s on %s at %s %s, %s' % (kind, layer, x1, y1, ' and '.join(nets)))
if not found:
    print('markers: no violation on a changed net')
    sys.exit(0)
with open(sys.argv[3], 'a') as handle:
    for kind, nets, (x1, y1, x2, y2, layer) in found:
        handle.write('%s %s %s %s %s\n' % (layer, x1, y1, x2, y2))
sys.exit(3)
