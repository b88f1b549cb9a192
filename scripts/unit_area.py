"""Standard-cell area of each unit in a flat database, and where it sits.

Cells are labelled by unit as scripts/unit_labels.py describes; cells that the
labelling never reaches are counted as 'unlabelled'. For each unit the table
gives the 10th, 50th and 90th percentile of its cells' x positions.

Usage: openroad -python -exit scripts/unit_area.py --odb DB [--max-fanout N]
"""

import argparse
import collections
import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_labels import label_cells  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--max-fanout", type=int, default=64)
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    if block is None:
        sys.exit("unit_area: no block in " + args.odb)
    dbu = block.getDbUnitsPerMicron()
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    try:
        label = label_cells(block, args.max_fanout)
    except ValueError as error:
        sys.exit("unit_area: %s" % error)
    area = collections.Counter()
    count = collections.Counter()
    xs = collections.defaultdict(list)
    for inst in cells:
        unit = label.get(inst.getId(), "unlabelled")
        master = inst.getMaster()
        area[unit] += master.getWidth() * master.getHeight() / dbu / dbu
        count[unit] += 1
        if unit != "unlabelled":
            box = inst.getBBox()
            xs[unit].append((box.xMin() + box.xMax()) / 2 / dbu)

    total = sum(area.values())
    print("unit_area: %s, %d cells, %.0f um2" % (args.odb, len(cells), total))
    print("%-22s %8s %10s %6s %8s %8s %8s" % ("unit", "cells", "area um2", "share", "x 10%", "x 50%", "x 90%"))
    for unit, value in area.most_common():
        spread = sorted(xs[unit])
        if spread:
            tenth, half, ninth = (spread[int(f * (len(spread) - 1))] for f in (0.1, 0.5, 0.9))
            where = "%8.1f %8.1f %8.1f" % (tenth, half, ninth)
        else:
            where = "%8s %8s %8s" % ("-", "-", "-")
        print("%-22s %8d %10.0f %5.1f%% %s" % (unit, count[unit], value, 100 * value / total, where))


if __name__ == "__main__":
    main()
