#!/usr/bin/env python3
# Count the global-route guides that cross a vertical cut, by layer and by
# the unit of each net's driver, to see whose wires fill a congested column.
# Run with: openroad -python -exit -no_splash scripts/cut_demand.py --odb DB --x UM

import argparse
import collections
import sys

import odb


def unit_of(net):
    # Synthesis names most gates at the top, so the net's own name, else the
    # names of the registers on it, give the unit: the name down to its
    # second level, without bit indices
    def trim(name):
        parts = name.replace("\\", "").split(".")
        head = ".".join(parts[:2]) if len(parts) > 2 else parts[0]
        return head.split("[")[0].split("$")[0]
    if "." in net.getName():
        return trim(net.getName()) + " (net)"
    for iterm in net.getITerms():
        name = iterm.getInst().getName()
        if "." in name:
            return trim(name) + " (pin)"
    if net.getBTerms():
        return "(port)"
    return "(none)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--x", type=float, nargs="+", required=True, help="cut positions in um")
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    cuts = [round(x * dbu) for x in args.x]
    counts = {cut: collections.Counter() for cut in cuts}
    layers = {cut: collections.Counter() for cut in cuts}
    guided = 0
    for net in block.getNets():
        guides = net.getGuides()
        if not guides:
            continue
        guided += 1
        unit = None
        for cut in cuts:
            for guide in guides:
                layer = guide.getLayer()
                if layer.getDirection() != "HORIZONTAL":
                    continue
                box = guide.getBox()
                if box.xMin() < cut < box.xMax():
                    if unit is None:
                        unit = unit_of(net)
                    counts[cut][unit] += 1
                    layers[cut][layer.getName()] += 1
    if guided == 0:
        print(f"cut_demand: FAIL, {args.odb} holds no global-route guides")
        return 1
    for cut, x in zip(cuts, args.x):
        total = sum(counts[cut].values())
        print(f"cut x={x:.1f} um: {total} horizontal guides crossing; by layer "
              + ", ".join(f"{name} {value}" for name, value in sorted(layers[cut].items())))
        for unit, value in counts[cut].most_common(args.top):
            print(f"  {value:>6}  {unit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
