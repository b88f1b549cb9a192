# Grid without M7 straps case

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args([word for word in sys.argv[1:] if word != "--"])

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()

# Remove every M7 wire of the supply nets, vias left in place
removed = 0
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in list(swire.getWires()):
            if not box.isVia() and box.getTechLayer().getName() == "M7":
                odb.dbSBox.destroy(box)
                removed += 1
if removed == 0:
    sys.exit("grid_without_m7: the grid has no M7 wires to remove")
print(f"grid_without_m7: {removed} M7 supply wires removed")

odb.write_db(db, args.out)
