#!/usr/bin/env python3
# deliberate test bug: a 200 um piece of strap is added to the top's GDS on
# TopMetal2, 4 um beside a wide strap, under the 5 um that TM2.bR asks of
# wide lines that run side by side for over 50 um.
import sys

import klayout.db as kdb

LAYER = (134, 0)
GAP_UM = 4.0
PIECE_UM = 200.0

gds = sys.argv[1] if len(sys.argv) > 1 else "build/thp_top/final/thp_top.gds"
layout = kdb.Layout()
layout.read(gds)
top = layout.top_cells()[0]
layer = layout.find_layer(*LAYER)
if layer is None:
    sys.exit("no TopMetal2 layer")
dbu = layout.dbu
metal = kdb.Region(top.begin_shapes_rec(layer))
metal.merge()
die = top.bbox()
gap = int(round(GAP_UM / dbu))
half_piece = int(round(PIECE_UM / 2 / dbu))

# STRAP WITH ROOM BESIDE IT
found = None
for shape in top.shapes(layer).each():
    box = shape.bbox()
    width = min(box.width(), box.height())
    if width * dbu <= 5.0 or max(box.width(), box.height()) * dbu <= PIECE_UM:
        continue
    center = box.center()
    if box.height() > box.width():
        step = width + gap if center.x < die.center().x else -(width + gap)
        piece = kdb.Box(box.left + step, center.y - half_piece, box.right + step, center.y + half_piece)
    else:
        step = width + gap if center.y < die.center().y else -(width + gap)
        piece = kdb.Box(center.x - half_piece, box.bottom + step, center.x + half_piece, box.top + step)
    inside = die.contains(piece.p1) and die.contains(piece.p2)
    if inside and (metal & kdb.Region(piece.enlarged(gap - 1, gap - 1))).is_empty():
        found = (piece, width)
        break
if found is None:
    sys.exit("no wide TopMetal2 strap with room beside it")

piece, width = found
top.shapes(layer).insert(piece)
layout.write(gds)
print(f"TopMetal2 piece {piece.left * dbu:.3f} {piece.bottom * dbu:.3f} {piece.right * dbu:.3f} "
      f"{piece.top * dbu:.3f} added {GAP_UM:g} um beside a strap {width * dbu:g} um wide")
