# ------------------------------------------------------------------------------
# check_reservation.py : no block shape on a reserved M7 track
# ------------------------------------------------------------------------------

import bisect
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_shapes import read_layout, special_shapes, wire_shapes

SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}

design, block = read_layout(os.environ["PLATFORM_DIR"], os.environ["CHECK_DEF"])
settings = open(os.environ["TECH_RESERVE"]).read()
layer_name = re.search(r"set ::reserved_layer (\S+)", settings)[1]
every = int(re.search(r"set ::reserved_every (\d+)", settings)[1])
phase = int(re.search(r"set ::reserved_phase (\d+)", settings)[1])
tech_layer = block.getTech().findLayer(layer_name)
grid = block.findTrackGrid(tech_layer)
failures = []

# ------------------------------------------------------------------------------
# Reserved tracks
# ------------------------------------------------------------------------------

# The block keeps every-1 of each every tracks, so its grid has every-1
# patterns of pitch every * p, and the reserved track follows the kept ones.
reserved = []
patterns = [grid.getGridPatternX(i) for i in range(grid.getNumGridPatternsX())] if grid else []
if len(patterns) != every - 1:
    failures.append(f"{layer_name} tracks are not reserved one in {every}")
else:
    origins = sorted(pattern[0] for pattern in patterns)
    pitch = patterns[0][2] // every
    first = origins[0] - pitch if phase == 0 else origins[0]
    x = first + phase * pitch
    die = block.getDieArea()
    while x <= die.xMax():
        reserved.append(x)
        x += every * pitch
    kept = {origin + k * every * pitch for origin in origins for k in range(len(reserved) + 1)}
    if kept & set(reserved):
        failures.append(f"reserved {layer_name} tracks are still in the grid")
if len(reserved) < 2:
    failures.append(f"no reserved {layer_name} tracks found")

# A top-level wire of minimum width on the track needs its spacing on both sides.
keep_out = tech_layer.getWidth() // 2 + tech_layer.getSpacing()


def on_reserved(x0, x1, band=keep_out):
    """the first reserved track whose band a shape from x0 to x1 overlaps"""
    at = bisect.bisect_left(reserved, x0 - band)
    if at < len(reserved) and reserved[at] - band < x1 and reserved[at] + band > x0:
        return reserved[at]
    return None


# ------------------------------------------------------------------------------
# Shapes
# ------------------------------------------------------------------------------

counts = {"signal": 0, "supply": 0, "pin": 0, "fill": 0}
hits = []
on_wire = 0
high_signals = 0
dbu = block.getDefUnits()


def judge(kind, owner, shapes):
    global high_signals
    for layer, x0, y0, x1, y1 in shapes:
        if kind == "signal" and layer not in SIGNAL_LAYERS:
            high_signals += 1
        if layer != layer_name:
            continue
        counts[kind] += 1
        track = on_reserved(x0, x1)
        if track is not None:
            global on_wire
            if on_reserved(x0, x1, tech_layer.getWidth() // 2) is not None:
                on_wire += 1
            hits.append(f"{kind} {owner} {layer} x {x0 / dbu:.3f}-{x1 / dbu:.3f} on track {track / dbu:.3f}")


for net in block.getNets():
    if net.isSpecial():
        judge("supply", net.getName(), special_shapes(net))
    wire = net.getWire()
    if wire is not None:
        judge("signal", net.getName(), wire_shapes(wire, block.patches))
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        judge("pin", bterm.getName(),
              ((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in bpin.getBoxes()))
for fill in block.getFills():
    box = fill.getRect()
    judge("fill", "fill", [(fill.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())])

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

print(f"{len(reserved)} reserved {layer_name} tracks, keep-out {keep_out / dbu:.3f} um each side")
print(f"{layer_name} shapes: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))
if high_signals:
    failures.append(f"{high_signals} signal shapes above M7")
if hits:
    failures.append(f"{len(hits)} shapes on reserved {layer_name} tracks or within their spacing,"
                    f" {on_wire} of them on the wire itself")
    for line in hits[:10]:
        print("  " + line)
for failure in failures:
    print("FAIL " + failure)
if failures:
    sys.exit(1)
print("check_reservation: passed")
