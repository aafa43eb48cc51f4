# ------------------------------------------------------------------------------
# layout_shapes.py : routed shapes of a DEF, by layer
# ------------------------------------------------------------------------------

import re

import odb
from openroad import Design, Tech

MACROS = ("fakeram7_64x256", "fakeram7_256x256", "fakeram_256x128")


def read_layout(platform, def_file):
    tech = Tech()
    tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
    for vt in ("L", "R", "SL"):
        tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef")
    for ram in MACROS:
        tech.readLef(f"{platform}/lef/{ram}.lef")
    design = Design(tech)
    design.readDef(def_file)
    block = design.getBlock()
    if block is None:
        raise SystemExit(f"FAIL cannot read {def_file}")
    # the database lives only as long as its Tech object
    design.tech = tech
    block.patches = read_patches(def_file)
    return design, block


# The wire decoder gives a patch's point but not its offsets, so they are read
# from the DEF text, keyed by layer and point.
PATCH = re.compile(r"(?:ROUTED|NEW)\s+(\S+)(?:\s+TAPER|\s+TAPERRULE\s+\S+)?(?:\s+STYLE\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+"
                   r"\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def read_patches(def_file):
    patches = {}
    with open(def_file) as text:
        for line in text:
            if "RECT" not in line:
                continue
            for layer, x, y, x0, y0, x1, y1 in PATCH.findall(line):
                x, y = int(x), int(y)
                patches.setdefault((layer, x, y), []).append((x + int(x0), y + int(y0), x + int(x1), y + int(y1)))
    return patches


def via_boxes(via, x, y):
    """(layer, x0, y0, x1, y1) of each metal box of a via placed at x, y"""
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is None or layer.getType() != "ROUTING":
            continue
        yield layer.getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()


def other_layer(via, layer):
    bottom, top = via.getBottomLayer(), via.getTopLayer()
    return top if bottom.getName() == layer.getName() else bottom


def wire_items(wire, patches):
    """("segment", layer, box, length), ("via", via, boxes) and ("patch", layer, box) of a signal wire"""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    while True:
        opcode = decoder.next()
        if opcode == decoder.END_DECODE:
            return
        if opcode in (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
            layer = decoder.getLayer()
            point = None
        elif opcode in (decoder.POINT, decoder.POINT_EXT):
            if opcode == decoder.POINT:
                x, y = decoder.getPoint()
                extension = None
            else:
                x, y, extension = decoder.getPoint_ext()
            if point is not None and layer is not None and (x, y) != point:
                half = layer.getWidth() // 2
                grow = half if extension is None else max(half, extension)
                x0, x1 = sorted((point[0], x))
                y0, y1 = sorted((point[1], y))
                if y0 == y1:
                    box = (x0 - grow, y0 - half, x1 + grow, y1 + half)
                else:
                    box = (x0 - half, y0 - grow, x1 + half, y1 + grow)
                yield "segment", layer.getName(), box, (x1 - x0) + (y1 - y0)
            point = (x, y)
        elif opcode in (decoder.TECH_VIA, decoder.VIA):
            via = decoder.getTechVia() if opcode == decoder.TECH_VIA else decoder.getVia()
            if point is not None:
                yield "via", via, list(via_boxes(via, *point))
            if layer is not None:
                layer = other_layer(via, layer)
        elif opcode == decoder.RECT and point is not None and layer is not None:
            boxes = patches.get((layer.getName(), *point))
            if not boxes:
                raise SystemExit(f"FAIL no patch of {layer.getName()} at {point} in the DEF text")
            for box in boxes:
                yield "patch", layer.getName(), box, 0


def wire_shapes(wire, patches):
    """(layer, x0, y0, x1, y1) of each segment, via and patch of a signal wire"""
    for item in wire_items(wire, patches):
        if item[0] == "via":
            yield from item[2]
        else:
            yield (item[1], *item[2])


def special_shapes(net):
    """(layer, x0, y0, x1, y1) of the special wires and vias of a supply net"""
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                yield from via_boxes(via, *box.getViaXY())
            else:
                yield box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()
