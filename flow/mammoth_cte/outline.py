#!/usr/bin/env python3
"""Top outline from the slice's abstract: DIE_AREA and CORE_AREA words.

Four slices a row with 11.88 um channels (drawn at 12 um they measured
11.96 to 12.01 um, against a limit of 12) and 10 um at the west and east edges
for the request, ring and metadata buffers; two rows about a 40 um spine,
with an 8 um strip along the north and south edges for the command port
buffers. With 149.47 by 170.64 um slices this is 653.5 by 397.3 um."""
import re
import sys

CHANNEL, EDGE, SPINE, STRIP, CORE_MARGIN = 11.88, 10.0, 40.0, 8.0, 0.54

with open(sys.argv[1]) as handle:
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read()).groups())
die_w = round(4 * width + 3 * CHANNEL + 2 * EDGE, 3)
die_h = round(2 * height + SPINE + 2 * STRIP, 3)
field = sys.argv[2] if len(sys.argv) > 2 else "die"
if field == "die":
    print(f"0 0 {die_w} {die_h}")
else:
    print(f"{CORE_MARGIN} {CORE_MARGIN} {die_w - CORE_MARGIN} {die_h - CORE_MARGIN}")
