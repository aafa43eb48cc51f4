# ------------------------------------------------------------------------------
# read_lef.py : abstract LEF read back against the routed layout
# ------------------------------------------------------------------------------

import bisect
import os
import re
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.environ["PROJECT"], "scripts"))
from layout_shapes import MACROS, read_patches, special_shapes, wire_shapes

platform = os.environ["PLATFORM_DIR"]
abstract = os.environ["VIEWS_LEF"]
failures = []
notes = []

# ------------------------------------------------------------------------------
# Abstract and layout
# ------------------------------------------------------------------------------

# The abstract is read as a library beside the kit's, the layout from its DEF.
tech = Tech()
tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
for vt in ("L", "R", "SL"):
    tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef")
for ram in MACROS:
    tech.readLef(f"{platform}/lef/{ram}.lef")
tech.readLef(abstract)
design = Design(tech)
design.readDef(os.environ["VIEWS_DEF"])
block = design.getBlock()
database = tech.getDB()
master = database.findMaster(block.getName())
if master is None or block is None:
    print(f"FAIL no macro {block.getName() if block else '?'} in {abstract}, or no layout")
    sys.exit(1)
dbu = block.getDefUnits()
die = block.getDieArea()


def um(value):
    return value / dbu


def box_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(a, b, margin=0):
    return a[0] < b[2] + margin and b[0] < a[2] + margin and a[1] < b[3] + margin and b[1] < a[3] + margin


print(f"abstract {abstract}")
print(f"  size {um(master.getWidth())} x {um(master.getHeight())} um, class {master.getType()}")
if (master.getWidth(), master.getHeight()) != (die.dx(), die.dy()):
    failures.append(f"size {um(master.getWidth())} x {um(master.getHeight())} differs from the die {um(die.dx())} x {um(die.dy())}")
origin = master.getOrigin()
if tuple(origin) != (-die.xMin(), -die.yMin()):
    failures.append(f"origin {origin} is not the die's lower left corner")

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

supply = {"VDD": "POWER", "VSS": "GROUND"}
lef_pins = {}
for mterm in master.getMTerms():
    shapes = []
    for mpin in mterm.getMPins():
        for box in mpin.getGeometry():
            shapes.append((box.getTechLayer().getName(), *box_of(box)))
    lef_pins[mterm.getName()] = (mterm.getSigType(), mterm.getIoType(), shapes)

ports = {bterm.getName(): bterm for bterm in block.getBTerms()}
signals = sorted(name for name in ports if name not in supply)
lef_signals = sorted(name for name in lef_pins if name not in supply)
directions = {}
for name in lef_signals:
    directions[lef_pins[name][1]] = directions.get(lef_pins[name][1], 0) + 1
print(f"  pins: {len(lef_signals)} signal ("
      + ", ".join(f"{count} {kind.lower()}" for kind, count in sorted(directions.items()))
      + f"), {len([name for name in lef_pins if name in supply])} supply")
if lef_signals != signals:
    missing = sorted(set(signals) - set(lef_signals))
    extra = sorted(set(lef_signals) - set(signals))
    failures.append(f"signal pins differ from the layout's ports: missing {missing[:5]}, extra {extra[:5]}")

# each signal pin is the layout's own shape on an edge of the die
edges = {}
moved = []
for name in lef_signals:
    kind, direction, shapes = lef_pins[name]
    if name in ports:
        drawn = sorted((box.getTechLayer().getName(), *box_of(box))
                       for bpin in ports[name].getBPins() for box in bpin.getBoxes())
        if sorted(shapes) != drawn:
            moved.append(name)
        if direction != ports[name].getIoType():
            failures.append(f"pin {name} is {direction} in the abstract and {ports[name].getIoType()} in the layout")
    for layer, x0, y0, x1, y1 in shapes:
        side = ("left" if x0 == die.xMin() else "right" if x1 == die.xMax()
                else "bottom" if y0 == die.yMin() else "top" if y1 == die.yMax() else None)
        if side is None:
            failures.append(f"pin {name} on {layer} lies on no edge")
        edges[(side, layer)] = edges.get((side, layer), 0) + 1
print("  pins by edge: " + ", ".join(f"{side} {layer} {count}" for (side, layer), count in sorted(edges.items())))
if moved:
    failures.append(f"{len(moved)} pins differ from the layout's pin shapes, e.g. {moved[:3]}")

# supply pins carry every M8 and M9 strap of the layout
for name, use in supply.items():
    if name not in lef_pins:
        failures.append(f"no supply pin {name}")
        continue
    kind, direction, shapes = lef_pins[name]
    counts = {}
    for layer, *box in shapes:
        counts[layer] = counts.get(layer, 0) + 1
    net = block.findNet(name)
    straps = {}
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() in ("M8", "M9"):
                straps.setdefault(box.getTechLayer().getName(), set()).add(box_of(box))
    print(f"  {name}: USE {kind}, " + ", ".join(f"{layer} {count}" for layer, count in sorted(counts.items()))
          + " shapes; layout straps " + ", ".join(f"{layer} {len(boxes)}" for layer, boxes in sorted(straps.items())))
    if kind != use:
        failures.append(f"{name} is USE {kind}, not {use}")
    for layer in ("M8", "M9"):
        covered = {tuple(box) for shape_layer, *box in shapes if shape_layer == layer}
        if not straps.get(layer) or not straps[layer] <= covered:
            failures.append(f"{name} lacks layout straps on {layer}")

# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------

obstructions = {}
rule_widths = {}
for box in master.getObstructions():
    layer = box.getTechLayer().getName()
    obstructions.setdefault(layer, []).append(box_of(box))
    rule_widths.setdefault(layer, set()).add(box.getDesignRuleWidth())
