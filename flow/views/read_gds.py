# ------------------------------------------------------------------------------
# read_gds.py : merged GDS read back against the abstract's outline
# ------------------------------------------------------------------------------

import re
import sys

import klayout.db as db

gds, lef = sys.argv[1], sys.argv[2]
failures = []

size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(lef).read(), re.M)
layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
print(f"gds {gds}")
print(f"  top cells: {' '.join(tops)}, {layout.cells()} cells, {layout.layers()} layers, dbu {layout.dbu} um")
if tops != ["ldpc_codec"]:
    failures.append(f"top cells are {tops}, not ldpc_codec alone")
else:
    box = layout.top_cell().dbbox()
    print(f"  outline {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
    if not size:
        failures.append(f"no SIZE in {lef}")
    elif abs(box.width() - float(size[1])) > 1e-3 or abs(box.height() - float(size[2])) > 1e-3:
        failures.append(f"outline {box.width():.3f} x {box.height():.3f} um differs from the abstract's"
                        f" {size[1]} x {size[2]}")

# The kit ships no GDS of the SRAMs, so the merge leaves them as empty cells
# that the top fills in. Any other empty cell is a fault of the merge.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.is_top())
srams = [name for name in empty if name.startswith("fakeram")]
others = [name for name in empty if name not in srams]
print(f"  empty cells: {len(srams)} SRAMs ({' '.join(srams)}), {len(others)} others")
if others:
    failures.append(f"{len(others)} cells besides the SRAMs have no shapes, e.g. {others[:3]}")

for failure in failures:
    print("FAIL " + failure)
if failures:
    sys.exit(1)
print("read_gds: passed")
