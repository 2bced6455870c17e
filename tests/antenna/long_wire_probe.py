#!/usr/bin/env python3
import argparse
import os

import klayout.db as kdb

# An inverter of the kit whose input pin carries a 400 um Metal2 wire through one
# Via1: about 480 times the gate area on Metal2. With --diode metal1 a kit diode
# beside it joins the pin on Metal1, so the gate is protected from the first
# metal up. With --diode metal3 the diode joins only through Metal3, so the
# Metal2 wire is on the gate alone while Metal2 is etched.
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

parser = argparse.ArgumentParser()
parser.add_argument("out", help="GDS to write")
parser.add_argument("--diode", choices=["none", "metal1", "metal3"], default="none")
args = parser.parse_args()

cells = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
layout = kdb.Layout()
layout.read(cells)
top = layout.create_cell("antenna_probe")
top.insert(kdb.CellInstArray(layout.cell("sg13g2_inv_1").cell_index(), kdb.Trans()))


def draw(layer, left, bottom, right, top_edge):
    top.shapes(layout.layer(*layer)).insert(kdb.Box(left, bottom, right, top_edge))


# Input pin A of sg13g2_inv_1 is the Metal1 box (0.310, 1.520) to (0.625, 1.850).
draw(VIA1, 372, 1590, 562, 1780)
draw(METAL2, 330, 1540, 400330, 1830)

# The diode abuts the inverter's west side, so its pin A lies at x -1.060 to -0.810.
if args.diode != "none":
    top.insert(kdb.CellInstArray(layout.cell("sg13g2_antennanp").cell_index(), kdb.Trans(-1440, 0)))
if args.diode == "metal1":
    draw(METAL1, -1000, 1550, 500, 1800)
if args.diode == "metal3":
    draw(VIA1, -1030, 1590, -840, 1780)
    draw(METAL2, -1060, 1540, -810, 1830)
    draw(VIA2, -1030, 1590, -840, 1780)
    draw(METAL3, -1060, 1540, 10330, 1830)
    draw(VIA2, 10000, 1590, 10190, 1780)

options = kdb.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(args.out, options)
