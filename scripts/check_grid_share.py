# Grid share of the M6 and M7 tracks

import argparse
import bisect
import os
import sys

import odb

NAME = "grid-share"
LAYERS = ("M6", "M7")


def say(message):
    print(f"{NAME}: {message}", flush=True)


def spacing_of(layer, width, length):
    """Spacing that a signal wire must keep from a supply shape of this width."""
    if layer.hasV55SpacingRules():
        return layer.findV55Spacing(width, length)
    return layer.getSpacing()


def merged_length(intervals):
    total = 0
    end = None
    for low, high in sorted(intervals):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


def measure(block, layer, core):
    """Share of the layer's track length in the core that the supply shapes
    and their spacing take, with the count of straps (shapes that run at
    least half the core)."""
    vertical = layer.getDirection() == "VERTICAL"
    grid = block.findTrackGrid(layer)
    if grid is None:
        return None
    low, high = (core.xMin(), core.xMax()) if vertical else (core.yMin(), core.yMax())
    along_low, along_high = (core.yMin(), core.yMax()) if vertical else (core.xMin(), core.xMax())
    tracks = sorted(set(c for c in (grid.getGridX() if vertical else grid.getGridY()) if low <= c <= high))
    half_wire = layer.getWidth() // 2
    blocked = {}
    straps = 0
    shapes = 0
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer() is None or box.getTechLayer().getName() != layer.getName():
                    continue
                shapes += 1
                if vertical:
                    across_low, across_high, start, end = box.xMin(), box.xMax(), box.yMin(), box.yMax()
                else:
                    across_low, across_high, start, end = box.yMin(), box.yMax(), box.xMin(), box.xMax()
                start, end = max(start, along_low), min(end, along_high)
                if end <= start:
                    continue
                if end - start >= (along_high - along_low) / 2:
                    straps += 1
                keep = spacing_of(layer, across_high - across_low, end - start) + half_wire
                first = bisect.bisect_right(tracks, across_low - keep)
                last = bisect.bisect_left(tracks, across_high + keep)
                for track in tracks[first:last]:
                    blocked.setdefault(track, []).append((start, end))
    taken = sum(merged_length(intervals) for intervals in blocked.values())
    available = len(tracks) * (along_high - along_low)
    return {
        "direction": "vertical" if vertical else "horizontal",
        "tracks": len(tracks),
        "touched": len(blocked),
        "shapes": shapes,
        "straps": straps,
        "share": 100.0 * taken / available if available else 0.0,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args([word for word in sys.argv[1:] if word != "--"])

    if not os.path.isfile(args.odb):
        say(f"FAIL, no database {args.odb}")
        return 1
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None or db.getChip() is None or db.getChip().getBlock() is None:
        say(f"FAIL, cannot read {args.odb}")
        return 1
    block = db.getChip().getBlock()
    tech = db.getTech()
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    say(f"read {args.odb}: core {core.dx() / dbu:.1f} x {core.dy() / dbu:.1f} um")
    supplies = [net.getName() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
    if not supplies:
        say("FAIL, no supply nets in the database")
        return 1

    # Measure each layer
    errors = []
    rows = []
    for name in LAYERS:
        layer = tech.findLayer(name)
        if layer is None:
            errors.append(f"no layer {name} in the technology")
            continue
        figures = measure(block, layer, core)
        if figures is None or figures["tracks"] == 0:
            errors.append(f"{name} has no tracks in the core")
            continue
        say(f"{name}: {figures['tracks']} {figures['direction']} tracks, {figures['shapes']} supply shapes, "
            f"{figures['straps']} straps, {figures['share']:.1f}% of the track length taken")
        if figures["straps"] == 0:
            errors.append(f"{name} has no straps of {' or '.join(supplies)}")
        rows.append((name, figures))

    # Record the figures
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write(f"Power grid share of the routing tracks in the core of {block.getName()}\n")
        handle.write(f"database {args.odb}, supply nets {', '.join(supplies)}\n")
        handle.write("A track counts as taken where a supply shape, widened by the spacing that its width needs\n")
        handle.write("and half a signal wire, covers its centre line.\n\n")
        handle.write(f"{'layer':<6} {'direction':<11} {'tracks':>7} {'shapes':>7} {'straps':>7} {'share':>7}\n")
        for name, figures in rows:
            handle.write(f"{name:<6} {figures['direction']:<11} {figures['tracks']:>7} {figures['shapes']:>7} "
                         f"{figures['straps']:>7} {figures['share']:>6.1f}%\n")
    say(f"report written to {args.report}")

    if errors:
        for error in errors:
            say(f"error: {error}")
        say(f"FAIL, {len(errors)} error(s)")
        return 1
    say("PASS, " + ", ".join(f"{name} {figures['share']:.1f}%" for name, figures in rows) + " of the track length taken by the grid")
    return 0


if __name__ == "__main__":
    sys.exit(main())
