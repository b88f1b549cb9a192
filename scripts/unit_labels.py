"""Unit of each standard cell in a flat database.

Flat synthesis keeps the unit in the names of registers only. Each register is
labelled by its unit (the first level of its name, with the descriptor lanes
apart from the descriptor cache's control), and every other cell takes the
label of the nearest register, found by a breadth-first walk over signal nets
of at most max_fanout pins. Cells that the walk never reaches (clock, tap,
fill and tie cells, buffers on wide nets) have no label.
"""

import collections
import re


def unit_of(name):
    """Unit of a register name, or None."""
    name = name.replace("\\", "")
    lane = re.match(r"u_desc_cache\.u_lane(\d)", name)
    if lane:
        return "descriptor lane " + lane.group(1)
    first = name.split(".")[0]
    if first == "u_desc_cache":
        return "descriptor control"
    if first.startswith("u_"):
        return first[2:].replace("_", " ")
    return None


def label_cells(block, max_fanout=64):
    """Map each labelled cell's id to its unit."""
    label = {}
    queue = collections.deque()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.isSequential():
            continue
        unit = unit_of(inst.getName())
        if unit:
            label[inst.getId()] = unit
            queue.append(inst)
    if not queue:
        raise ValueError("no named register found")
    while queue:
        inst = queue.popleft()
        unit = label[inst.getId()]
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                continue
            terms = net.getITerms()
            if len(terms) > max_fanout:
                continue
            for other in terms:
                neighbour = other.getInst()
                if neighbour.getId() in label:
                    continue
                master = neighbour.getMaster()
                if master.isBlock() or master.isSequential():
                    continue
                label[neighbour.getId()] = unit
                queue.append(neighbour)
    return label
