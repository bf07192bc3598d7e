# Hand-off check: one level's GDS against its abstract (klayout -b -rd design= -rd gds= -rd lef=)
import re
import sys

import pya

size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(lef).read(), re.MULTILINE)
if not size:
    print(f"handoff gds {design}: {lef} gives no SIZE")
    sys.exit(1)
width, height = float(size.group(1)), float(size.group(2))

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    print(f"handoff gds {design}: top cells {tops}")
    sys.exit(1)
top = layout.top_cell()
box = top.dbbox()
if abs(box.left) > 1e-6 or abs(box.bottom) > 1e-6 or abs(box.width() - width) > 1e-6 or abs(box.height() - height) > 1e-6:
    print(f"handoff gds {design}: extent {box}, LEF macro 0 0 {width} {height}")
    sys.exit(1)

# A master that reached the layout without a GDS of its own is left as an empty cell.
placed = {layout.cell(index).name for index in top.each_child_cell()}
empty = sorted(name for name in placed if layout.cell(name).is_empty())
if empty:
    print(f"handoff gds {design}: {len(empty)} placed masters without layout: {empty[:10]}")
    sys.exit(1)

print(f"handoff gds {design}: top cell {design}, extent {box.width():.2f} x {box.height():.2f} um as in the LEF,"
      f" {len(placed)} placed masters all drawn, {layout.cells()} cells")
