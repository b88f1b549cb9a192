# GDS layers up to M7

import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db

NAME = "gds-layers"
FORBIDDEN = {"M8", "M9", "V7", "V8", "V9", "Pad"}
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout")


def say(message):
    print(f"{NAME}: {message}", flush=True)


def read_layer_map(properties_path, technology_path):
    """Layer and datatype to name, from the kit's layer properties (every
    drawn, pin, label, net and blockage purpose) and the LEF/DEF map of its
    technology file (die area and boundary)."""
    names = {}
    root = ElementTree.parse(properties_path).getroot()
    for entry in root.iter("properties"):
        source = entry.findtext("source") or ""
        label = entry.findtext("name") or ""
        match = re.match(r"^(\d+)/(\d+)@", source)
        found = re.match(r"^\s*\d+\s*/\s*\d+\s+(\S+)", label)
        if match and found:
            names[(int(match.group(1)), int(match.group(2)))] = found.group(1)
    with open(technology_path) as handle:
        text = handle.read()
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        names.setdefault((int(layer), int(datatype)), name.split(".")[0])
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-properties", default=os.path.join(KIT, "asap7.lyp"))
    parser.add_argument("--technology", default=os.path.join(KIT, "asap7.lyt"))
    args = parser.parse_args()

    for path in (args.gds, args.layer_properties, args.technology):
        if not os.path.isfile(path):
            say(f"FAIL, no file {path}")
            return 1
    names = read_layer_map(args.layer_properties, args.technology)
    if not any(name == "M7" for name in names.values()) or not any(name == "M8" for name in names.values()):
        say(f"FAIL, the layer map from {args.layer_properties} names no M7 or M8")
        return 1
    say(f"layer map: {len(names)} layer and datatype pairs from {args.layer_properties} and {args.technology}")

    # Count the shapes of every cell on each layer
    layout = klayout.db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    say(f"read {args.gds}: {layout.cells()} cells, top {', '.join(tops) or 'none'}")
    if not tops:
        say("FAIL, the GDS has no top cell")
        return 1
    counts = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        total = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if total:
            counts[(info.layer, info.datatype)] += total
    if not counts:
        say("FAIL, the GDS holds no shapes")
        return 1

    # Judge each layer
    errors = []
    for (layer, datatype), total in sorted(counts.items()):
        name = names.get((layer, datatype))
        if name is None:
            errors.append(f"{total} shapes on {layer}/{datatype}, which the layer map does not know")
        elif name in FORBIDDEN:
            errors.append(f"{total} shapes on {name} ({layer}/{datatype}), above M7")
    used = sorted({names.get(key, f"{key[0]}/{key[1]}") for key in counts})
    say(f"{sum(counts.values())} shapes on {len(counts)} layer and datatype pairs: {' '.join(used)}")
    if errors:
        for error in errors:
            say(f"error: {error}")
        say(f"FAIL, {len(errors)} layer(s) above M7 or unknown")
        return 1
    say("PASS, no shape above M7 and no unknown layer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
