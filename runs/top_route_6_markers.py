"""Count a detailed-route marker report by type and layer and by 20 x 10 um bin.

Used for run top-route-6 (runs/top_route_6.rst) on the router's report after its fifth
iteration. Usage: python3 runs/top_route_6_markers.py REPORT
"""
import collections
import re
import sys

text = open(sys.argv[1]).read()
blocks = text.split('violation type:')[1:]
by_type = collections.Counter()
by_bin = collections.Counter()
unparsed = 0
for block in blocks:
    kind = block.split('\n')[0].strip()
    box = re.search(r'bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)\s*\) on Layer (\S+)', block)
    if not box:
        unparsed += 1
        continue
    x, y, layer = float(box.group(1)), float(box.group(2)), box.group(5)
    by_type[(kind, layer)] += 1
    by_bin[(int(x // 20) * 20, int(y // 10) * 10)] += 1
print(f'markers {len(blocks)}, unparsed {unparsed}')
for (kind, layer), count in by_type.most_common():
    print(f'  {count:5d} {kind} on {layer}')
for (x, y), count in by_bin.most_common():
    print(f'  {count:5d} in x {x} to {x + 20} um, y {y} to {y + 10} um')
if unparsed:
    sys.exit(1)
