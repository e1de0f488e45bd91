#!/usr/bin/env python3
# ============================================================================
# congestion_map.py  Global-route overflow of a congestion report, by region
# ============================================================================
#
# Usage: scripts/congestion_map.py REPORT [BIN_UM]
# Reads the global router's congestion report (violation type, comment with
# capacity, usage and overflow, bbox) and prints the total overflow by
# direction, the overflow over routing cells of zero capacity, and the
# bins of BIN_UM (200 by default) that hold the most. It fails on an empty
# or unreadable report.

import re
import sys
from collections import defaultdict


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: congestion_map.py REPORT [BIN_UM]")
    size = float(sys.argv[2]) if len(sys.argv) > 2 else 200.0
    kind = None
    comment = None
    total = defaultdict(int)
    blocked = defaultdict(int)
    bins = defaultdict(int)
    entries = 0
    with open(sys.argv[1]) as report:
        for line in report:
            line = line.strip()
            match = re.match(r"violation type: (\w+) congestion", line)
            if match:
                kind, comment = match.group(1), None
                continue
            match = re.match(r"comment: capacity:(\d+) usage:(\d+) overflow:(\d+)", line)
            if match:
                comment = tuple(int(value) for value in match.groups())
                continue
            match = re.match(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                if kind is None or comment is None:
                    sys.exit(f"unparsed entry before: {line}")
                x1, y1, x2, y2 = (float(value) for value in match.groups())
                capacity, usage, overflow = comment
                total[kind] += overflow
                if capacity == 0:
                    blocked[kind] += overflow
                bins[(int(x1 // size), int(y1 // size))] += overflow
                entries += 1
                kind = comment = None
    if entries == 0:
        sys.exit("no overflow entry found in the report")
    print(f"entries {entries}")
    for kind in sorted(total):
        print(f"{kind:10s} overflow {total[kind]:6d}, of it {blocked[kind]:6d} in routing cells of zero capacity")
    print(f"bins of {size:.0f} um with the most overflow:")
    for (bx, by), overflow in sorted(bins.items(), key=lambda item: -item[1])[:12]:
        print(f"  x {bx * size:6.0f}-{(bx + 1) * size:6.0f}  y {by * size:6.0f}-{(by + 1) * size:6.0f}  {overflow:6d}")


if __name__ == "__main__":
    main()
