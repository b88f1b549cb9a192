#!/usr/bin/env python3
# Seven-metal stack check

import argparse
import os
import re
import sys

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
TOP_METAL = 7


def above_top(name):
    """True for a metal above M7, a cut above V6, or the pad layer."""
    match = re.fullmatch(r"([MV])(\d+)", name)
    if match:
        level = int(match.group(2))
        return level > TOP_METAL if match.group(1) == "M" else level >= TOP_METAL
    return name.lower() == "pad"


def read_lines(path):
    with open(path) as handle:
        return handle.read().splitlines()


def is_subsequence(derived, original):
    """Return the first derived line that cannot be matched in order, or None."""
    position = 0
    for number, line in enumerate(derived, 1):
        while position < len(original) and original[position] != line:
            position += 1
        if position == len(original):
            return number, line
        position += 1
    return None


def code_words(lines):
    for number, line in enumerate(lines, 1):
        code = line.split("#", 1)[0]
        for word in re.findall(r"[A-Za-z]+\d*", code):
            yield number, word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--derived", default="build/platform/asap7_7m")
    args = parser.parse_args()

    kit = os.path.abspath(args.kit)
    derived = args.derived
    failures = []

    for folder in (kit, derived):
        if not os.path.isdir(folder):
            print(f"check_stack: ERROR: no folder {folder}")
            return 2
    if not os.path.isfile(os.path.join(derived, TECH_LEF)):
        print(f"check_stack: ERROR: no technology LEF in {derived}")
        return 2

    # Compare every kit file with its derived counterpart
    filtered = 0
    linked = 0
    for root, _dirs, files in os.walk(kit):
        for file in files:
            relative = os.path.relpath(os.path.join(root, file), kit)
            target = os.path.join(derived, relative)
            if not os.path.lexists(target):
                failures.append(f"{relative}: missing from the derived platform")
            elif os.path.islink(target):
                if os.path.realpath(target) != os.path.realpath(os.path.join(kit, relative)):
                    failures.append(f"{relative}: link does not point to the kit's file")
                linked += 1
            else:
                miss = is_subsequence(read_lines(target), read_lines(os.path.join(kit, relative)))
                if miss:
                    failures.append(f"{relative}:{miss[0]}: line not in the kit's file in this order: {miss[1].strip()!r}")
                filtered += 1
    for root, _dirs, files in os.walk(derived):
        for file in files:
            relative = os.path.relpath(os.path.join(root, file), derived)
            if not os.path.lexists(os.path.join(kit, relative)):
                failures.append(f"{relative}: not a kit file")
    print(f"check_stack: {filtered} filtered file(s) compared line by line, {linked} link(s) checked")

    # Check the technology LEF
    lef = read_lines(os.path.join(derived, TECH_LEF))
    routing = []
    layer = None
    for line in lef:
        match = re.match(r"^LAYER\s+(\S+)\s*$", line)
        if match:
            layer = match.group(1)
            if above_top(layer):
                failures.append(f"{TECH_LEF}: layer {layer} above M7")
        elif re.match(r"^END\s+\S+\s*$", line):
            layer = None
        elif layer and layer not in routing and re.match(r"^\s*TYPE\s+ROUTING\s*;", line):
            routing.append(layer)
    for number, word in code_words(lef):
        if above_top(word):
            failures.append(f"{TECH_LEF}:{number}: names {word}")
    expected = [f"M{level}" for level in range(1, TOP_METAL + 1)]
    if routing != expected:
        failures.append(f"{TECH_LEF}: routing layers {routing}, expected {expected}")
    print(f"check_stack: routing layers {' '.join(routing)}")

    # Check RC, tracks and grid scripts
    scripts = ["setRC.tcl", "fastroute.tcl", "openRoad/make_tracks.tcl"]
    pdn = os.path.join(derived, "openRoad", "pdn")
    if os.path.isdir(pdn):
        scripts += [os.path.join("openRoad", "pdn", name) for name in sorted(os.listdir(pdn))]
    for name in scripts:
        path = os.path.join(derived, name)
        if not os.path.isfile(path):
            failures.append(f"{name}: missing")
            continue
        if os.path.islink(path):
            failures.append(f"{name}: linked, not filtered")
        for number, word in code_words(read_lines(path)):
            if above_top(word):
                failures.append(f"{name}:{number}: names {word}")
    tracks = {word for line in read_lines(os.path.join(derived, "openRoad/make_tracks.tcl"))
              for word in re.findall(r"^\s*make_tracks\s+(\S+)", line)}
    print(f"check_stack: tracks on {' '.join(sorted(tracks))}")
    rc_layers = {word for line in read_lines(os.path.join(derived, "setRC.tcl"))
                 for word in re.findall(r"-(?:layer|via)\s+(\S+)", line)}
    print(f"check_stack: RC set on {' '.join(sorted(rc_layers))}")

    for failure in failures:
        print(f"check_stack: FAIL: {failure}")
    if failures:
        print(f"check_stack: FAIL ({len(failures)} finding(s))")
        return 1
    print("check_stack: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
