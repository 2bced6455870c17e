#!/usr/bin/env python3
# deliberate test bug: one scan flop of the tile's final netlist is left out
# of its chain, as a stitching error would do. The next flop's scan input is
# moved from the skipped flop's output to the skipped flop's own scan input.
import re
import sys

NETLIST = "build/thp_tile/final/thp_tile.v"

text = open(NETLIST).read()

# SCAN FLOPS
flop_pattern = re.compile(r"sg13g2_sdf\w+\s+(\S+)\s*\((.*?)\);", re.S)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")
flops = []
for match in flop_pattern.finditer(text):
    pins = dict(pin_pattern.findall(match.group(2)))
    if "Q" in pins and "SCD" in pins:
        flops.append((match, pins))
by_output = {pins["Q"].strip(): pins for match, pins in flops}

# FIRST FLOP FED STRAIGHT FROM ANOTHER SCAN FLOP
for match, pins in flops:
    skipped = by_output.get(pins["SCD"].strip())
    if skipped is None or skipped["SCD"].strip() == pins["Q"].strip():
        continue
    body = match.group(0)
    changed = body.replace(f".SCD({pins['SCD']})", f".SCD({skipped['SCD']})", 1)
    if changed == body:
        sys.exit(f"scan input of {match.group(1)} not found")
    open(NETLIST, "w").write(text[:match.start()] + changed + text[match.end():])
    print(f"scan input of {match.group(1)} moved from {pins['SCD'].strip()} to {skipped['SCD'].strip()}")
    sys.exit(0)

sys.exit("no scan flop is fed straight from another")
