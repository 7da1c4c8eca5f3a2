#!/usr/bin/env python3
"""Print the top's supply feed points for the sign-off configuration."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("def_file")
parser.add_argument("--pitch", type=float, default=50.0)
parser.add_argument("--bump", type=float, default=16.0)
parser.add_argument("--vsrc", metavar="NET", help="print the NET's points as a source file of the flow's drop analysis")
parser.add_argument("--volts", type=float, default=0.7)
arguments = parser.parse_args()

text = open(arguments.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
if not special:
    sys.exit("feed points: no special nets")

# Vertical M9 straps of each net, as their centre x
straps = {}
for block in re.split(r"^\s*- ", special.group(1), flags=re.M)[1:]:
    net = block.split()[0]
    for x1, y1, x2, y2 in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block):
        if x1 == x2:
            straps.setdefault(net, []).append(float(x1) / units)
for net in ("VDD", "VSS"):
    if not straps.get(net):
        sys.exit(f"feed points: no M9 straps of {net}")

# Each rail's bumps on a 50 um grid, the two rails alternating along each row
origins = {"VDD": (25.0, 25.0), "VSS": (50.0, 25.0)}
# A bump feeds every M9 strap of its net that it covers, at three points along each
half = arguments.bump / 2
along = (-half + 2.0, 0.0, half - 2.0)
for net, (x0, y0) in origins.items():
    points = []
    bumps = 0
    y = y0
    while y <= die[3] - half:
        x = x0
        while x <= die[2] - half:
            covered = [strap for strap in straps[net] if abs(strap - x) <= half]
            if not covered:
                sys.exit(f"feed points: the bump at ({x}, {y}) um covers no M9 strap of {net}")
            points += [(strap, y + offset) for strap in covered for offset in along]
            bumps += 1
            x += arguments.pitch
        y += arguments.pitch
    if arguments.vsrc:
        if net == arguments.vsrc:
            for strap, at in points:
                print(f"{strap:.3f}, {at:.3f}, 2, {arguments.volts if net == 'VDD' else 0.0}")
        continue
    print(f"# {net}: {bumps} bumps, {len(points)} points")
    print(f"sources.{net} = [")
    for strap, at in points:
        print(f'    ["M9", {strap:.3f}, {at:.3f}],')
    print("]")