print("  obstructions: " + ", ".join(f"{layer} {len(boxes)}" for layer, boxes in sorted(obstructions.items())))

die_area = die.dx() * die.dy()
for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
    boxes = obstructions.get(layer, [])
    share = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes) / die_area
    if share < 0.99:
        failures.append(f"{layer} obstructions cover {100 * share:.2f}% of the die")
    spacing = tech.getDB().getTech().findLayer(layer).getSpacing()
    for name in lef_signals:
        for pin_layer, *pin in lef_pins[name][2]:
            if pin_layer == layer and any(overlap(pin, box, spacing) for box in boxes):
                failures.append(f"an obstruction on {layer} comes within spacing of pin {name}")

# ------------------------------------------------------------------------------
# Reserved tracks
# ------------------------------------------------------------------------------

settings = open(os.environ["TECH_RESERVE"]).read()
layer_name = re.search(r"set ::reserved_layer (\S+)", settings)[1]
every = int(re.search(r"set ::reserved_every (\d+)", settings)[1])
phase = int(re.search(r"set ::reserved_phase (\d+)", settings)[1])
tech_layer = tech.getDB().getTech().findLayer(layer_name)
grid = block.findTrackGrid(tech_layer)
patterns = [grid.getGridPatternX(i) for i in range(grid.getNumGridPatternsX())] if grid else []
reserved = []
if len(patterns) == every - 1:
    origins = sorted(pattern[0] for pattern in patterns)
    pitch = patterns[0][2] // every
    x = (origins[0] - pitch if phase == 0 else origins[0]) + phase * pitch
    while x <= die.xMax():
        reserved.append(x)
        x += every * pitch
if len(reserved) < 2:
    failures.append(f"no reserved {layer_name} tracks in the layout's grid")

half = tech_layer.getWidth() // 2
keepout = half + tech_layer.getSpacing()


def band_of(x0, x1, reach):
    """the first reserved track whose band of the given reach the span x0..x1 enters"""
    at = bisect.bisect_right(reserved, x0 - reach)
    while at < len(reserved) and reserved[at] - reach < x1:
        if reserved[at] + reach > x0:
            return reserved[at]
        at += 1
    return None


strips = obstructions.get(layer_name, [])
in_band = [box for box in strips if band_of(box[0], box[2], keepout) is not None]
free = len(reserved) * 2 * keepout * die.dy()
covered = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in strips)
print(f"  {layer_name}: {len(reserved)} reserved tracks, band {um(2 * keepout)} um each,"
      f" {len(strips)} obstructions, {len(in_band)} of them in a band,"
      f" design-rule width {', '.join(str(um(width)) for width in sorted(rule_widths.get(layer_name, {0})))} um")
if in_band:
    box = in_band[0]
    failures.append(f"{len(in_band)} {layer_name} obstructions enter a reserved band,"
                    f" first x {um(box[0])}-{um(box[2])}")
if covered + free < die_area * 0.999:
    failures.append(f"{layer_name} obstructions leave {um(um(die_area - covered - free)):.1f} um2 open outside the bands")

# ------------------------------------------------------------------------------
# Layout metal on the reserved layer
# ------------------------------------------------------------------------------

# Shapes that the strips do not cover are hidden from the top. Within a band's
# spacing they are known (own_m7_reservation); on a reserved wire they would
# short the top's route, which fails.
hidden = 0
listing = []
on_wire = 0
wide = 0
worst = None
wide_spacing = 72


def judge(shapes):
    global hidden, on_wire, wide, worst
    for layer, x0, y0, x1, y1 in shapes:
        if layer != layer_name:
            continue
        track = band_of(x0, x1, keepout)
        if track is not None:
            hidden += 1
            listing.append(f"{layer} x {um(x0)} {um(x1)} y {um(y0)} {um(y1)} reserved track {um(track)}")
            gap = max(x0 - (track + half), (track - half) - x1)
            worst = gap if worst is None else min(worst, gap)
            if band_of(x0, x1, half) is not None:
                on_wire += 1
        elif x1 - x0 > tech_layer.getWidth() and band_of(x0, x1, half + wide_spacing) is not None:
            wide += 1


patches = read_patches(os.environ["VIEWS_DEF"])
for net in block.getNets():
    if net.isSpecial():
        judge(special_shapes(net))
    wire = net.getWire()
    if wire is not None:
        judge(wire_shapes(wire, patches))
for fill in block.getFills():
    judge([(fill.getTechLayer().getName(), *box_of(fill.getRect()))])

print(f"  layout {layer_name} shapes outside the obstructions: {hidden}"
      + (f", nearest {um(worst)} um from a reserved wire" if worst is not None else "")
      + f", {on_wire} on a reserved wire; wider than minimum within wide spacing of a band: {wide}")
if hidden:
    notes.append(f"{hidden} layout {layer_name} shapes lie within a band's spacing and are not in the abstract")
if os.environ.get("VIEWS_HIDDEN"):
    with open(os.environ["VIEWS_HIDDEN"], "w") as listing_file:
        listing_file.write("".join(line + "\n" for line in listing))
if on_wire:
    failures.append(f"{on_wire} layout {layer_name} shapes lie on a reserved wire")
if wide:
    failures.append(f"{wide} layout {layer_name} shapes wider than minimum lie within wide spacing of a band,"
                    " which the strips' design-rule width hides")

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

for note in notes:
    print("NOTE " + note)
for failure in failures:
    print("FAIL " + failure)
if failures:
    sys.exit(1)
print("read_lef: passed")
