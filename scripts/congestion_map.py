#!/usr/bin/env python3
# Overflow map from a global route congestion report

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--step", type=float, default=50.0, help="bin size in um")
    args = parser.parse_args()

    overflow_re = re.compile(r"overflow:(\d+)")
    box_re = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    bins = {}
    total = 0
    pending = None
    markers = 0
    with open(args.report) as handle:
        for line in handle:
            found = overflow_re.search(line)
            if found:
                pending = int(found.group(1))
                continue
            found = box_re.search(line)
            if found and pending is not None:
                x = (float(found.group(1)) + float(found.group(3))) / 2
                y = (float(found.group(2)) + float(found.group(4))) / 2
                key = (int(x // args.step), int(y // args.step))
                bins[key] = bins.get(key, 0) + pending
                total += pending
                markers += 1
                pending = None
    if markers == 0:
        print(f"congestion_map: no overflow markers in {args.report}")
        return 0

    # Print the map with north at the top
    columns = range(max(key[0] for key in bins) + 1)
    rows = sorted({key[1] for key in bins}, reverse=True)
    print("y\\x  " + "".join(f"{int(c * args.step):>8}" for c in columns))
    for row in rows:
        print(f"{int(row * args.step):>4} " + "".join(f"{bins.get((c, row), 0):>8}" for c in columns))
    print(f"congestion_map: {markers} congested gcells, overflow {total}")
    if markers >= 9000:
        print("congestion_map: the router lists about 10,000 gcells at most, so the map may show only part of the overflow")
    return 0


if __name__ == "__main__":
    sys.exit(main())
