# SLVT swap case

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--share", type=float, default=40.0)
args = parser.parse_args([word for word in sys.argv[1:] if word != "--"])

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()

# Count the logic cells and swap LVT ones to their SLVT twins up to the share
logic = [inst for inst in block.getInsts() if inst.getMaster().getName().endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL"))
         and not inst.getMaster().getName().startswith("TAPCELL")]
wanted = int(len(logic) * args.share / 100.0) - sum(inst.getMaster().getName().endswith("_SL") for inst in logic)
swapped = 0
for inst in logic:
    if swapped >= wanted:
        break
    name = inst.getMaster().getName()
    if not name.endswith("_L"):
        continue
    twin = db.findMaster(name[:-1] + "SL")
    if twin is not None and inst.swapMaster(twin):
        swapped += 1
if swapped < wanted:
    sys.exit(f"slvt_swapped: only {swapped} of {wanted} cells could be swapped")
print(f"slvt_swapped: {swapped} cells swapped from LVT to SLVT")

odb.write_db(db, args.out)
