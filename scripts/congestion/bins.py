# Overflow of a global-route congestion report by 10 um of x and by 20 um square: bins.py REPORT

import collections
import re
import sys

pattern = re.compile(r"violation type: (\w+) congestion\n\tsrcs: .*\n\tcomment: capacity:\d+ usage:\d+ "
                     r"overflow:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\)")
by_x = collections.Counter()
by_square = collections.Counter()
for kind, overflow, x, y in pattern.findall(open(sys.argv[1]).read()):
    by_x[int(float(x) // 10) * 10] += int(overflow)
    by_square[(kind, int(float(x) // 20) * 20, int(float(y) // 20) * 20)] += int(overflow)

print("overflow by x (um):", " ".join(f"{x}:{count}" for x, count in sorted(by_x.items())))
for (kind, x, y), count in by_square.most_common(10):
    print(f"{kind:10s} x {x:3d} to {x + 20:3d} um, y {y:3d} to {y + 20:3d} um: {count}")
