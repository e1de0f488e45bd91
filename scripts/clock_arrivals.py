#!/usr/bin/env python3
# ============================================================================
# clock_arrivals.py  Clock arrivals of scripts/clock_arrivals.tcl by unit
# ============================================================================
"""Print mean, least and latest arrival and the count of each unit group.

A group is the instance path up to the unit (the z-channels down to their
registers' names, their layer queues apart). A line that does not parse
stops the script.
"""
import collections
import re
import statistics
import sys


def group(name):
    zchannel = re.search(r'g_channel\[(\d)\]\.u_zchannel\.(g_layer\[\d\]\.u_queue\.)?([A-Za-z_]+)', name)
    if zchannel:
        layer = zchannel.group(2) or ''
        return 'channel %s %s%s' % (zchannel.group(1), layer[:11], zchannel.group(3))
    parts = re.sub(r'\[\d+\]', '[]', name).split('.')
    return '.'.join(parts[:2] if parts[0] == 'u_tracklet_path' else parts[:1])


def main(path):
    groups = collections.defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit('%s:%d: not "instance arrival": %r' % (path, number, line))
            groups[group(fields[0])].append(float(fields[1]))
    if not groups:
        sys.exit('%s: no arrivals' % path)
    rows = sorted((statistics.mean(v), min(v), max(v), len(v), k) for k, v in groups.items())
    print('%8s %8s %8s %6s  %s' % ('mean', 'least', 'latest', 'count', 'group'))
    for row in rows:
        print('%8.3f %8.3f %8.3f %6d  %s' % row)


if __name__ == '__main__':
    if len(sys.argv) != 2:
        sys.exit('usage: clock_arrivals.py ARRIVALS')
    main(sys.argv[1])
