#!/usr/bin/env python3
"""Threshold voltage mix of the standard cells in a DEF (taps and fill left out)."""
import re
import sys
from collections import Counter

flavours = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
counts = Counter()
with open(sys.argv[1]) as def_file:
    in_components = False
    for line in def_file:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if not match:
                continue
            master = match.group(1)
            if master.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            suffix = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
            if suffix:
                counts[flavours[suffix.group(1)]] += 1
total = sum(counts.values())
if not total:
    sys.exit("cell_mix: no standard cells found")
for flavour in ("LVT", "RVT", "SLVT"):
    print(f"{flavour} {counts[flavour]} {100.0 * counts[flavour] / total:.1f}%")
print(f"total {total}")
if counts["SLVT"] > 0.25 * total:
    sys.exit("cell_mix: SLVT above 25% of cells")
