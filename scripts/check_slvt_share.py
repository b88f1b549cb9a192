# SLVT share of the standard cells

import argparse
import collections
import os
import re
import sys

import odb

NAME = "slvt-share"
LIMIT_PCT = 25.0
PHYSICAL_CLASSES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP_PRE", "ENDCAP_POST"}


def say(message):
    print(f"{NAME}: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    args = parser.parse_args([word for word in sys.argv[1:] if word != "--"])

    if not os.path.isfile(args.odb):
        say(f"FAIL, no database {args.odb}")
        return 1
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None or db.getChip() is None or db.getChip().getBlock() is None:
        say(f"FAIL, cannot read {args.odb}")
        return 1
    block = db.getChip().getBlock()
    say(f"read {args.odb}: {len(block.getInsts())} instances")

    # Count logic cells by flavour. Taps, fill and decap carry no logic, so
    # they are left out, which makes the share higher than over all instances.
    flavours = collections.Counter()
    left_out = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            left_out["macro"] += 1
            continue
        if master.isFiller() or master.getType() in PHYSICAL_CLASSES or name.startswith("DECAP"):
            left_out["tap, fill or decap"] += 1
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", name)
        if match is None:
            say(f"FAIL, cannot tell the flavour of {name} ({inst.getName()})")
            return 1
        flavours[match.group(1)] += 1
    cells = sum(flavours.values())
    say("left out: " + ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())))
    say("logic cells by flavour: " + ", ".join(f"{flavour} {count}" for flavour, count in sorted(flavours.items())))
    if cells == 0:
        say("FAIL, no logic cells in the database")
        return 1

    share = 100.0 * flavours["SL"] / cells
    if share > LIMIT_PCT:
        say(f"FAIL, SLVT is {share:.1f}% of {cells} logic cells ({flavours['SL']}), over the specification's {LIMIT_PCT:.0f}%")
        return 1
    say(f"PASS, SLVT is {share:.1f}% of {cells} logic cells ({flavours['SL']}), limit {LIMIT_PCT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
