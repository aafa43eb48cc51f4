#!/usr/bin/env python3
# drc_windows.py : which windows of the die the drc draws of sign-off covered.
# Usage: $PYTHON_EXE scripts/drc_windows.py SIGNOFF_OUT_FOLDER... (each holding drc/window*.gds).
# The placing of a clip is an estimate from its layers, so a count may fall
# short by a window where two clips land on one.
# Windows of the die that sign-off's drc check ran its deck on, per run folder.
# A windowN.gds clip holds the die's shapes near one window of a 28 x 28 grid.
# On each axis, layers whose extent is about one window vote with their centre;
# with no such layer, the layers no wider than a window and a half vote. Prints
# counts, the union and the windows that the folders share.
import sys, glob, os, collections, klayout.db as db
GRID = 28
def axis(boxes, lo_of, hi_of, pitch):
    for low in (0.8, 0.0):
        votes = collections.Counter()
        for bb in boxes:
            size = hi_of(bb) - lo_of(bb)
            if low * pitch <= size <= 1.45 * pitch:
                votes[int((lo_of(bb) + hi_of(bb)) / 2 // pitch)] += 1
        if votes:
            return votes.most_common(1)[0][0]
    return None
sets = {}
for folder in sys.argv[1:]:
    keys = set(); unplaced = 0
    for path in glob.glob(os.path.join(folder, "drc", "window*.gds")):
        layout = db.Layout(); layout.read(path)
        top = layout.top_cell(); die = top.bbox()
        px, py = die.width() / GRID, die.height() / GRID
        boxes = [top.bbox_per_layer(li) for li in layout.layer_indexes()]
        boxes = [bb for bb in boxes if not bb.empty() and bb != die]
        x = axis(boxes, lambda b: b.left, lambda b: b.right, px)
        y = axis(boxes, lambda b: b.bottom, lambda b: b.top, py)
        if x is None or y is None:
            unplaced += 1; print("unplaced:", path); continue
        keys.add((x, y))
    sets[folder] = keys
    n = len(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    print(f"{folder}: {n} clips, {len(keys)} windows placed, {unplaced} unplaced")
union = set().union(*sets.values())
print(f"union: {len(union)} of {GRID*GRID} windows")
names = list(sets)
for i in range(len(names)):
    for j in range(i+1, len(names)):
        print(f"shared {names[i]} & {names[j]}: {len(sets[names[i]] & sets[names[j]])}")
