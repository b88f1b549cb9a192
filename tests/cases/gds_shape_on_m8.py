# Shape on M8 case

import argparse

import klayout.db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = klayout.db.Layout()
layout.read(args.gds)
top = layout.top_cells()[0]

# Draw one 1 um square on M8 (80/0) at the top cell's origin
m8 = layout.layer(80, 0)
size = int(round(1.0 / layout.dbu))
top.shapes(m8).insert(klayout.db.Box(0, 0, size, size))
print(f"gds_shape_on_m8: one M8 box added to {top.name}")

layout.write(args.out)
