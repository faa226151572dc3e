"""Counts a detailed router marker report (detailed_route -output_drc) by
type, by layer and by square tile, for reading where violations lie.

Usage: python3 scripts/drc_map.py REPORT [TILE_UM]
"""
import collections
import re
import sys
# Summarize a DRT marker report: counts by type and by 20 um tile.
f=sys.argv[1]; tile=float(sys.argv[2]) if len(sys.argv)>2 else 20
types=collections.Counter(); tiles=collections.Counter(); layers=collections.Counter()
cur=None
for line in open(f):
    m=re.match(r'\s*violation type: (.*)',line)
    if m: cur=m.group(1).strip(); continue
    m=re.search(r'bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)\s*\) on Layer (\S+)',line)
    if m:
        x=(float(m.group(1))+float(m.group(3)))/2; y=(float(m.group(2))+float(m.group(4)))/2
        types[cur]+=1; layers[m.group(5)]+=1; tiles[(int(x//tile),int(y//tile))]+=1
print(sum(types.values()),'markers')
print(types.most_common(12)); print(layers.most_common())
xs=max(k[0] for k in tiles)+1; ys=max(k[1] for k in tiles)+1
for j in reversed(range(ys)):
    print('%4d '%(j*tile)+' '.join('%4d'%tiles[(i,j)] for i in range(xs)))
