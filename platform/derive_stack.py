#!/usr/bin/env python3
# Seven-metal ASAP7 platform

import argparse
import os
import re
import shutil
import sys

REMOVED_LAYERS = {"M8", "M9", "V7", "V8", "V9", "Pad"}
LAYER_WORD = re.compile(r"\b(" + "|".join(sorted(REMOVED_LAYERS)) + r")\b")

TECH_LEF = "lef/asap7_tech_1x_201209.lef"

# Files that are filtered line by line. Everything else is linked to the kit.
TCL_FILTERED = [
    "setRC.tcl",
    "fastroute.tcl",
    "openRoad/make_tracks.tcl",
    "openRoad/pdn/grid_strategy-M1-M2-M5-M6.tcl",
    "openRoad/pdn/BLOCKS_grid_strategy.tcl",
    "openRoad/pdn/BLOCK_grid_strategy.tcl",
    "openRoad/pdn/pdn.cfg",
]

# The OpenRCX rules file is read by layer count: each metal has one table per
# neighbour level up to LayerCount, in order, and OpenRCX crashes on a copy
# without the tables of levels 8 to 10. Changing LayerCount would be an edit,
# not a removal, so the file is copied unchanged. Its tables for M8, M9 and Pad
# are never looked up, because the derived technology has no such layer.
COPIED_UNCHANGED = ["rcx_patterns.rules", "config.mk"]


def lef_blocks(lines):
    """Yield (start, end, kind, name) for top-level LAYER, VIA, VIARULE and NONDEFAULTRULE blocks."""
    start = None
    kind = name = None
    for index, line in enumerate(lines):
        if start is None:
            match = re.match(r"^(LAYER|VIA|VIARULE|NONDEFAULTRULE)\s+(\S+)", line)
            if match and not line.rstrip().endswith(";"):
                start, kind, name = index, match.group(1), match.group(2)
        elif re.match(r"^\s*END\s+" + re.escape(name) + r"\s*$", line):
            yield start, index, kind, name
            start = None
    if start is not None:
        raise ValueError(f"unterminated {kind} {name} in technology LEF")


def derive_tech_lef(lines):
    drop = set()
    removed = []
    for start, end, kind, name in lef_blocks(lines):
        body = lines[start:end + 1]
        if kind == "LAYER":
            hit = name in REMOVED_LAYERS
        else:
            hit = any(re.match(r"^\s*LAYER\s+(\S+)\s*;", line) and
                      re.match(r"^\s*LAYER\s+(\S+)\s*;", line).group(1) in REMOVED_LAYERS
                      for line in body)
        if hit:
            drop.update(range(start, end + 1))
            removed.append(f"{kind} {name}")
    return [line for index, line in enumerate(lines) if index not in drop], removed


def derive_tcl(lines):
    kept = []
    removed = []
    for line in lines:
        code = line.split("#", 1)[0]
        if LAYER_WORD.search(code):
            removed.append(line.strip())
        else:
            kept.append(line)
    return kept, removed


def write_lines(path, lines):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.writelines(lines)


def read_lines(path):
    with open(path) as handle:
        return handle.readlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", default="build/platform/asap7_7m")
    args = parser.parse_args()

    kit = os.path.abspath(args.kit)
    out = args.out
    if not os.path.isfile(os.path.join(kit, TECH_LEF)):
        sys.exit(f"derive_stack: no technology LEF under {kit}")

    # Start from an empty folder
    if os.path.lexists(out):
        shutil.rmtree(out)
    os.makedirs(out)

    # Technology LEF
    lines, removed = derive_tech_lef(read_lines(os.path.join(kit, TECH_LEF)))
    write_lines(os.path.join(out, TECH_LEF), lines)
    print(f"derive_stack: {TECH_LEF}: removed {', '.join(removed)}")

    # RC, tracks, global route and grid scripts
    for name in TCL_FILTERED:
        source = os.path.join(kit, name)
        if not os.path.isfile(source):
            sys.exit(f"derive_stack: missing {source}")
        lines, removed = derive_tcl(read_lines(source))
        write_lines(os.path.join(out, name), lines)
        print(f"derive_stack: {name}: removed {len(removed)} line(s)")
        for line in removed:
            print(f"    {line}")

    for name in COPIED_UNCHANGED:
        write_lines(os.path.join(out, name), read_lines(os.path.join(kit, name)))
        print(f"derive_stack: {name}: copied unchanged")

    # Link every other kit file
    handled = {TECH_LEF, *TCL_FILTERED, *COPIED_UNCHANGED}
    linked = 0
    for root, _dirs, files in os.walk(kit):
        for file in files:
            relative = os.path.relpath(os.path.join(root, file), kit)
            if relative in handled:
                continue
            target = os.path.join(out, relative)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            os.symlink(os.path.join(kit, relative), target)
            linked += 1
    print(f"derive_stack: linked {linked} other kit file(s)")
    print(f"derive_stack: seven-metal platform in {out}")


if __name__ == "__main__":
    main()
